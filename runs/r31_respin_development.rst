r31: development respin of the folded RTL
=========================================

The folded RTL (release 1.3's function, REVISION 0x14 from eight tie cells)
was taken from synthesis to GDS in a development build folder under
``/var/cache``, at commit f42e892, with ``make THREADS=8
BUILD_DIR=/var/cache/cutbank_dev gds``. The sign-off command then ran its
slack, electrical and clock checks on that layout::

    signoff run signoff/cutbank_asw.toml -j 6 --only slack,electrical,clocks \
      -D flow=/var/cache/cutbank_dev/flow -D layout=/var/cache/cutbank_dev/flow/6_final \
      --out /var/cache/cutbank_dev/signoff/r31_slack

::

    PASS  slack        30 of 30 items passed, 40 s
    PASS  electrical   19 of 19 items passed, 40 s
    PASS  clocks       16 of 16 items passed, 74 s
    figures: period_ns=8.333 setup_slack_ns=1.2766 hold_slack_ns=0.11985
    SIGNOFF PARTIAL cutbank_asw (not signed off): 3 passed

This is not a release run: the build was not from a clean checkout, and
every other check of the sign-off command (DRC, LVS, antenna, equivalence,
power, IR drop, gate-level simulation, rebuilt views and the rest) and every
own check was not run on this layout.

Changes in the flow
-------------------

Detailed placement takes each constant net apart before electrical repair
and shares its pins out among local tie cells of at most eight loads:

::

    tie cells: 4 roots taken apart, 1049 buffers and inverters removed (7123.3 um2), 5564 loads on 1088 local tie cells

Release 1.3's layout carried the reset tie-high through buffers instead
(README, open items of release 1.3). The distance from each tie cell to its
loads and the leakage recovered were not measured. REVISION's eight tie
cells and nets are set dont_touch at the floorplan and are not among the
roots taken apart.

The clock trunk rule now names Metal4 and Metal5 each by itself, and the
routed DEF carries it at double width and spacing on both layers, on 36
trunk nets::

    - clock_trunk
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420

A routed trunk segment was not read back from the DEF for its width.

Figures against release 1.3
---------------------------

==========================================  ===============  ================
Figure                                      1.3 (r28)        respin (r31)
==========================================  ===============  ================
setup, slow, sign-off                       +1.328 ns        +1.277 ns
hold, fast, sign-off, func / shift          +0.104 / +0.120  +0.120 / +0.120
clock skew, sign-off                        0.160 ns         0.163 ns
latest insertion delay, flow's clock report 1.748 ns         1.904 ns
skew, flow's clock report                   0.173 ns         0.202 ns
mean arrival clk / aclk, slow, sign-off     not recorded     1.667 / 1.696 ns
scan chains, clk                            7 chains         7 of 684 flops
scan chain, aclk                            1 chain          1 of 242 flops
==========================================  ===============  ================

The flow's clock report gives 1.904 ns of insertion delay, within the
respin's 2.0 ns, and 156 ps over release 1.3; whether the trunk rule or the
new tie cells cause the rise was not traced. Every flip-flop of the RTL,
the five of releases 1.2 and 1.3 included, is a scan flop on one of the
eight chains (flow's chain report); the own scan check did not run on this
layout.
