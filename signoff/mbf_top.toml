# Top level: event map, sequencer, crossbar and output stage around four partitions
include = "signoff/mbf_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/mbf_top/synth.v"
def = "build/pnr/mbf_top/8_final.def"
gds = "build/pnr/mbf_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbf_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "mbf_partition"
lef = "build/pnr/mbf_partition/views/mbf_partition.lef"
gds = "build/pnr/mbf_partition/8_final.gds"
lib = { slow = "build/pnr/mbf_partition/views/mbf_partition_slow.lib", typical = "build/pnr/mbf_partition/views/mbf_partition_typ.lib", fast = "build/pnr/mbf_partition/views/mbf_partition_fast.lib" }
report = "build/signoff/mbf_partition/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# ports outside the locked budgets, as in the top's SDC
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "clk*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_evt_n"
driver = "sg13g2_buf_2"

# shift mode: the functional budgets stand as in the functional mode
[[timing.port]]
name = "fe_*"
modes = ["shift"]
input_ns = [0.0, 5.2]
output_ns = [0.0, 5.2]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ch_*"
modes = ["shift"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20
