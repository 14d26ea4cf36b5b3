include = "signoff/cutbank_asw.limits.toml"
design = "eco_1_3/design.json"
name = "cutbank_asw-eco13"

# aclk is clk divided by two outside the block, with its rising edges on clk's
related_clocks = [["aclk", "clk"]]

# release 1.3, the second metal-only change, made on release 1.2
# another build folder is given with -D flow=FOLDER -D layout=FOLDER/6_final -D handoff=FOLDER
[vars]
flow = "build/eco_1_3/flow"
layout = "build/eco_1_3/flow/6_final"
handoff = "build/eco_1_3/handoff"

# the equivalence check holds the changed layout to the synthesis of the RTL with both patches
[files]
synth = "$flow/1_synth.v"
def = "$layout.def"
gds = "$flow/6_final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/cutbank_asw.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cutbank_asw.shift.sdc"]

# the release 1.2 layout as make rebuilds it
[frozen]
start = "build/eco/flow/6_final.def"
keep = [
  "base_layers",  # a metal-only change reuses every mask below the first metal, fill and decap cells included
  "placement",    # the change wires up spare cells that release 1.1 placed, and moves none
  "pins",         # the SoC placed the block by the release 1.0 abstract, which releases 1.1 and 1.2 kept
  "pin_order",    # the SoC's routes reach each pin from its edge in this order
  "outline",      # the die and core boxes are the SoC's placement blockage
  "ports",        # the new register is read over the existing AXI4-Lite data bus, so no port is added
]
# the supply straps on TopMetal1 and the free TopMetal2 are the SoC's to rely on
layers = ["TopMetal1", "TopMetal2"]

# release 1.3 views, copied from the hand-off folder by make eco13-release-views
[[rebuilt]]
committed = "views/cutbank_asw.lef"
built = "$handoff/cutbank_asw.lef"

[[rebuilt]]
committed = "views/cutbank_asw_*.lib"
built = "$handoff/cutbank_asw_*.lib"
