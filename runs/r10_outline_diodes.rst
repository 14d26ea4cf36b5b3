r10: fixed outline and diodes at the input ports
================================================

Two changes ran together through the flow, from synthesis to GDS, and the
sign-off command's layout and timing groups were run on the result (slack,
electrical, antenna, placement, routing, clocks, structure, goals).

The floorplan used to derive the die from the cell area of each synthesis,
so any later netlist would have moved the rectangle that the SoC reserves.
DIE_AREA and CORE_AREA now hold the boxes of the frozen floorplan as numbers
(derivation in the specification, section Floorplan and clocking). The
floorplan of the unchanged netlist came out the same, row for row::

    cell and macro area 954832 um2, 52.95% of the 1650.72 x 1092.42 um core, die 0 0 1670.88 1115.10

The abstract carries no antenna rule, so each input port whose net reaches a
gate now gets an antenna diode next to its port buffer before global routing.
The four unread address bits have no gate behind them and get none::

    no diode at s_axi_araddr[0], which reaches no gate
    ...
    port diodes: 86

Sign-off on the routed layout::

    PASS  antenna      1 of 1 items passed, 55 s
    PASS  electrical   19 of 19 items passed, 214 s
    PASS  slack        30 of 30 items passed, 214 s
    PASS  routing      6 of 6 items passed, 252 s
    PASS  clocks       16 of 16 items passed, 338 s
    figures: die_area_um2=1.8632e+06 ... setup_slack_ns=1.3194 hold_slack_ns=0.065501

The goals group failed only because bench_cycles_per_row is measured by the
bench, which this partial run left out. The die area goal (at most
1,864,000 um2) reads 1,863,198 um2.

=========================  ====================  ====================
Figure                     r09                   r10
=========================  ====================  ====================
die (um)                   1,670.88 x 1,115.10   1,670.88 x 1,115.10
setup, slow (ns)           +1.3112               +1.3194
hold, fast (ns)            +0.0524               +0.0655
wire length (um)           not kept              1.5366e6
=========================  ====================  ====================

DRC, LVS, power, IR drop and the project's own checks were not run on this
layout; they ran on the layouts of the later runs.
