include = "signoff/cutbank_asw_144.limits.toml"
design = "design_144.json"
name = "cutbank_asw_144"

# the 144 MHz speed grade of the same build as signoff/cutbank_asw.toml (specification, section Speed grades).
# design_144.json differs from design.json only in its clocks' periods, at which the bench runs.

# aclk is clk divided by two outside the block, with its rising edges on clk's
related_clocks = [["aclk", "clk"]]

# another build folder is given with -D flow=FOLDER -D layout=FOLDER/6_final
# the power check's activity comes from the workload run, or from another run of the bench given with
# -D workload=test=NAME (make power-engine)
[vars]
flow = "build/flow"
layout = "build/flow/6_final"
workload = "test=workload"

[files]
synth = "$flow/1_synth.v"
def = "$layout.def"
gds = "$flow/6_final.gds"

[power]
workload = "$workload"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[allow]]
what = "constant_output"
names = ["s_axi_rresp"]
reason = "every read answers OKAY"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are whole 32-bit words, so the byte offset within a word is not decoded"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after the floorplan and are stitched into chains after global placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
reason = "board resets, each released through a two-flop synchronizer in its own clock domain"

# the 144 MHz grade's clk period, which the functional constraints read
[[mode]]
name = "func"
sdc = ["constraints/cutbank_asw.func.sdc"]
vars = { CLK_PERIOD_NS = "6.944" }

[[mode]]
name = "shift"
sdc = ["constraints/cutbank_asw.shift.sdc"]

# views of the latest release, copied from the hand-off folder by make release-views
[[rebuilt]]
committed = "views/cutbank_asw.lef"
built = "build/handoff/cutbank_asw.lef"

[[rebuilt]]
committed = "views/cutbank_asw_*.lib"
built = "build/handoff/cutbank_asw_*.lib"
