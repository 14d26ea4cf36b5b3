r23 and r24: release 1.1 rebuilt, release 1.2 signed off
=========================================================

Both runs were made in one clean checkout of commit 93e1dec, with its build
folder under ``/var/cache``. Run r23 is ``make THREADS=8 signoff
SIGNOFF_ARGS=--record``: it rebuilt release 1.1 from RTL to GDS, gave
SIGNOFF PASS with 30 checks, left release 1.1's rows of
``runs/signoff.csv`` unchanged (every figure equal to run r19's), held the
rebuilt views to ``views/release_1.1`` (rebuilt 4 of 4) and passed every own
check with run r19's figures. Run r24 is ``make THREADS=8 eco-layout`` and
then ``make THREADS=6 eco-signoff SIGNOFF_ARGS=--record`` on that build. The
two sign-off runs overlapped in time.

The ECO stage wrote a DEF byte for byte equal to the one of run r22, with
the same spares, leaves and hold buffers.

Sign-off of release 1.2
-----------------------

``signoff run signoff/cutbank_asw_eco.toml`` gave SIGNOFF PASS with 31
checks, both modes and three corners, and wrote the rows of
``cutbank_asw-eco`` to ``runs/signoff.csv``::

    PASS  frozen       8 of 8 items passed, 493 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  rtl          7 of 7 items passed, 1249 s
    PASS  drc          3 of 3 items passed, 2336 s
    PASS  lvs          12 of 12 items passed, 966 s
    PASS  antenna      1 of 1 items passed, 723 s
    SIGNOFF PASS cutbank_asw-eco: 31 passed; not applicable: levels, faults, record

The frozen check read 0 cells added, removed, resized or moved and 42 nets
rerouted against release 1.1's final DEF. The equivalence check compared the
layout with the synthesis of the patched RTL and the RTL check with the
patched RTL (144 points on random cycles, as in release 1.1). The bench ran
the patched testbench on the patched RTL: 16 of 16 items, 7,224 cycles a
row, lines 99.7% (755 of 757), branches 98.9% (271 of 274), mutants 96.7%
and 80% in control logic, the same survivors as release 1.1. DRC ran with
the kit's extra rules, and density was not checked.

Own checks of release 1.2
-------------------------

Every own check passed on the ECO layout: scan shift 8 of 8 chains (release
1.1's chain report, which the ECO keeps), four-state on the patched RTL,
utilization, gating, clock, power with the workload, isolation and its bad
case, and the split of the spares' power with its bad case.

* Gating counts the three new flip-flops as ungated (``(top)`` in its list,
  since the spares have no hierarchical name) and leaves out the 36 unused
  spare flip-flops: 95.09%.
* The clock check counts 4,786 flops on `clk` and 242 on `aclk`, two and one
  more than release 1.1, with the same insertion delays and skew.
* The 15 spares in use draw 0.007 mW at every load, and are the whole of the
  spare group.

Release 1.1 (run r19, equal to r23) against release 1.2 (run r24). Power is
at the typical corner from the own power check.

========================================  ===========  ===========
Figure                                    1.1 (r19)    1.2 (r24)
========================================  ===========  ===========
setup, slow, func (ns)                    +1.328       +1.328
hold, fast, func (ns)                     +0.104       +0.104
hold, fast, shift (ns)                    +0.120       +0.120
spares used                               0            15 of 585
nets rerouted (frozen check)              n/a          42
cells added, removed, resized, moved      n/a          0
wire length (um)                          1,530,512    1,533,711
power, full load, standard cells (mW)     20.946       20.958
  clock tree buffers                      6.781        6.787
  clock gates                             0.541        0.541
  flip-flops                              10.540       10.540
  hold and delay cells                    0.023        0.023
  spare cells                             0.000        0.007
  other logic                             3.060        3.061
power, full load, SRAMs (mW)              10.006       10.006
power, half load, standard cells (mW)     12.184       12.196
power, idle, standard cells (mW)          2.076        2.088
idle, of full load                        9.9%         10.0%
half load, of full load                   58.2%        58.2%
power, sign-off workload (mW)             51.619       51.641
static IR drop                            0.042%       0.042%
insertion delay clk / aclk (ns)           1.748 /      1.748 /
                                          1.731        1.731
skew, own clock check (ns)                0.173        0.173
skew, sign-off (ns)                       0.160        0.160
clock slew, sign-off (ps)                 55.3         59.8
flops behind clock gates                  95.14%       95.09%
utilization, routed                       59.71%       59.71%
========================================  ===========  ===========

Every figure is within 1% of its limit of release 1.1's. The idle share rose
from 9.91% to 9.96% (limit 15%) and the gating share fell by 0.05 points
(limit 90%). The worst clock slew, 59.8 ps against 150 ps, is now at the
clock pin of ``spare_2_5_dfrbpq_0`` (`frame_done_seen`), at the end of its
108 um wire from ``clknet_leaf_27_clk``. The half load's, idle's and workload's share of the spare
group is the clock power of the three flip-flops, whose leaves are ungated.

Not run here: the hand-off checks (run r25) and the release run (run r26).
