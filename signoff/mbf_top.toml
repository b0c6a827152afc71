# Top level: event map, sequencer, crossbar and output stage around four partitions
include = "signoff/mbf_top.limits.toml"
design = "design.json"
patience = 4

# The power and drop checks run the mission workload over its sustained
# window by default; make test-power runs them on the memory test as well.
[vars]
power_workload = "test=workload"
power_from = "workload_start_ns"
power_to = "workload_end_ns"

# The top's run of each workload takes each partition's power from the
# partition's run of the same workload.
partition_report = "build/signoff/mbf_partition/report.json"

[files]
synth = "build/synth/mbf_top/synth.v"
def = "build/pnr/mbf_top/8_final.def"
gds = "build/pnr/mbf_top/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbf_top.func.sdc", "constraints/mbf_top.mission.sdc"]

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
report = "$partition_report"

[power]
workload = "$power_workload"
from_ns = "$power_from"
to_ns = "$power_to"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"

# clk and clk_evt crossings of the event interface
[[crossing]]
scheme = "synchroniser"
from = ["u_event_interface.request_q"]
to = ["u_event_interface.u_request_sync.stage"]
reason = "trigger request into clk, two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_event_interface.acknowledge_q"]
to = ["u_event_interface.u_acknowledge_sync.stage"]
reason = "acknowledge back into clk_evt, two stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_sequencer.shadow_full_q"]
to = ["u_event_interface.u_full_sync.stage"]
reason = "shadow set full, read as the ready flag on clk_evt"

[[crossing]]
scheme = "qualified"
from = ["u_event_interface.request_index_q", "u_event_interface.request_ready_q"]
reason = "held with the request and loaded only when a request starts; the fabric reads them only while the synchronized request is high"

# Both resets assert at once and release through clk_evt reset synchronizers
# in mission mode. The catcher of rst_evt_n is the first stage of one.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_evt_n", "rst_n"]
to = ["u_event_interface.u_event_reset.*", "u_event_interface.u_fabric_reset.*", "u_event_interface.u_request_reset.*", "u_event_interface.event_caught"]
reason = "rst_evt_n, rst_n and both together are asserted at once and released by two clk_evt stages; event_caught holds an rst_evt_n pulse for the synchronizer behind it"

# rst_n as a level on clk_evt, for taking triggers
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rst_n"]
to = ["u_event_interface.u_fabric_run.stage"]
reason = "rst_n sampled by two clk_evt stages; a trigger taken meanwhile waits in the slot"

# In scan mode the reset synchronizers are bypassed, so both resets reach the
# clk_evt registers straight from their ports. The tester holds them steady
# while it shifts.
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_evt_n", "rst_n"]
reason = "scan mode takes both resets from their ports, held static by the tester during shift"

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

# The top is over 10,000 cells, so its DRC runs the rule set of a release:
# the kit's main rules without the extra ones.
[decks]
extra_rules = false

[[allow]]
what = "constant_output"
names = ["ahb_hresp"]
reason = "the slave answers every transfer OKAY, as the interface description states, so HRESP is tied low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "NONSEQ and SEQ are taken alike, and IDLE and BUSY alike, so only htrans[1] is read"
