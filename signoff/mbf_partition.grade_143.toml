# One quadrant, hardened once and placed four times: the 143 MHz grade
# (7.0 ns). The layout, modes, macros, exceptions and allows are those of
# signoff/mbf_partition.toml; the period and the port budgets that follow
# from it are the grade's.
include = "signoff/mbf_partition.grade_143.limits.toml"
design = "designs/mbf_partition.grade_143.json"
patience = 3

# The power and drop checks run the mission workload over its sustained
# window by default; make test-power runs them on the memory test as well.
[vars]
power_workload = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

[files]
synth = "build/synth/mbf_partition/synth.v"
def = "build/pnr/mbf_partition/8_final.def"
gds = "build/pnr/mbf_partition/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbf_partition.grade_143.func.sdc", "constraints/mbf_partition.mission.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_partition.grade_143.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[power]
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# port budgets, as derived in the partition's SDC at 7.0 ns
[[timing.port]]
name = "fe_*"
input_ns = [0.0, 4.55]
output_ns = [0.0, 4.55]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "row_in*"
input_ns = [0.0, 1.55]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "col_fwd_in*"
input_ns = [0.0, 1.55]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "row_out*"
output_ns = [0.0, 6.0]
load_ff = 20

[[timing.port]]
name = "col_end*"
output_ns = [0.0, 6.0]
load_ff = 20

[[timing.port]]
name = "row_fwd_out*"
output_ns = [0.0, 2.0]
load_ff = 20

[[timing.port]]
name = "col_fwd_out*"
output_ns = [0.0, 2.0]
load_ff = 20

[[timing.port]]
name = "col_part_out*"
output_ns = [0.0, 6.0]
load_ff = 20

[[timing.port]]
name = "col_part_in*"
input_ns = [0.0, 1.25]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "sync"
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bist_start"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "bist_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 21.0]
output_ns = [0.0, 21.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_2"

[[allow]]
what = "unread_input"
names = ["cfg_data[52]", "cfg_data[53]", "cfg_data[54]", "cfg_data[55]", "cfg_data[56]", "cfg_data[57]", "cfg_data[58]", "cfg_data[59]", "cfg_data[60]", "cfg_data[61]", "cfg_data[62]", "cfg_data[63]"]
reason = "the configuration bus carries whole record words; bits 63:52 hold the crossbar select and the join bit, which the top takes, and the control word uses bits 8:0"

# The forward registers are seen at the partition's own ports alone, since the
# crossbar takes them only in their valid cycles.
[[extra_bench]]
top = "mbf_partition_tb"
files = ["tb/mbf_partition_tb.sv"]
plusargs = ["+test=forward"]
