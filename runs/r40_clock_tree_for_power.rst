r40: the clock tree built for power, judged at three loads
============================================================

Release 1.4's netlist and placement were taken through a new clock tree stage
and routed, five times, in development builds under ``/var/cache``, each with
``make THREADS=8 gds`` (or six threads for two builds side by side) and then
the power check on the final netlist with gate-level runs of its own::

    make -j4 check-power CHECK_THREADS=3 CHECK_POWER_NETLIST=build/flow/6_final.v \
      CHECK_POWER_DEF=build/flow/6_final.def CHECK_POWER_SPEF=build/flow/6_final.spef

Each change came from run r39's record of release 1.4's tree: a buf_1 root,
443 buf_8 leaves that draw 3.7 uW of internal power each where a buf_4 at
the same load draws 2.7 uW, 184 leaves with fewer than four sinks, and ten
single-load buffers above the gates. The RTL was release 1.4's throughout.

Trials
------

Power in mW at the typical corner, propagated clocks; arrivals of the `clk`
flops at the slow corner from the clock tree stage's report, with placement
estimates (release 1.4: mean 1.754 ns, latest 1.821 ns).

=====  ============================================  ======  ======  =====  ======  ======  =====
Trial  Tree                                          Full    Half    Idle   Mean    Latest  Skew
=====  ============================================  ======  ======  =====  ======  ======  =====
base   release 1.4 (run r38)                         20.988  12.287  2.250  1.754   1.821   0.140
A      buf_4 leaves within 60 um, all gates moved    .       .       .      .       .       .
B      as A within 100 um, buf_16 root               21.020  12.167  1.949  .       1.919   0.184
C      as B, buf_8 root                              20.880  12.136  2.051  1.876   2.014   0.221
D      buf_8 and buf_16 above the leaves, buf_16     21.697  12.701  2.303  1.721   1.783   0.278
       root, within 80 um, leaf gates moved, single
       loads taken out
E1     buf_2 to buf_16 above the leaves, buf_8       20.970  12.200  2.082  1.751   1.836   0.182
       root, within 80 um, leaf gates moved
E2     E1 with short single loads taken out          20.969  12.195  2.075  1.751   1.836   0.182
=====  ============================================  ======  ======  =====  ======  ======  =====

Every trial had buf_4 leaves of at most eight sinks and a slew aim of 0.15 ns
at the slow corner, and from C on the tie stage of release 1.5.

* A. A 60 um cluster span cut the gates' flops into leaves of three or four
  sinks (1,232 leaves and 1,569 buffers on `clk`). It was stopped at the
  clock tree stage, and its row is empty.
* B. The mean arrival was not read. The builder took buf_16 for the root of
  every gate's subtree (125 of
  them), and the gates, which then drive the large input, rose from 0.557 to
  0.685 mW at full load.
* C. With a buf_8 root the gates fell back to 0.596 mW, but buf_4 cells
  then carried the trunk's 1,226 um wires (0.344 ns at level 2), and the mean
  arrival came 122 ps later than release 1.4's, over the 0.10 ns that the
  SoC's tree can absorb.
* D. With buf_8 and buf_16 alone above the leaves, the gated subtrees, which
  switch with their gates, took large cells too, and the tree rose to 7.455
  mW. Taking out nine single-load buffers made some branches early, so the
  skew rose to 0.278 ns.
* E1 and E2. With the whole family above the leaves the builder sizes each
  cell by its load, so the trunk's long wires get large cells and the
  subtrees small ones. The arrivals match release 1.4's. E2 takes out the
  single-load buffers whose two nets together span at most 200 um; on this
  placement there were three, each an `aclk` leaf driving one register-bank
  gate.

Clock gates at the centre of their sinks. Placement leaves a gate where its
enable and its clock pull it. In A to C every gate was moved to the centre of
the flops it drives, 104 um on average. From D on a gate that clocks other
gates (the datapath gate) stays, since it is a branch of the trunk and its
sinks spread over the whole core.

Result
------

E2 is the tree of release 1.5 (``flow/cts.tcl``, clock tree settings in
``flow/config.mk``). Against release 1.4 on the same netlist it saves 7.8% at
idle (2.075 against 2.250 mW), 0.7% at half load and 0.1% at full load, at
the same insertion delay. The clock tree report of the final layout reads:

==============================================  ========  =========
Figure, E2                                      Value     Release 1.4
==============================================  ========  =========
leaves                                          1,134     956
sinks a leaf, mean                              4.60      5.46
clock pin slew, worst at typical, clk (ps)      93.6      101.5
clock pin slew, worst at slow, clk (ps)         146.1     158.6
above the gates, tree buffers (mW, full)        0.477     0.613
behind the gates (mW, full)                     5.619     5.549
leaves of ungated flops (mW, full)              0.614     0.647
==============================================  ========  =========

The tree cannot lower full load much, because 80% of its power lies behind
the gates and follows their enables, and the flip-flops' clock pins (10.45
mW) follow the same enables. Full and half load are left to the enables.

Not done
--------

* No trial was signed off or run through the sign-off engine; the figures
  are the own power check's on each trial's final layout.
* The builder's leaves still average 4.6 sinks, against 6.9 possible from the
  gates' flop counts, and why it splits the clusters was not traced.
* Trial A was stopped before routing.
