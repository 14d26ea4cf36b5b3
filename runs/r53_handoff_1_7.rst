r53: release 1.7, hand-off checks, clock table and power
========================================================

The build of run r52 (layout c, commit 1b904da) was checked for hand-off at
both grades in the same checkout, after release 1.6's views had moved to
``views/release_1.6`` and ``make release-views`` had written release 1.7's::

    make THREADS=8 CHECK_THREADS=4 handoff
    make release-views
    make -k CHECK_THREADS=3 check-handoff integration-timing integration-timing-bad clock-span-bad
    make ENGINE_THREADS=2 power-engine power-engine-144
    make tie-report trunk-report revision-reach revision-reach-bad
    make picture picture-units
    make picture-clock-tree CLOCK_TREE_PICTURE=doc/images/cutbank_asw_clock_tree_1_7.png \
      CLOCK_TREE_TITLE="release 1.7 (run r52)"

Hand-off checks
---------------

``make check-handoff`` passed with every bad case refused:

=====================================  ==================================================
Check                                  Result
=====================================  ==================================================
abstract against the layout            passed, with its bad case
antenna areas of the pins              passed, with its bad case
hand-off SDCs, fresh session           func_120, func_144 and shift pass at the slow and
                                       fast corners; the bad case is refused
views against flat timing              both corners within 10 ps on 524 arcs; the largest
                                       difference is 4.6 ps (disp_out_* late, slow), and
                                       s_axi_* input setup differs by 0.0 ps at the slow
                                       corner (release 1.6: 13.4 ps on s_axi_awaddr[7]);
                                       both bad cases are refused
pins and outline against release 1.0   173 passed, 0 failed, with its bad case
views against release 1.0              11 of 11 groups at each corner, with its bad case
=====================================  ==================================================

The slow view's 13.4 ps on s_axi_awaddr[7] in run r49 came from the
comparison: the view's writer characterizes each input's setup with the
other inputs at the library's default maximum transition (2.5074 ns), while
the flat session had timed them at the SDC's input transition. The flat
session now sets the other inputs to their libraries' maximum transition
(commit 82f8bd1), the arc reads 3.08761 ns flat against 3.08759 ns in the
view, and the tolerance stays 10 ps.

Clock table and port slacks
---------------------------

``make integration-timing`` passed at the typical and fast corners for both
grades and failed at the slow corner for both on the span alone::

    FAIL clock span 0.612 ns from u_lb_tgt.u_hi.u_ram/A_CLK to u_lb_tgt.capture_b[29]$_DFF_P_/CLK, over 0.60 ns

Span over every register and SRAM clock pin 0.612, 0.392 and 0.269 ns at the
slow, typical and fast corners (0.603 ns at the slow corner on the sign-off
command's parasitics, run r52); register skew 0.232 ns at the slow corner;
latest `clk` register 1.858 ns; means 0.019, 0.005 and 0.016 ns apart, later
than release 1.6's by at most 0.054 ns (`aclk`, slow); worst clock-pin slew
at the typical corner 105 ps; hold between the clocks at the fast corner
+0.248 and +0.192 ns. The full table, the SRAM leads and the port slacks of
each grade are in the integration notes (Changes in release 1.7). The own
clock check of ``make signoff`` (run r52) passed: insertion 1.858 ns on
`clk` and 1.771 ns on `aclk` within 2.0 ns, register skew 0.232 ns within
0.25 ns.

Power
-----

The sign-off command's power engine, on the same bench runs as the project's
power check (typical corner, routed SPEF, standard cells), in mW:

==========  ============  ============
Load        120 MHz       144 MHz
==========  ============  ============
full        24.224        29.072
half        14.047        16.857
idle        1.958         2.349
half/full   58.0%         58.0%
idle/full   8.1%          8.1%
==========  ============  ============

Both grades pass the shares (half load at most 60%, idle at most 15% of full
load). By cell group at full load and 120 MHz the engine gives the clock tree
5.849 mW, the clock gates 0.573 mW, the flops 14.479 mW, the delay cells
0.025 mW and other logic 3.298 mW; at idle the clock tree 0.973 mW and the
clock gates 0.119 mW, the gates as in run r51's layout b2 (0.119 mW against
release 1.6's 0.113 mW, since the four capture gates now see every `clk`
edge). The engine puts the flops 1.48 times above the project's check, as in
earlier releases (run r18).

Tie cells and trunk
-------------------

``make tie-report`` passed: no buffer or inverter on a constant net but the
ports' own, REVISION's eight ties untouched, every local load within 100 um
of its tie; the four free REVISION ties (two of each value) drive no load.
``make trunk-report`` passed: 27 nets under the trunk rule, their Metal4 and
Metal5 segments at its width. ``make revision-reach`` passed on the layout
(every REVISION reader within 100 um of a tie of either value, every change
of 0x17 within it), and ``revision-reach-bad`` refused the layout with the
free ties taken out (reader _24818_/B1 130.7 um from a low tie with room)
and a missing database.

Pictures
--------

``doc/images/cutbank_asw.png``, ``cutbank_asw_units.png`` and
``cutbank_asw_clock_tree_1_7.png`` are release 1.7's, with the six SRAM
taps, the two branch buffers (stars) and the four capture gates on them
marked, and each branch drawn from its buffer to its gates and taps. Release
1.6's tree stays as ``cutbank_asw_clock_tree_1_6.png``.
