# One quadrant, hardened once and placed four times
include = "signoff/mbf_partition.limits.toml"
design = "designs/mbf_partition.json"
patience = 3

[files]
synth = "build/synth/mbf_partition/synth.v"
def = "build/pnr/mbf_partition/8_final.def"
gds = "build/pnr/mbf_partition/8_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mbf_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbf_partition.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
