r12: placement by unit, blockages and unloaded clock buffers
============================================================

The placed design of run r10 was drawn with each unit in its own colour
(``make picture-units``) and read against the planned flow (specification,
section Floorplan and clocking). Lane 0's horizontal pass, the target
horizontal weights and the target horizontal window filled the south-east
corner below the centre band, and lane 0's column tag line ran up the 107 um
channel between u_lb_ref.u_lo and u_winner.u_ram. The timer on that placed
layout (slow corner, ideal clocks, placement parasitics) gave these slacks
through the displaced groups, against a worst of +0.97 ns on the SRAM read
capture:

===================================================  ================
Paths                                                Worst slack (ns)
===================================================  ================
target window to target horizontal weights           2.01
reference window to reference horizontal weights     2.24
lane 0 horizontal divider to winner compare          4.32
horizontal weights to lane 0                         4.37
lane 0 column tag line to winner                     5.39
===================================================  ================

Timing did not place them. The placer spreads the cells evenly, and the
corner and the channel, with room for about 3,300 cells, took the most
loosely bound groups. Two placement blockages now close the channel and the
corner above the 14 rows along the south edge, which keep the register file's
AXI4-Lite front end at its pins. A partial blockage of the whole corner was
tried in a scratch run and emptied it completely, front end included, so it
was not used.

The hand-off timing check of the same layouts found four clock leaf buffers
that drove nothing. Moving the SRAM clock pins to their early taps had left
them without a load. The clock-tree stage now removes every clock buffer
whose output has no load, up the tree: four leaves and the four buffers
above them went, and insertion delay (1.740 ns) and skew (0.151 ns) in the
tree stage's report did not change.

=======================================  ===========  ===========
Figure                                   before       after
=======================================  ===========  ===========
u_weight_htgt in the centre band         40%          100%
g_lane[0].u_lane in the centre band      85%          99%
routed wire length, sign-off (um)        1.5366e6     1.5321e6
setup, slow, sign-off (ns)               +1.3194      +1.3135
hold, fast, sign-off (ns)                +0.0655      +0.1296
unloaded clock buffers                   4            0
=======================================  ===========  ===========

The before column is run r10. The after column is the layout with the
blockages and the ECO's hold repair of run r11, before the clock buffers were
removed (slack and electrical groups only); the final layout with all three
changes is that of run r14. The hold figure moved with run r11's repair, not
with the blockages.
