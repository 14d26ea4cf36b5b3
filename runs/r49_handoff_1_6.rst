r49: release 1.6, hand-off checks, clock table, paths and power
===============================================================

The build of run r48 (commit 1003587) was checked for hand-off at both grades
in the same checkout::

    make CHECK_THREADS=2 integration-timing
    make -k CHECK_THREADS=2 check-handoff
    make grade-paths
    make tie-report trunk-report
    make ENGINE_THREADS=2 power-engine power-engine-144
    make picture picture-units picture-clock-tree

The first release build, from commit 95f84bf, went through the same hand-off
checks. Its release view comparison failed on the AXI4-Lite inputs::

    FAIL fast s_axi_* inputs, hold: 3816 points, largest change -211.38 ps at s_axi_arvalid aclk hold_rising ...,
      toward the budget +199.61 ps at s_axi_araddr[3] aclk hold_rising fall_constraint ..., limit +172.0 ps

The repair at 6.944 ns had made the read address's paths to the read data
registers about 0.2 ns faster, so their hold requirement at the pin rose
by 0.2 ns over release 1.0's view, beyond the 172 ps of hold slack that the
interface had at release 1.0. The ECO stage now pads the AXI4-Lite inputs
to 0.28 ns of hold slack over the mean arrival in its own repair, where the
other inputs keep 0.18 ns, and the rebuild (commit 1003587) passes the
comparison at both corners. Its AXI4-Lite input setup slack at 144 MHz fell
from +1.017 ns to +0.402 ns for it.

Hand-off checks
---------------

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
abstract against the layout            passed, with its bad case
antenna areas of the pins              passed, with its bad case
hand-off SDCs, fresh session           func_120 and shift pass at both corners, func_144
                                       passes hold and fails setup at the slow corner
                                       (-0.064 ns on the flow's own extraction, the SRAM
                                       reads); the bad case is refused
views against flat timing              fast view passes; slow view differs by +13.4 ps on
                                       one setup arc, s_axi_awaddr[7] rise, over the
                                       10 ps tolerance, the view being the more
                                       pessimistic; the bad case is refused
pins and outline against release 1.0   passed, with its bad case
views against release 1.0              11 of 11 groups at each corner, with its bad case
=====================================  ==================================================

Clock table and port slacks
---------------------------

``make integration-timing`` passed at three corners for both grades. Span
over every register and SRAM clock pin 0.578, 0.376 and 0.274 ns at the
slow, typical and fast corners; register skew 0.235 ns at the slow corner;
latest `clk` register 1.803 ns; means 0.014, 0.014 and 0.029 ns apart, each
earlier than release 1.5's or later by at most 0.007 ns; worst clock-pin slew
at the typical corner 126 ps (g_lane[1].u_lane.g_col[4].u_cg); hold between
the clocks at the fast corner +0.236 and +0.187 ns. The figures and the
port slacks of each grade are in the integration notes (Changes in release
1.6).

Paths by class at 144 MHz
-------------------------

On the sign-off command's parasitics of the 144 MHz run:

===================================  ========  ==========  ==========
Class                                Under 0   Under 0.15  Worst (ns)
===================================  ========  ==========  ==========
SRAM read capture                    103       40          -0.020
SRAM inputs (with macro setup)       0         0           +3.689
line-buffer read fan-out             0         0           +0.749
weight generators                    0         0           +1.134
lane arithmetic                      0         0           +0.671
dividers                             0         0           +1.501
winner read-modify-write             0         0           +2.533
read-out                             0         0           +2.641
AXI4-Lite registers                  0         0           +11.119
between clk and aclk                 0         0           +3.247
gate enables from the scheduler      0         0           +1.274
other gate enables                   0         0           +1.523
lane 1 behind the isolation cells    0         0           +1.050
ports against the grade's budgets    0         0           +0.245
other                                0         0           +1.420
===================================  ========  ==========  ==========

The worst read splits into a launch clock of 1.208 ns, 6.782 ns in the
macro, 0.001 ns of wire and a capture clock of 1.573 ns. Hold at the fast
corner is +0.119 ns, with 35 SRAM inputs under +0.15 ns, and at the slow
corner the SRAM inputs keep +0.328 ns. The layout has 132 delay cells
(2,033.9 um2), against 93 (1,451.5 um2) in release 1.5. Of them 37 drive an
SRAM pin, against 28. The SRAM clock pins stand where release 1.5's stood
(1.23 to 1.27 ns at the slow corner, against 1.21 to 1.25 ns), since the
lead was gained at the capture registers, so the macros' input hold needs
no less padding, and the AXI4-Lite inputs' wider hold margin adds its own.

Ties and trunk
--------------

Every local constant load lies within 100 um of its tie (85.2 um at most),
and the trunk report found 45 nets under the double rule with every Metal4
and Metal5 segment at its width.

Power
-----

The sign-off command's engine at three loads, standard cells in mW, grouped
as the power check groups its own figures (``make power-engine`` and ``make
power-engine-144``)::

    group           fullload    halfload        idle      (120 MHz)
    clock_tree         6.119       3.832       1.034
    flops             14.482       8.336       0.862
    cells             24.461      14.200       2.012
    group           fullload    halfload        idle      (144 MHz)
    clock_tree         7.344       4.599       1.241
    flops             17.380      10.004       1.034
    cells             29.356      17.041       2.414

Half load is 58.1% and 58.0% of full load, idle 8.2% at both grades, within
the bars of 60% and 15%. Both summaries checked that the bench ran clk at
the grade's period.

Pictures
--------

``doc/images/cutbank_asw.png``, ``cutbank_asw_units.png`` and
``cutbank_asw_clock_tree_1_6.png`` are release 1.6's, with the six SRAM taps
marked, and the units and clock tree pictures also mark the four late
capture buffers. Release 1.5's clock tree picture was drawn again with the
same marks.
