r56: the head's layout, early branches, sign-off at both grades and hand-off
===========================================================================

Layout b' of run r55 (commit 0c4ad7b) was signed off and checked first, at
commit 56863ba. Both grades gave SIGNOFF PASS (setup +1.469 ns at 120 MHz and
+0.080 ns at 144 MHz, hold +0.121 ns). The own scan, four-state, utilization
and gating checks passed, and the clock check failed, after which the power
and isolation checks were stopped::

    FIGURE clock_skew_ns 0.280
    FAIL skew 0.280 ns over the flops of both clocks, over 0.25 ns

The earliest registers were the lane 0 column tags at 1.556 ns, 96 flops on
12 gated leaves, and the latest a u_lb_ref capture register at 1.836 ns. The
capture registers are the latest by design, and the ECO stage pulled in late
branches but had no step for early ones. Commit 343add2 adds one: after the
lead's changes, while the register skew in the stage's own estimate is over
ECO_REGISTER_SKEW, the buffers on the earliest register's clock path are
tried at smaller sizes, and the change that brings it latest without making
the latest register later is kept. The estimate read 0.237 ns where the
routed check read 0.280 ns, so the aim is 0.20 ns::

    early branch clkbuf_leaf_15__00373_: sg13g2_buf_16 to sg13g2_buf_4 for g_lane[0].u_lane.g_col[3].tag[7]$_DFF_P_/CLK at 1.541 to 1.646 ns, register skew 0.234 to 0.223 ns
    early branch clkbuf_2_1__f__00373_: sg13g2_buf_16 to sg13g2_buf_8 for g_lane[0].u_lane.g_col[12].tag[11]$_DFF_P_/CLK at 1.551 to 1.604 ns, register skew 0.223 to 0.206 ns
    early branch clkbuf_leaf_9__00373_: sg13g2_buf_8 to sg13g2_buf_2 for g_lane[0].u_lane.g_vert[0].num_part[9]$_DFF_P_/CLK at 1.569 to 1.649 ns, register skew 0.206 to 0.195 ns
    early branches: register skew 0.195 ns, from g_lane[1].u_lane.g_vert[2].den_part[3]$_DFF_P_/CLK at 1.579 ns to 1.775 ns

The routed check then reads 0.249 ns, 1 ps inside the bar; the estimate's
error grew from 0.043 to 0.054 ns. That layout is the head's, built from
commit 343add2, and everything below is measured on it::

    make THREADS=7 gds
    make THREADS=7 CHECK_THREADS=4 handoff
    make release-views
    signoff run signoff/cutbank_asw.toml -j 7 --out build/signoff/full --record
    signoff run signoff/cutbank_asw_144.toml -j 7 --out build/signoff/full_144 --record
    make -k THREADS=3 CHECK_THREADS=3 [6_final files] $(FINAL_CHECKS)
    make -k CHECK_THREADS=2 check-handoff integration-timing
    make ENGINE_THREADS=3 power-engine power-engine-144   (stopped, see below)
    make -o build/flow/6_final.odb revision-reach revision-bad

The 144 MHz run ran in a worktree of the same commit, so that the two runs
wrote their rows without a race, and the rows were merged into
``runs/signoff.csv``. The worktree has no copy of the locked limits beside
it, so its lock check was not applicable; the 120 MHz run checked the lock.

Sign-off
--------

Both configurations gave SIGNOFF PASS on the head's layout::

    PASS  slack        30 of 30 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          12 of 12 items passed
    SIGNOFF PASS cutbank_asw: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS cutbank_asw_144: 29 passed; not applicable: lock, frozen, levels, faults, record

======================================  ================  ================
Figure                                  Release 1.7       Head
                                        (run r52)
======================================  ================  ================
setup, 120 MHz                          +1.473 ns         +1.469 ns
setup, 144 MHz                          +0.084 ns         +0.080 ns
hold                                    +0.120 ns         +0.119 ns
cell area                               613,735 um2       614,374 um2
synthesized cells                       29,474            29,416
delay cells                             167               127
register skew, slow, own check          0.232 ns          0.249 ns
span, slow, hand-off files              0.612 ns          0.640 ns
workload power, sign-off                49.72 / 59.67 mW  49.87 / 59.85 mW
coverage, lines / branches              99.7% / 98.6%     99.7% / 98.9%
======================================  ================  ================

Own checks and hand-off
-----------------------

=====================================  ==================================================
Own check                              Result
=====================================  ==================================================
scan shift                             8 of 8 chains intact
four-state                             no control output unknown after reset
utilization                            53.42% at the floorplan, 60.65% placed
gating                                 96.56% of flops behind clock gates
clock                                  insertion 1.837 / 1.721 ns, register skew 0.249 ns
power, 120 MHz                         full 19.704, half 11.181, idle 1.533 mW (bars
                                       20.209 and 1.653 mW)
power, 144 MHz                         full 23.648, half 13.417, idle 1.839 mW
operand isolation                      passed, with both bad cases refused
=====================================  ==================================================

Mutants: 28 of 30 caught, 17 of 20 control, as in release 1.7. The bench's
branch coverage is 98.9% (275 of 278 branches; release 1.7: 98.6%). Which
branch the reset episodes added was not traced.

``make check-handoff`` failed on one check, the comparison of the views with
the block's flat timing, on the AXI4-Lite inputs alone::

    FAIL setup of s_axi_* inputs differs by +33.9 ps at s_axi_araddr[3] fall, beyond 10.0 ps
    FAIL hold of s_axi_* inputs differs by +48.2 ps at s_axi_awaddr[2] rise, beyond 10.0 ps

and 14.3 and 18.6 ps at the fast corner. Both differences are on the
pessimistic side (the view asks more than the flat timing). Every other
group lies within 4.3 ps. A probe in the flat session timed s_axi_awaddr[2]'s
hold and s_axi_araddr[3]'s setup with the other inputs at 0 and at their
maximum transition and got the same values (0.1675 ns and 2.267 ns), so the
input slews, the cause on release 1.6's views, do not explain it. The cause
was not found. The abstract, pin, SDC and release 1.0 comparisons passed with
their bad cases.

``make integration-timing`` failed on the span alone (0.640 ns at the slow
corner, from the winner buffer's B_CLK at 1.197 ns to u_lb_ref.capture_b[0]
at 1.837 ns), at both grades. Every port slack is positive; the least is the
pixel inputs' +0.177 ns at 144 MHz.

``make revision-reach`` passed on the head: every REVISION reader lies within
100 um of a tie of either value, and every change of 0x17 finds its ties
(255 tried, farthest move 75.9 um). ``make revision-bad`` passed. The 0x18
trial's layout and sign-off were not run on the head.

``make power-engine`` stopped in all three loads: the sign-off command's
power step reported "make exited with 2: no output; see .../activity/compile.log"
with an empty compile log. It ran twice, beside CI and a layout rebuild and
then beside the first attempt's runs, and was not run on an idle machine.
The engine's figures of the head are missing; the full sign-off's power
check passed at both grades.

Rebuild
-------

A clean clone of commit 56863ba (layout b') rebuilt its final DEF and
netlist byte for byte at ``THREADS=7``, and so did a clean clone of commit
bd4f910 for the head's layout. The GDS differs only in the date of its
header. The repeat of the ECO stage in the release build folder, after its
input check had been stopped once, also gave the same DEF.
