include = "signoff/cutbank_asw.limits.toml"
design = "eco_revision/design.json"
name = "cutbank_asw-rev18"

# aclk is clk divided by two outside the block, with its rising edges on clk's
related_clocks = [["aclk", "clk"]]

# the REVISION 0x18 trial, a metal-only change of release 1.7's layout, at the 120 MHz grade
# another build folder is given with -D flow=FOLDER -D layout=FOLDER/6_final
[vars]
flow = "build/eco_revision/flow"
layout = "build/eco_revision/flow/6_final"

# the equivalence check holds the changed layout to the synthesis of the patched RTL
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

# the 120 MHz grade's clk period, which the functional constraints read
[[mode]]
name = "func"
sdc = ["constraints/cutbank_asw.func.sdc"]
vars = { CLK_PERIOD_NS = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/cutbank_asw.shift.sdc"]

# release 1.7's final layout as make builds it
[frozen]
start = "build/flow/6_final.def"
keep = [
  "base_layers",  # a metal-only change reuses every mask below the first metal, fill and decap cells included
  "placement",    # the change moves load pins between tie cells that the layout placed, and moves none
  "pins",         # the SoC places the block by the released abstract
  "pin_order",    # the SoC's routes reach each pin from its edge in this order
  "outline",      # the die and core boxes are the SoC's placement blockage
  "ports",        # REVISION is read over the existing AXI4-Lite data bus, so no port is added
]
# the supply straps on TopMetal1 and the free TopMetal2 are the SoC's to rely on
layers = ["TopMetal1", "TopMetal2"]
