r19: release 1.1, make signoff from a clean checkout
====================================================

Release 1.1 respins the layout of release 1.0 from the same RTL, testbench,
constraints, outline and pins. Three flow changes made it:

* The ECO stage repairs hold only at the endpoints under its margin of
  0.12 ns, in the functional and the shift mode (run r17).
* 39 groups of spare cells stand over the standard-cell band, fixed and kept
  from every repair (specification, section Spare cells).
* The ECO stage holds the paths between `clk` and `aclk` to the 0.18 ns
  tolerance between the clock pins that the integration notes give the SoC.
  With the repair held to its margin, the worst hold between the clocks had
  fallen from +0.182 ns to +0.160 ns at the fast corner, which would have
  narrowed that tolerance. Those paths are now repaired with their hold
  uncertainty raised by the tolerance less sign-off's bar, which took 54 more
  hold buffers and left them at +0.250 ns (`clk` to `aclk`) and +0.200 ns
  (`aclk` to `clk`).

Clock buffering
---------------

The power breakdown of run r18 put 6.78 mW of the 20.97 mW at full load into
the clock tree, 2.51 mW of it in 320 sg13g2_buf_8 and sg13g2_buf_16 leaves
that drive about six sinks each. Two ways of giving the leaves the smaller
sg13g2_buf_4 were laid out on the placement of the first pass below, with the
spare groups placed before the tree, and judged at the clock tree stage, where
that placement reads 1.760 ns of insertion delay and 0.149 ns of skew without
a change (the flow's clock report, slow corner; release 1.0 and the final
layout read 1.740 ns and 0.151 ns there):

=====================================================  ==========  ======
Trial                                                  insertion   skew
=====================================================  ==========  ======
without a change                                       1.760 ns    0.149
tree builder told to drive the leaves with buf_4       1.930 ns    0.184
the builder's 288 buf_8 leaves swapped to buf_4        1.881 ns    0.276
after the tree, before balancing
=====================================================  ==========  ======

The first trial rebuilt the tree with 1,090 leaves instead of 918, and the
second left the balance of the tree to the later steps. Release 1.1 may lose
at most 1% of the limits against release 1.0, 27 ps of insertion delay and
6 ps of skew, so neither went further and the tree is the builder's own. The
saving that the breakdown estimated, about 0.78 mW at full load, is not taken.

Other waste from the breakdown was left as it is:

* The tie-high of the 5,025 flip-flops' reset pins reaches them through 875
  buffers and inverters, because the repair keeps every net within the
  library's fanout of eight. Local tie cells at eight loads each would take
  about 630 cells (3,400 um2) in place of 875 (5,875 um2), and they draw
  leakage only, so the layout was not changed for them.
* The repair buffers on data and control nets (1,899 cells) draw 0.18 mW at
  full load, 160 of them with a single load. Their sizes were not examined
  one by one.

First pass
----------

A first clean run, of commit 738a08f, placed the spare groups after global
placement, before legalization, and gave SIGNOFF PASS with 30 checks (setup
+1.3542 ns, hold +0.1197 ns in both modes, 51.507 mW, IR drop 0.048%). Its own
power check then read idle at 10.4% of full load (2.165 of 20.890 mW) against
9.9% in release 1.0, more than the 0.15 points that release 1.1 may lose. The
clock tree had been built on the placement that the groups had shifted, and
its part that runs while the datapath clocks are stopped drew 1.338 mW at
idle against 1.253 mW: 34 sg13g2_buf_8 leaves ran at idle against 22 in 1.0.
The insertion delay and skew were within their bars (1.766 ns and 0.173 ns).

Resizing the always-running buffers on that layout was timed in one session
a corner: swapping the 41 idle leaves one size down saved 0.22 mW at idle in
OpenROAD's engine, but raised the skew at the slow corner from 0.173 ns to
0.342 ns. The groups were therefore moved behind the clock tree (commit
1985971), where they cover no clock cell or register, and the tree is that of
release 1.0. The other cells made room by at most 9.5 um.

Results
-------

A fresh clone of commit 73b31b2 ran ``make THREADS=8 signoff
SIGNOFF_ARGS=--record``. The ECO stage printed::

    setup slack 1.3259 ns, hold slack 0.0473 ns, limit violations 0
    [INFO RSZ-0032] Inserted 126 hold buffers.
    setup slack 1.3259 ns, hold slack 0.1204 ns, limit violations 0
    setup slack 10.9167 ns, hold slack 0.1151 ns, limit violations 0
    [INFO RSZ-0032] Inserted 9 hold buffers.
    setup slack 10.9167 ns, hold slack 0.1204 ns, limit violations 0

The first and last pair are the functional and the shift mode. The sign-off
command ended with::

    PASS  drc          3 of 3 items passed, 2113 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_cycles_per_row=7224 synth_cells=28687 die_area_um2=1.8632e+06
      core_area_um2=1.8033e+06 cell_area_um2=5.9741e+05 wire_length_um=1.5305e+06
      power_mw=51.619 period_ns=8.333 setup_slack_ns=1.3278 hold_slack_ns=0.10408 ...
    SIGNOFF PASS cutbank_asw: 30 passed; not applicable: frozen, levels, faults, record

and wrote those figures to ``runs/signoff.csv``. The worst hold is on
``u_winner.u_ram.u_ram``'s address input at +0.1041 ns (func), which the ECO
had left at +0.1204 ns; the shift mode reads +0.1200 ns. The own checks
printed::

    PASS scan shift: 8 of 8 chains intact
    PASS x propagation: no control output unknown after reset, 1841 cycles, 512 words
    PASS floorplan utilization 52.95% within 53% +- 1, placed 59.71%
    spare flip-flops left out of the share: 39
    PASS 95.14% of flip-flops behind clock gates, at least 90%
    FIGURE clock_insertion_clk_ns 1.748
    FIGURE clock_insertion_aclk_ns 1.731
    FIGURE clock_skew_ns 0.173
    PASS clock check: insertion delay and skew within limits at the slow corner
    test=fullload: 99.1% of pins annotated, standard cells 20.946 mW, macros 10.006 mW
    test=halfload: 99.1% of pins annotated, standard cells 12.184 mW, macros 3.189 mW
    test=idle: 99.1% of pins annotated, standard cells 2.076 mW, macros 0.001 mW
    test=workload: 99.1% of pins annotated, standard cells 27.809 mW, macros 17.503 mW
    FIGURE power_halfload_pct 58.2
    FIGURE power_idle_pct 9.9
    PASS power check: idle and half load within their shares of full load
    FIGURE isolation_lane0_working_toggle_rate 0.211944
    FIGURE isolation_lane0_isolated_toggle_rate 0.000000
    FIGURE isolation_lane1_working_toggle_rate 0.212390
    FIGURE isolation_lane1_isolated_toggle_rate 0.000000
    PASS isolation: no operand or later net of the 2 lanes toggles while isolated
    FAIL lane 1: 703294 toggles on 1362 nets while isolated, 188030 of them on operand nets
    the isolation check refuses lane 1 with its operand gates always enabled

The last two lines are the isolation check's bad case, which must fail. The
power check's figures by cell group are in the integration notes.

The whole target took 63 minutes on eight threads, the DRC decks 35 minutes
of them.

=====================================  ===========  ===========
Figure                                 r14 (1.0)    r19 (1.1)
=====================================  ===========  ===========
setup, slow, func (ns)                 +1.3235      +1.3278
hold, fast, func (ns)                  +0.1275      +0.1041
hold, fast, shift (ns)                 +0.1328      +0.1200
hold between the clocks, fast (ns)     +0.182       +0.199
skew, sign-off (ns)                    0.164        0.160
insertion delay clk / aclk (ns)        1.754 /      1.748 /
                                       1.732        1.731
skew, own clock check (ns)             0.174        0.173
placed cells                           33,836       33,974
cell area, sign-off (um2)              594,332      597,415
hold and delay cells                   701          232
spare cells                            0            585
wire length (um)                       1,531,250    1,530,512
workload power, sign-off (mW)          51.65        51.62
IR drop (%)                            0.042        0.042
standard-cell power, full load (mW)    20.967       20.946
idle, of full load                     9.9%         9.9%
half load, of full load                58.2%        58.2%
flops behind clock gates               95.14%       95.14%
utilization, routed                    59.54%       59.71%
=====================================  ===========  ===========

Not run here: the hand-off folder's checks (run r20) and the release bars
(run r21). Metal fill and the density rules were not run, as before.
