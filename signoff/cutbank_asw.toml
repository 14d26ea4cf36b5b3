include = "signoff/cutbank_asw.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
reason = "board resets, each released through a two-flop synchronizer in its own clock domain"

[[mode]]
name = "func"
sdc = ["constraints/cutbank_asw.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cutbank_asw.shift.sdc"]
