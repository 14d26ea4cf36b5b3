Cutbank-ASW integration notes
=============================

`cutbank_asw` is delivered as a flat hard macro with its GDS, an abstract LEF,
the gate-level netlist, Liberty timing views at the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, parasitics and the
SDC of each mode. ``make handoff`` collects them from a build. The block is
delivered without metal fill (see Metal fill and density).

The parasitics come as one SPEF for each corner, the nominal extraction for
the typical corner and copies with the capacitance scaled for the slow and
fast corners. The abstract gives every signal pin the gate and diffusion
area that its net reaches inside the block (ANTENNAGATEAREA and
ANTENNADIFFAREA), so that the SoC's router and antenna check can judge a
net that crosses the block's edge. Every input with a gate behind it has an
antenna diode next to its port buffer inside the block. The LEF and the three
Liberty views are also kept under version control as the released views, and
every sign-off run compares them with a rebuild.

Unless a figure names another source, layout figures come from the final
layout of the head (run r58, built from commit 652f2e9). Its DEF gives the
geometry. The notes of earlier releases are kept in their own sections and
in the release history.

Timing uses the final SPEF of each corner, with the extracted capacitance
scaled by 1.12 at the slow corner and by 0.88 at the fast corner, as in
sign-off, and unscaled at the typical corner.

Changes after release 1.7
-------------------------

The head is a new layout of release 1.7's function in which each handshake
output is also held low by its domain's synchronized reset, signed off at
both speed grades on the same build (run r58). It reads REVISION 0x17, as
release 1.7 does, and is not a numbered release. The outline, pins, supply
straps and port budgets in ns are release 1.0's. A top built on the 1.7
views takes the head's GDS, netlist, SPEFs and views in their place and must
be timed again with them.

* `pix_in_ready`, `disp_out_valid`, `s_axi_awready`, `s_axi_wready`,
  `s_axi_bvalid`, `s_axi_arready` and `s_axi_rvalid` pass an AND gate with
  the synchronized reset of their domain at the top. They are low before the
  edge on which the domain's reset acts, so no transfer completes on it
  (interface specification, section Resets). In release 1.7 each port took
  a transfer on that edge. Every other output and every register behaves as
  in release 1.7, which the equivalence proof against release 1.7 shows with
  the gates set aside.
* The seven outputs now come from a flop through the reset's buffer tree and
  an AND gate, so their clock-to-output arcs are longer than release 1.7's
  (`pix_in_ready` by 1.1 ns at the slow corner). They stay within their
  port budgets at both grades.
* In shift and capture mode, with `scan_mode` high, `rst_n` and `aresetn`
  reach their outputs combinationally. The shift constraints bound these
  paths at 24 ns, the shift period less one port budget.
* A write or read accepted before `aresetn` acts gets its response only if
  the response is transferred before that edge.
* The capture branches' drivers near the tree's root may be upsized, so that
  each branch meets its target within the slew aim, and the ECO stage delays
  early ordinary branches for the register skew (runs r55 and r56).
* Two span trim passes after the ECO stage change the clock paths of the
  SRAM clock pins and of their capture registers, on the extraction of the
  routed layout (run r58). The winner buffer's B_CLK and A_CLK each have a
  buffer ahead of them or of their tap, and the tree above the winner's read
  registers (u_winner.stored) has one more buffer, so that they come later;
  tree buffers below the capture gates of the 512x64 macros are resized, so
  that those registers come earlier. Three buffers named clkbuf_span_trim*
  stand in the tree. The layout has 128 delay cells (release 1.7: 167).
* The released views are the head's, and release 1.7's stand in
  ``views/release_1.7``. Each view lies within 10 ps of the block's flat
  timing on every compared arc at both corners, at most 4.3 ps. The views
  and their flat figures time the inputs of a gate that carry one signal one
  by one, as a top's timer does; timed as switching together, as the router
  does by default, the slow view's AXI4-Lite inputs lay up to 48.2 ps above
  flat timing (run r57), and their arcs are now that much lower than in the
  views first written for the head.

Interface slacks at the slow corner (setup) and the fast corner (hold), in ns,
from ``make integration-timing`` on the hand-off files (run r58), with
release 1.7's (run r53) in brackets:

=====================  ================  ================  ================
Interface              Setup 120         Setup 144         Hold
=====================  ================  ================  ================
pixel inputs           +1.567 (+1.774)   +0.178 (+0.385)   +0.311 (+0.348)
`pix_in_ready`         +2.749 (+3.831)   +1.360 (+2.442)   +0.353 (+0.259)
disparity outputs      +2.196 (+2.368)   +0.807 (+0.979)   +0.218 (+0.252)
`disp_out_ready`       +1.920 (+1.468)   +0.531 (+0.079)   +0.328 (+0.341)
AXI4-Lite inputs       +3.369 (+3.181)   +0.591 (+0.403)   +0.389 (+0.403)
AXI4-Lite outputs      +6.385 (+6.926)   +3.607 (+4.148)   +0.179 (+0.159)
=====================  ================  ================  ================

The pixel inputs have the least slack at 144 MHz. The hold between `clk` and
`aclk` at the fast corner is +0.235 ns from `clk` to `aclk` and +0.202 ns
from `aclk` to `clk`, beyond the 0.18 ns tolerance between the pins.

The clock table of run r58, in ns, with release 1.7's figures (run r53) in
brackets. The span runs over every register and SRAM clock pin of both
clocks, and the span with the clock gates is given for information:

=======  =============  =============  =============  =============  =============  =============  ===============
Corner   clk mean       clk latest     aclk mean      aclk latest    skew           span           span with gates
=======  =============  =============  =============  =============  =============  =============  ===============
slow     1.683 (1.716)  1.824 (1.858)  1.690 (1.735)  1.721 (1.771)  0.236 (0.232)  0.587 (0.612)  1.558 (1.581)
typical  1.049 (1.074)  1.128 (1.164)  1.058 (1.080)  1.077 (1.094)  0.136 (0.152)  0.380 (0.392)  0.966 (0.994)
fast     0.687 (0.707)  0.738 (0.770)  0.712 (0.723)  0.724 (0.732)  0.084 (0.113)  0.270 (0.269)  0.637 (0.664)
=======  =============  =============  =============  =============  =============  =============  ===============

Moves over 0.05 ns against release 1.7, at the slow corner: the winner
buffer's B_CLK -0.094 ns, and `aclk`'s latest register -0.050 ns. The means
lie 0.007, 0.009 and 0.025 ns apart, `aclk`'s after `clk`'s. The span over
registers and SRAM clock pins is 0.587 ns at the slow corner, within the
0.6 ns target, from u_lb_ref.u_hi's A_CLK at 1.237 ns to a u_lb_ref capture
register at 1.824 ns. The worst clock pin slew at the typical corner is
135 ps, on a clock gate of lane 1.

The SRAM clock pins lead the `clk` mean and the mean of the registers that
capture their reads by the amounts below, in ns. The capture registers are
clocked late by design and are not for the SoC to balance:

=======================  ==================  ==================  ==================
SRAM clock pin           slow                typical             fast
                         (clk / capture)     (clk / capture)     (clk / capture)
=======================  ==================  ==================  ==================
u_lb_ref.u_hi, A_CLK     0.446 / 0.578       0.301 / 0.369       0.219 / 0.253
u_lb_ref.u_lo, A_CLK     0.423 / 0.548       0.278 / 0.345       0.199 / 0.234
u_lb_tgt.u_hi, A_CLK     0.445 / 0.568       0.291 / 0.358       0.205 / 0.241
u_lb_tgt.u_lo, A_CLK     0.440 / 0.568       0.285 / 0.359       0.199 / 0.242
u_winner, A_CLK          0.397 / 0.526       0.253 / 0.330       0.171 / 0.220
u_winner, B_CLK          0.359 / 0.488       0.229 / 0.306       0.154 / 0.203
=======================  ==================  ==================  ==================

Power at the typical corner, standard cells, in mW, with clocks propagated on
the routed SPEF, by the project's power check at each grade's period (run
r58). Release 1.7's own check at 120 MHz (run r52) is in brackets. The
sign-off command's engine on the same bench runs gives 24.375, 14.118 and
1.948 mW at 120 MHz and 29.253, 16.943 and 2.336 mW at 144 MHz (57.9% and
8.0% of full load):

==========  =================  =============
Load        Own, 120 MHz       Own, 144 MHz
==========  =================  =============
full        19.749 (19.595)    23.701
half        11.210 (11.136)    13.452
idle        1.542 (1.552)      1.849
half/full   56.8%              56.8%
idle/full   7.8%               7.8%
==========  =================  =============

The SRAMs draw 10.0 mW at full load at 120 MHz and 12.0 mW at 144 MHz. The
sign-off command's workload figure is 49.93 mW at 120 MHz and 59.92 mW at
144 MHz (release 1.7: 49.72 and 59.67 mW).

Changes in release 1.7
----------------------

Release 1.7 is a new layout of release 1.6's function, signed off at both
speed grades on the same build (run r52). The outline, pins, supply straps
and port budgets in ns are release 1.0's. A top built on the 1.6 views takes
the 1.7 GDS, netlist, SPEFs and views in their place and must be timed again
with them.

* The line buffers' capture gates take `clk` with the datapath enable folded
  into their enable (``read_done & datapath_en``), in place of the datapath
  gate's output. Their registers capture in exactly release 1.6's cycles, in
  both modes; the equivalence proof against release 1.6 and the clock gate
  checker's capture assertion show it.
* Each line-buffer pair has an SRAM clock branch: one ``sram_branch`` buffer
  on the `clk` tree drives the pair's two capture gates and the taps of its
  512x64 and 512x16 macros, so that the read paths share the tree down to it.
  No clock gate lies between a branch point and an SRAM clock pin. The
  512x64 macros' taps stand at their pins and were sized for slew; the ECO
  stage sized u_lb_ref.u_hi's tap down to sg13g2_buf_1 for the span (clock
  pin slew 0.10 ns at the slow corner, against 0.06 ns at u_lb_tgt.u_hi).
  The winner buffer keeps its two taps on the tree.
* REVISION reads 0x17.
* The released views are release 1.7's, and release 1.6's stand in
  ``views/release_1.6``. Each view lies within 10 ps of the block's flat
  timing on every compared arc, at most 4.6 ps at the slow corner: the
  13.4 ps of release 1.6 on s_axi_awaddr[7] came from the comparison, whose
  flat session now times each input's setup with the other inputs at their
  maximum transition, as the view's writer does (run r53).
* The 144 MHz grade still assumes that the SRAM macros recover within the
  6.944 ns cycle, which the kit does not state (specification, section Speed
  grades).

Interface slacks at the slow corner (setup) and the fast corner (hold), in ns,
from ``make integration-timing`` on the hand-off files (run r53), with
release 1.6's (run r49) in brackets:

=====================  ================  ================  ================
Interface              Setup 120         Setup 144         Hold
=====================  ================  ================  ================
pixel inputs           +1.774 (+1.640)   +0.385 (+0.251)   +0.348 (+0.310)
`pix_in_ready`         +3.831 (+3.869)   +2.442 (+2.480)   +0.259 (+0.230)
disparity outputs      +2.368 (+2.368)   +0.979 (+0.979)   +0.252 (+0.201)
`disp_out_ready`       +1.468 (+2.128)   +0.079 (+0.739)   +0.341 (+0.299)
AXI4-Lite inputs       +3.181 (+3.180)   +0.403 (+0.402)   +0.403 (+0.395)
AXI4-Lite outputs      +6.926 (+7.331)   +4.148 (+4.553)   +0.159 (+0.164)
=====================  ================  ================  ================

Every port keeps a positive slack within its grade's budget. `disp_out_ready`
has the least at 144 MHz: its path into the output queue's read count is
0.66 ns longer than release 1.6's, since the repair stops at zero slack. The
hold between `clk` and `aclk` at the fast corner is +0.248 ns from `clk` to
`aclk` and +0.192 ns from `aclk` to `clk`, beyond the 0.18 ns tolerance
between the pins.

The clock table of run r53, in ns, with release 1.6's figures (run r49) in
brackets. The span runs over every register and SRAM clock pin of both
clocks; the clock gates' clock pins are nodes of the tree, and the span with
them is given for information:

=======  =============  =============  =============  =============  =============  =============  ===============
Corner   clk mean       clk latest     aclk mean      aclk latest    skew           span           span with gates
=======  =============  =============  =============  =============  =============  =============  ===============
slow     1.716 (1.666)  1.858 (1.803)  1.735 (1.681)  1.771 (1.715)  0.232 (0.235)  0.612 (0.578)  1.581 (1.528)
typical  1.074 (1.042)  1.164 (1.124)  1.080 (1.056)  1.094 (1.074)  0.152 (0.137)  0.392 (0.376)  0.994 (0.956)
fast     0.707 (0.686)  0.770 (0.751)  0.723 (0.715)  0.732 (0.724)  0.113 (0.106)  0.269 (0.274)  0.664 (0.646)
=======  =============  =============  =============  =============  =============  =============  ===============

Moves over 0.05 ns against release 1.6, all at the slow corner: `aclk`'s
mean +0.054 ns, `clk`'s latest register +0.055 ns, `aclk`'s latest +0.056 ns,
the span with the gates +0.053 ns, and the winner buffer's A_CLK +0.054 ns
(below). `clk`'s mean moved +0.050 ns. The means lie 0.019, 0.005 and 0.016 ns
apart. The span over registers and SRAM clock pins is 0.612 ns at the slow
corner on the hand-off parasitics (0.603 ns on the sign-off command's), over
the 0.6 ns target: the capture registers are the latest sinks, 0.59 to
0.60 ns after their macros' pins. The worst clock pin slew at the typical
corner is 105 ps, on a clock gate of u_pix_in.

The SRAM clock pins lead the `clk` mean and the mean of the registers that
capture their reads by the amounts below, in ns. The capture registers are
clocked late by design and are not for the SoC to balance:

=======================  ==================  ==================  ==================
SRAM clock pin           slow                typical             fast
                         (clk / capture)     (clk / capture)     (clk / capture)
=======================  ==================  ==================  ==================
u_lb_ref.u_hi, A_CLK     0.467 / 0.599       0.300 / 0.378       0.205 / 0.254
u_lb_ref.u_lo, A_CLK     0.460 / 0.591       0.291 / 0.369       0.197 / 0.246
u_lb_tgt.u_hi, A_CLK     0.471 / 0.591       0.303 / 0.371       0.206 / 0.248
u_lb_tgt.u_lo, A_CLK     0.459 / 0.596       0.292 / 0.372       0.196 / 0.247
u_winner, A_CLK          0.435 / 0.532       0.271 / 0.336       0.177 / 0.225
u_winner, B_CLK          0.298 / 0.395       0.182 / 0.247       0.115 / 0.163
=======================  ==================  ==================  ==================

Power at the typical corner, standard cells, in mW, with clocks propagated on
the routed SPEF. The project's power check runs the bench at each grade's
period (run r52) and the sign-off command's engine takes the same runs (run
r53). Release 1.6's own check at 120 MHz (run r48) is in brackets:

==========  =================  =============  =============  =============
Load        Own, 120 MHz       Own, 144 MHz   Engine, 120    Engine, 144
==========  =================  =============  =============  =============
full        19.595 (19.838)    23.517         24.224         29.072
half        11.136 (11.295)    13.364         14.047         16.857
idle        1.552 (1.611)      1.860          1.958          2.349
half/full   56.8%              56.8%          58.0%          58.0%
idle/full   7.9%               7.9%           8.1%           8.1%
==========  =================  =============  =============  =============

The SRAMs draw 10.0 mW at full load at 120 MHz and 12.0 mW at 144 MHz. The
sign-off command's workload figure is 49.72 mW at 120 MHz and 59.67 mW at
144 MHz (release 1.6: 50.02 and 60.03 mW).

Changes in release 1.6
----------------------

Release 1.6 is a new layout of release 1.5's function, built against a 144 MHz
speed grade and signed off at 120 MHz as well, so that one macro serves both
grades (specification, section Speed grades). The outline, pins, supply
straps and port budgets in ns are release 1.0's. The RTL is release 1.5's
with REVISION reading 0x16, proven equal to release 1.5's with that value set
aside. A top built on the 1.5 views takes the 1.6 GDS, netlist, SPEFs and
views in their place and must be timed again with them.

* At 144 MHz `clk` has a period of 6.944 ns and `aclk` of 13.889 ns (72 MHz),
  still `clk` divided by two with its rising edges on `clk`'s. The SoC's
  AXI4-Lite master must meet 72 MHz in that grade.
* The hand-off folder holds one functional SDC for each grade,
  ``cutbank_asw.func_120.sdc`` and ``cutbank_asw.func_144.sdc``, which differ
  in the clock periods and the scan ports' budgets (40% of the period), and
  ``cutbank_asw.shift.sdc``. The port budgets stay in ns: pixel input 3.3
  ns, disparity output 3.75 ns, AXI4-Lite 8.3 ns. The Liberty views are
  written with the 144 MHz constraints and serve both grades.
* REVISION reads 0x16. Its bits come from tie cells, as before.
* The released views are release 1.6's, and release 1.5's stand in
  ``views/release_1.5``. The slow view is 13.4 ps more pessimistic than the
  block's flat timing on the setup of s_axi_awaddr[7], beyond the 10 ps the
  view check allows (run r49); every other arc lies within it.
* The 144 MHz grade assumes that the SRAM macros recover within the 6.944 ns
  cycle. The kit states no minimum cycle time for them, and no run here
  shows it (specification, section Speed grades).

Interface slacks at the slow corner (setup) and the fast corner (hold), in ns,
from ``make integration-timing`` on the hand-off files (run r49):

=====================  ============  ============  ==========
Interface              Setup 120     Setup 144     Hold
=====================  ============  ============  ==========
pixel inputs           +1.640        +0.251        +0.310
`pix_in_ready`         +3.869        +2.480        +0.230
disparity outputs      +2.368        +0.979        +0.201
`disp_out_ready`       +2.128        +0.739        +0.299
AXI4-Lite inputs       +3.180        +0.402        +0.395
AXI4-Lite outputs      +7.331        +4.553        +0.164
=====================  ============  ============  ==========

Hold does not depend on the grade. The ECO stage pads the AXI4-Lite inputs to
0.28 ns of hold slack in its own repair, 0.1 ns more than the other inputs,
because the repair at 6.944 ns made the read address paths about 0.2 ns
faster, and release 1.0's view allows a rise of at most 0.172 ns in their
hold requirement. The hold between `clk` and `aclk` at the
fast corner is +0.236 ns from `clk` to `aclk` and +0.187 ns from `aclk` to
`clk`, beyond the 0.18 ns tolerance between the pins.

The clock table of run r49, in ns, with release 1.5's figures (run r44) in
brackets. The span runs from the earliest to the latest clock pin over every
register and SRAM clock pin of both clocks. The clock gates' clock pins lie
ahead of their leaves by design (the datapath gate at 0.275 ns at the slow
corner), and the span with them is given apart:

=======  =============  =============  =============  =============  =============  =============  ===============
Corner   clk mean       clk latest     aclk mean      aclk latest    skew           span           span with gates
=======  =============  =============  =============  =============  =============  =============  ===============
slow     1.666 (1.706)  1.803 (1.830)  1.681 (1.713)  1.715 (1.771)  0.235 (0.233)  0.578 (0.580)  1.528 (1.557)
typical  1.042 (1.063)  1.124 (1.124)  1.056 (1.064)  1.074 (1.099)  0.137 (0.140)  0.376 (0.359)  0.956 (0.958)
fast     0.686 (0.696)  0.751 (0.733)  0.715 (0.708)  0.724 (0.730)  0.106 (0.102)  0.274 (0.245)  0.646 (0.628)
=======  =============  =============  =============  =============  =============  =============  ===============

No mean moved by more than 0.05 ns: `clk`'s moved -0.040, -0.021 and -0.010
ns and `aclk`'s -0.032, -0.008 and +0.007 ns at the slow, typical and fast
corners. The two means lie 0.014, 0.014 and 0.029 ns apart. The worst clock
pin slew at the typical corner is 126 ps, on a lane clock gate, where release
1.5 had 160.6 ps on u_weight_vref.u_cg_index.

The SRAM clock pins lead the `clk` mean and the mean of the registers that
capture their reads by the amounts below, in ns. The registers that capture
the 512x64 macros' reads are clocked late by design, near the latest
register, and are not for the SoC to balance:

=======================  ==================  ==================  ==================
SRAM clock pin           slow                typical             fast
                         (clk / capture)     (clk / capture)     (clk / capture)
=======================  ==================  ==================  ==================
u_lb_ref.u_hi, A_CLK     0.395 / 0.497       0.255 / 0.325       0.179 / 0.231
u_lb_ref.u_lo, A_CLK     0.439 / 0.552       0.290 / 0.370       0.207 / 0.269
u_lb_tgt.u_hi, A_CLK     0.398 / 0.491       0.260 / 0.320       0.184 / 0.226
u_lb_tgt.u_lo, A_CLK     0.419 / 0.517       0.277 / 0.340       0.197 / 0.239
u_winner, A_CLK          0.437 / 0.491       0.290 / 0.312       0.208 / 0.210
u_winner, B_CLK          0.441 / 0.495       0.293 / 0.314       0.210 / 0.211
=======================  ==================  ==================  ==================

Power at the typical corner, standard cells, in mW, with clocks propagated on
the routed SPEF. The project's power check runs the bench at each grade's
period (run r48) and the sign-off command's engine takes the same runs (run
r49). Release 1.5's own check at 120 MHz (run r43) is in brackets:

==========  =================  =============  =============  =============
Load        Own, 120 MHz       Own, 144 MHz   Engine, 120    Engine, 144
==========  =================  =============  =============  =============
full        19.838 (19.813)    23.808         24.461         29.356
half        11.295 (11.297)    13.553         14.200         17.041
idle        1.611 (1.653)      1.931          2.012          2.414
half/full   56.9%              56.9%          58.1%          58.0%
idle/full   8.1%               8.1%           8.2%           8.2%
==========  =================  =============  =============  =============

At 144 MHz every group draws 1.2 times its 120 MHz figure, within 0.5%. The
SRAMs draw 10.0 mW at full load at 120 MHz and 12.0 mW at 144 MHz. The
sign-off command's workload figure is 50.02 mW at 120 MHz and 60.03 mW at
144 MHz (release 1.5: 50.00 mW).

Changes in release 1.5
----------------------

Release 1.5 is a new layout of release 1.4's function, with a clock tree
built for power, new clock gate enables and operand isolation in the lanes
(specification, sections Power and Clock tree). Its function and its
registers are release 1.4's, and the RTL is proven equal to release 1.4's
register by register (run r41). The outline, the pins, the supply straps and
the port budgets are release 1.0's, as in release 1.4. A top built on the 1.4
views takes the 1.5 GDS, netlist, SPEFs and views in its place, balances its
clock tree again to the figures below, and must be timed again with them.

* REVISION reads 0x15. Its bits come from tie cells, as in release 1.4.
* The mean register clock arrival of both clocks moved earlier by more than
  0.05 ns at the slow and typical corners, and so did the latest `clk`
  arrival at the slow corner. The SoC balances its tree to the mean, and an
  earlier arrival is for it to pad at the clock pin or to balance as it sees
  fit. The moves, in ns:

  =======  ===========  ===========  ===========  ===========
  Corner   `clk` mean   `clk`        `aclk`       `aclk`
                        latest       mean         latest
  =======  ===========  ===========  ===========  ===========
  slow     -0.082       -0.056       -0.075       (-0.036)
  typical  -0.060       (-0.049)     -0.055       (-0.028)
  fast     (-0.036)     (-0.043)     (-0.038)     (-0.025)
  =======  ===========  ===========  ===========  ===========

  Moves of 0.05 ns or less are in brackets. The skew within the block is
  0.233 ns at the slow corner (0.178 ns in 1.4), since routing adds more skew
  to the tree's buf_4 leaves than the tree builder reserves (specification,
  section Clock tree). The full table is under Insertion delay.
* The SRAM clock pins lead the `clk` mean by 0.421 to 0.457 ns at the slow
  corner, against 0.341 to 0.480 ns in 1.4 (see SRAM clocks). They are not
  balanced by the SoC.
* The hold between `clk` and `aclk` at the fast corner is +0.224 ns from
  `clk` to `aclk` and +0.193 ns from `aclk` to `clk` (+0.205 and +0.203 ns
  in 1.4), beyond the 0.18 ns tolerance between the pins (see Clocks).
* The setup slack at the slow corner fell to +1.649 ns on the pixel inputs
  (+1.935 ns in 1.4), to +2.103 ns on the disparity outputs (+2.445 ns), to
  +2.472 ns on the AXI4-Lite inputs (+2.715 ns) and to +7.126 ns on the
  AXI4-Lite outputs (+7.236 ns). It rose to +1.827 ns on `disp_out_ready`
  (+1.709 ns). The setup slack of `pix_in_ready` and the hold slack of every
  interface moved by 0.05 ns or less, and every interface keeps its budget
  (see Port budgets).
* The power check now propagates the clocks on the routed SPEF, and release
  1.4's figures below are those of its layout measured again that way (run
  r38). At the typical corner the standard cells draw, in mW, with release
  1.4's figures in brackets:

  ====================  ===============  ===============  =============  ===============  ===============  =============
  Group                 Own check                                        Sign-off engine
  --------------------  -----------------------------------------------  -----------------------------------------------
  \                     Full             Half             Idle           Full             Half             Idle
  ====================  ===============  ===============  =============  ===============  ===============  =============
  clock tree buffers    6.190 (6.905)    3.905 (4.469)    1.107 (1.427)  6.081 (6.785)    3.831 (4.384)    1.076 (1.389)
  clock gates           0.552 (0.557)    0.355 (0.358)    0.113 (0.109)  0.552 (0.553)    0.355 (0.356)    0.113 (0.109)
  flip-flops            9.801 (10.445)   5.380 (5.897)    0.430 (0.710)  14.528 (15.669)  8.357 (9.300)    0.863 (1.426)
  hold and delay cells  0.024 (0.024)    0.014 (0.013)    0.000 (0.000)  0.024 (0.024)    0.013 (0.013)    0.000 (0.000)
  spare cells           0.000 (0.000)    0.000 (0.000)    0.000 (0.000)  0.000 (0.000)    0.000 (0.000)    0.000 (0.000)
  other logic           3.247 (3.058)    1.644 (1.550)    0.003 (0.003)  3.261 (3.066)    1.652 (1.556)    0.003 (0.003)
  standard cells        19.813 (20.988)  11.297 (12.287)  1.653 (2.250)  24.446 (26.097)  14.208 (15.609)  2.055 (2.927)
  of full load          100%             57.0% (58.5%)    8.3% (10.7%)   100%             58.1% (59.8%)    8.4% (11.2%)
  ====================  ===============  ===============  =============  ===============  ===============  =============

  The engines differ in the flip-flops' internal power as before (run r18).
  The SRAMs draw what they drew in release 1.4, within 0.001 mW (see Power
  at three loads).
* 940 of the clock tree's 997 leaves are sg13g2_buf_4 cells (specification,
  section Clock tree). Beside the 207 clock gates the tree has 261 other buffers, five of them
  ``clock_balance`` buffers at the root of `aclk` and six SRAM taps. The ECO
  stage balances `aclk`'s mean arrival to `clk`'s on the sign-off
  parasitics, and the two means lie 0.012 ns apart or less at every corner.
* More clock gates open only when one of their flops takes a new value, and
  four new gates clock the scheduler's column, pass and row position and the
  frame size in the pixel input. The block has 207 clock gates (203 in 1.4),
  and 96.56% of the flip-flops stand behind them (95.05%).
* In every lane but the first, the products and differences that feed the
  operand registers see their inputs through isolation cells, which hold them
  at zero while the lane's disparity lies beyond the range. The isolation
  cells and the enables' compares add about 0.19 mW of other logic at full
  load (3.247 against 3.058 mW).
* Scan keeps eight chains, seven of 684 flops on `clk` and one of 242 on
  `aclk` (see Test). The shift order in ``cutbank_asw.scan_chains`` changed
  with the new placement, so the top takes the new file.
* Every local constant load lies within 100 um of its tie cell, 91.2 um at
  most and 17.2 um on average (run r44).
* No spare cell is in use. The block keeps 585 spares in 39 groups, some at new places (see
  Spare cells).
* The layout places 35,242 cells (34,292 in 1.4) with 612,311 um2 of cell
  area (602,254 um2), a utilization of 53.51% at the floorplan and 60.54%
  placed (52.96% and 59.98%). Sign-off (run r43) passed 30 checks with
  +1.324 ns of setup at the slow corner, +0.113 ns (functional) and
  +0.120 ns (shift) of hold at the fast corner, a skew of 0.167 ns as sign-off
  measures it and a static IR drop of 0.045%. The workload run draws
  50.00 mW under the sign-off engine (51.81 mW), 17.54 mW of it in the
  SRAMs.

Changes in release 1.4
----------------------

Release 1.4 is a new layout of release 1.3's function, built from one RTL in
which the changes of releases 1.2 and 1.3 are written out. Its function, its
registers and its port budgets are release 1.3's, and REVISION reads 0x14.
The outline, the pins (name, edge, layer, position and shape) and the supply
straps are release 1.0's, and ``make check-release-pins`` holds the abstract
to release 1.0's. A top built on the 1.3 views takes the 1.4 GDS, netlist,
SPEFs and views in its place, balances its clock tree again to the figures
below, and must be timed again with them.

* REVISION reads 0x14. Each of its bits comes from a tie cell of its own, so
  that a later number is set in metal alone (interface document, section
  Revision).
* The mean register clock arrival, which the SoC balances its tree to, and
  the latest arrival moved by more than 0.05 ns at the slow and typical
  corners, and the latest `clk` arrival at the fast corner. The SoC must
  rebalance both clock pins by these amounts, in ns:

  =======  ===========  ===========  ===========  ===========
  Corner   `clk` mean   `clk`        `aclk`       `aclk`
                        latest       mean         latest
  =======  ===========  ===========  ===========  ===========
  slow     +0.128       +0.138       +0.086       +0.076
  typical  +0.076       +0.081       +0.053       (+0.041)
  fast     (+0.042)     +0.057       (+0.025)     (+0.019)
  =======  ===========  ===========  ===========  ===========

  Moves of 0.05 ns or less are in brackets. The skew within the block is
  0.178 ns at the slow corner (0.174 ns in 1.3), and the full table is under
  Insertion delay.
* The SRAM clock pins lead the `clk` mean by 0.34 to 0.48 ns at the slow
  corner, up to 0.20 ns less than in 1.3 (see SRAM clocks). They are not
  balanced by the SoC.
* The five flip-flops that releases 1.2 and 1.3 built on spare cells
  (`status_clear[2]`, `clear_done_taken`, `frame_done_seen`,
  `clear_early_taken`, `clear_missing_taken`) are now scan flops: four joined
  the `clk` chains and `status_clear[2]` the `aclk` chain. Each `clk` chain
  now has 684 flops and the `aclk` chain 242 (see Test), and the shift order
  of every chain is in the hand-off file ``cutbank_asw.scan_chains``.
* The ECO stage repairs the inputs' hold with 0.18 ns beyond its margin, so
  the pixel, disparity ready and AXI4-Lite inputs have +0.30 ns of hold slack
  or more at the fast corner. The setup slack of the pixel inputs fell to
  +1.935 ns, and every interface keeps its budget (see Port budgets).
* The hold between `clk` and `aclk` at the fast corner is +0.205 ns and
  +0.203 ns, beyond the 0.18 ns tolerance between the pins (see Clocks).
* The clock trunk carries a rule of double width and spacing on Metal4 and
  Metal5, and the flip-flops' reset pins take their constant from local tie
  cells in place of buffer trees.
* No spare cell is in use. The 585 spares stand in 39 new places (see Spare
  cells).

Changes in release 1.3
----------------------

Release 1.3 corrects the clear of STATUS bits 2 (`sof_early`) and 3
(`sof_missing`), whose erratum is described under Errata, and adds the
read-only register REVISION at 0x30, which reads 0x13 (interface document,
sections Status, Revision, Requests on one resource and Resets). Bits 2 and 3
are now cleared as bit 4 has been since release 1.2, on the first `clk` edge
after the `aclk` edge that accepts the write and on that edge only, and an
error on that edge or the next one leaves the bit at 1.

Software tells the releases apart by REVISION. Releases 1.0 to 1.2 read 0 at
0x30, as at any unlisted address, and release 1.3 and later read their
release number, major in bits 7 to 4 and minor in bits 3 to 0. Within
releases 1.0 to 1.2, `frame_done` reading 1 after a frame has ended tells
1.2 from the earlier ones.

The change is made in metal only, on release 1.2's layout. Every cell keeps
its master and its place, fill included, no cell was added or removed, and
the 15 spares that release 1.2 wired up are left as they are. 26 more spares
were wired in: two flip-flops, 21 gates and three buffers that lengthen
short paths. The outline, the pins, the supply straps and the port budgets
are release 1.1's, and ``make check-release-pins`` holds the abstract to
release 1.0's. A top built on the 1.2 views takes the 1.3 GDS, netlist,
SPEFs and views in its place, and must be timed again with them.

* The two new flip-flops hang on ungated leaves of the `clk` tree,
  ``clknet_leaf_34_clk`` and ``clknet_leaf_23_clk``, and are on no scan
  chain. The chains and their lengths are release 1.1's.
* REVISION's bits 0, 1 and 4 read the decode of 0x30 beside their released
  read data, so the AXI4-Lite read address inputs need up to 1.22 ns more
  setup time than in release 1.0 at the slow corner (0.99 ns more than in
  release 1.2), within their budget (see Port budgets).
* The other arcs of the views move by up to 93 ps (the setup of
  `s_axi_wdata[22]` and `[23]` at the slow corner), through the load that
  new wires couple onto released nets, the new sinks on two `clk` leaves and
  the new loads on reused nets. Each move is traced to its net in run r29,
  and all stay within release 1.0's port budgets.
* The spares left for the next change are listed under Spare cells.

Errata
------

Releases 1.0 to 1.2 clear STATUS bits 2 (`sof_early`) and 3 (`sof_missing`)
on both `clk` edges for which the registered clear is high, the first edge
after the `aclk` edge that accepts the write and the edge after it. An error
that is flagged on the first of these edges is set and then cleared again on
the second, so a read returns 0 and the error is lost. An error on any
other edge, including the second, is kept. The window is one `clk` cycle
(8.3 ns) after each write of 1 to either bit.

An error is flagged only where a pixel leaves the input queue, so software
on releases 1.0 to 1.2 avoids the loss by writing the clear only while the
pixel source sends nothing and the queue is empty, for example while the SoC
holds the stream between frames. Where the stream cannot be held, software
cannot time its write against it, and an error within that cycle may be
lost. Reading the bits again after a later frame shows a repeated error, not
a single one. Release 1.3 corrects the erratum (see Changes in release 1.3),
and software finds the correction by REVISION reading 0x13 or more.

Changes in release 1.2
----------------------

Release 1.2 adds STATUS bit 4, `frame_done`, a sticky bit that is set on the
`clk` edge on which `busy` falls and cleared by writing 1 to it (interface
document, sections Status, Requests on one resource and Resets). It tells
software that cannot see `busy` low between back-to-back frames that a frame
has ended since its last clear. It does not count frames, because two frames
that end between clears read as one. The bit reads 0 after a core reset until
the next frame ends and keeps its value through `aresetn` alone. STATUS keeps
its address, its reset value 0x0 and bits 0 to 3. Software tells release 1.2
from 1.1 by bit 4 reading 1 after a frame has ended, since release 1.1 reads
it as 0.

The change is made in metal only. Every cell of release 1.1 keeps its master
and its place, fill included, and no cell was added or removed. 15 spare
cells were wired in: three flip-flops, ten gates and two buffers that
lengthen a short path. The outline, the pins, the supply straps and the port
budgets are release 1.1's, and ``make check-release-pins`` holds the abstract
to release 1.0's. A top built on the 1.1 views takes the 1.2 GDS, netlist,
SPEFs and views in its place, and must be timed again with them.

* The three new flip-flops hang on ungated leaves of the trees: two on
  ``clknet_leaf_27_clk`` and one on ``clknet_leaf_5_aclk``. They are on no
  scan chain, so the chains and their lengths are those of release 1.1.
* The read data register of bit 4 reads STATUS bit 4 beside its released
  logic, and the new clear register reads `s_axi_awaddr`, `s_axi_wstrb[0]`
  and `s_axi_wdata[4]`. The Liberty views therefore change beyond table
  noise on the AXI4-Lite read address inputs (setup up to +260 ps at the
  slow corner) and write inputs (hold requirement of `s_axi_wdata[4]` up to
  +199 ps), and by up to 10.8 ps on the disparity, handshake, scan and clock
  arcs behind the two clock leaves that took the new flip-flops; the
  minimum pulse width of `aclk` rises by up to 18.8 ps. Every change stays
  within the port budgets (see Port budgets), and the worst slack of each
  interface moved by 4 ps or less.
* The spares left for the next change are listed under Spare cells.

Changes in release 1.1
----------------------

Release 1.1 is a new layout of the same RTL and constraints. The outline, the
pins (name, edge, layer, position and shape), the supply straps and the port
budgets are those of release 1.0, and ``make check-release-pins`` holds the
abstract to the released one. A top built on the 1.0 abstract takes the 1.1
abstract, views, netlist, SPEFs and GDS in its place.

* The block carries 39 groups of spare cells for metal-only changes (see Spare
  cells).
* The ECO stage pads hold only up to its margin. The block has 232 hold and
  delay cells in place of 701, and sign-off reads +0.104 ns (functional)
  and +0.120 ns (shift) of hold at the fast corner, against +0.127 ns and
  +0.133 ns in release 1.0.
* The clock tree is release 1.0's. The insertion delay at the slow corner is
  1.748 ns for `clk` and 1.731 ns for `aclk` (1.754 and 1.732 ns in 1.0).
* The tolerance between the `clk` and `aclk` pins stays 0.18 ns (see Clocks).
* The hold slack against the port budgets is smaller at the inputs, since
  the hold repair pads less (on the path of `pix_in_data[0]` a smaller delay
  cell stands than in release 1.0). The budgets themselves hold, with
  +0.130 ns or more (see Port budgets; release 1.0 had +0.172 ns or more).
* The timing views change with the layout. ``make compare-release-views``
  gives the largest change of each port group against the 1.0 views at table
  points up to 0.3294 ns of transition. At the fast corner the hold
  requirement of the pixel inputs rises by up to 119 ps and that of the
  AXI4-Lite inputs by up to 55 ps, and the disparity and AXI4-Lite outputs
  change up to 56 ps earlier. At the slow corner the setup requirement of the
  pixel inputs falls by up to 307 ps and that of `disp_out_ready` rises by up
  to 69 ps, and the outputs change up to 154 ps sooner. Each change stays
  within the slack of its interface at release 1.0. The top must be timed
  again with the 1.1 views.
* The power figures are slightly lower (see Power at three loads), and are
  now given by cell group beside the workload run that sign-off times.

Outline and pins
----------------

The outline is 1,670.88 x 1,115.10 um with its origin at the lower left
corner. Signals inside the block use Metal1 to Metal5. The supply pins are
the block's TopMetal1 straps (see Power grid). TopMetal1 carries nothing else,
and TopMetal2 is empty over the whole block for the SoC's wiring and grid.

Signal pins are shapes of 0.2 by 0.72 um at the edge. Positions are the pin
centres along the edge, x for the south edge and y for the west and east
edges, in um, as read from the routed DEF.

====================================  ======  ======  ====================
Pins                                  Edge    Layer   Position (um)
====================================  ======  ======  ====================
pix_in_data[15:0], pix_in_sof         west    Metal3  578.34 to 601.86
pix_in_ready                          west    Metal3  605.22
pix_in_valid                          west    Metal3  607.74
disp_out_eol                          east    Metal3  758.94
disp_out_valid                        east    Metal3  770.70
disp_out_ready                        east    Metal3  772.38
disp_out_sof                          east    Metal3  774.06
disp_out_data[15:0]                   east    Metal3  779.94 to 814.38
clk                                   south   Metal2  812.16
aclk                                  south   Metal2  820.32
rst_n                                 south   Metal2  828.96
aresetn                               south   Metal2  837.12
s_axi_* (except address bits [1:0])   south   Metal2  1,172.64 to 1,261.92
scan_mode                             south   Metal2  1,262.88
scan_out[7:0]                         south   Metal2  1,263.84 to 1,270.56
scan_en                               south   Metal2  1,271.52
s_axi_araddr[1:0], s_axi_awaddr[1:0]  south   Metal2  1,616.16 to 1,619.04
scan_in[3:0]                          south   Metal2  1,620.00 to 1,622.88
scan_in[7:4]                          south   Metal2  1,646.88 to 1,649.76
====================================  ======  ======  ====================

The address bits [1:0] of both AXI4-Lite channels are ignored by the register
file and have no load inside the block, so their pins were placed apart from
the rest of the bus.

The rectifier should sit west of the block and the post-filter east of it, so
that the stream ports meet their budgets with short wires. The clock and reset
pins sit in the channel between the two south macros, and the AXI4-Lite and
scan pins in the south-east part of the south edge.

Clocks
------

=====  ===========  =====================================================
Clock  Period (ns)  Source
=====  ===========  =====================================================
clk    8.333        120 MHz core clock, 50% duty cycle
aclk   16.666       `clk` divided by two outside the block, 50% duty
                    cycle, rising with every other rising edge of `clk`
=====  ===========  =====================================================

The block times the two clocks as one synchronous system with one `clk`
period for a path between them, so both must come from the same tree, and
the rising edge of `aclk` at its pin must coincide with a rising edge of
`clk` at its pin. On the routed layout the worst hold slack of a path between
the clocks at the fast corner is +0.224 ns from `clk` to `aclk` and
+0.193 ns from `aclk` to `clk`, after the 0.05 ns hold uncertainty of the
constraints (``make integration-timing``, run r44). The two pins must stay
within 0.18 ns of each other at the fast corner, as for release 1.0. The ECO
stage holds the paths between the clocks to that tolerance
(CLOCK_PIN_TOLERANCE in the flow's settings), and the measured slack keeps
13 ps beyond it. The worst setup slack between the clocks is +3.539 ns
(`aclk` to `clk`) at the slow corner. Both clocks were timed with 0.25 ns of
setup and 0.05 ns of hold uncertainty, which must cover the jitter at the
pins.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the arrival of the rising edge at the register clock
pins, counted from the clock pin. It is measured on the hand-off netlist,
SPEFs and functional constraints by ``make integration-timing``, in one
timing session per corner with that corner's libraries, with propagated
clocks and the 5% late derate of the constraints (run r44). The SRAM clock
pins are left out, and all figures are in ns. Release 1.4's figures (run r35)
are in brackets.

=======  ===============  ===============  ===============  ===============  ===============
Corner   clk mean         clk latest       aclk mean        aclk latest      skew, both
=======  ===============  ===============  ===============  ===============  ===============
slow     1.706 (1.788)    1.830 (1.886)    1.713 (1.788)    1.771 (1.807)    0.233 (0.178)
typical  1.063 (1.123)    1.124 (1.173)    1.064 (1.119)    1.099 (1.127)    0.140 (0.109)
fast     0.696 (0.732)    0.733 (0.776)    0.708 (0.746)    0.730 (0.755)    0.102 (0.091)
=======  ===============  ===============  ===============  ===============  ===============

The ECO stage balances `aclk`'s mean arrival to `clk`'s on the sign-off
parasitics (specification, section Clock tree). The two means lie 0.007 ns
apart at the slow corner, 0.001 ns at the typical corner and 0.012 ns at the
fast corner.

The port budgets count from the clock edge at a register of the block nearest
the mean arrival, not from the clock pin. The SoC's tree therefore drives the
block's `clk` pin earlier than the rectifier's and post-filter's flops by the
mean insertion delay, and the `aclk` pin earlier than the AXI4-Lite master's
flops by the same amount. The Liberty views carry the delay of each clock pin
as clock tree path timing, which the SoC's tree builder can balance to. The
specification's limits (at most 2.7 ns at the slow corner, skew within 0.6 ns)
apply within the block only.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are clocked early by design, from a tap off the trunk, to
cover part of the macros' input hold. They are not part of the block's skew
and must not be balanced by the SoC. They lead the mean `clk` register arrival
of their corner by the amounts below, in ns, from the same sessions, with
release 1.4's in brackets. The plan was about 0.5 ns at the slow corner.

=======================  =============  =============  =============
SRAM clock pin           slow           typical        fast
=======================  =============  =============  =============
u_lb_ref.u_hi, A_CLK     0.436 (0.410)  0.285 (0.265)  0.199 (0.178)
u_lb_ref.u_lo, A_CLK     0.457 (0.410)  0.299 (0.257)  0.208 (0.168)
u_lb_tgt.u_hi, A_CLK     0.421 (0.480)  0.270 (0.302)  0.186 (0.195)
u_lb_tgt.u_lo, A_CLK     0.438 (0.341)  0.278 (0.228)  0.188 (0.164)
u_winner, A_CLK          0.455 (0.434)  0.296 (0.280)  0.205 (0.188)
u_winner, B_CLK          0.456 (0.434)  0.296 (0.280)  0.205 (0.188)
=======================  =============  =============  =============

Port budgets
------------

The budgets are the external delays of the functional constraints. An input
budget is the time from the reference clock edge to the input pin that the
SoC may use, and an output budget is the time from the output pin to the
capturing flop, setup included, that the SoC needs. A minimum of 0 ns means
that an input must not change before the reference edge, and that an output
of the block does not change before it. The reference is the clock edge at
the block's register nearest the mean arrival (see Insertion delay). Inputs
are modelled as driven by `sg13g2_buf_2` (bus inputs) or `sg13g2_buf_4`
(clocks, resets and scan), and every output as loaded by 0.015 pF.

The Max and Min columns are the budgets. The Setup and Hold columns are the
worst slacks measured on the final layout of release 1.5 with the SPEF of
each corner, setup at the slow corner and hold at the fast corner (``make
integration-timing``, run r44), with release 1.4's figures in brackets (run
r35). All are in ns. The setup slack moved by 0.11 to 0.34 ns on every
interface but `pix_in_ready`, and the hold slack by 0.031 ns or less
(Changes in release 1.5).

================  ================================  ===  =====  ====  ===  ===============  ===============
Interface         Ports                             Dir  Clock  Max   Min  Setup            Hold
================  ================================  ===  =====  ====  ===  ===============  ===============
pixel input       pix_in_valid, pix_in_sof,         in   clk    3.3   0    +1.649 (+1.935)  +0.307 (+0.338)
                  pix_in_data
pixel input       pix_in_ready                      out  clk    3.3   0    +3.942 (+3.903)  +0.215 (+0.217)
disparity output  disp_out_valid, disp_out_sof,     out  clk    3.75  0    +2.103 (+2.445)  +0.222 (+0.215)
                  disp_out_eol, disp_out_data
disparity output  disp_out_ready                    in   clk    3.75  0    +1.827 (+1.709)  +0.350 (+0.354)
AXI4-Lite         s_axi_* inputs                    in   aclk   8.3   0    +2.472 (+2.715)  +0.304 (+0.302)
AXI4-Lite         s_axi_* outputs                   out  aclk   8.3   0    +7.126 (+7.236)  +0.162 (+0.159)
================  ================================  ===  =====  ====  ===  ===============  ===============

`rst_n` and `aresetn` have no port budget. The constraints bound the path
from each pin to the first flop of its synchronizer at 4.0 ns within the block
and check no hold on it. In shift mode every port has a budget of 16 ns (40%
of the 40 ns shift period) against `clk` (chains 0 to 6 and the stream ports)
or `aclk` (chain 7 and the AXI4-Lite ports). There each reset pin also
reaches its domain's handshake outputs through their gates, and these paths
are bounded at 24 ns, the shift period less one budget.

Resets
------

`rst_n` resets the core (the `clk` domain) and `aresetn` the register file
(the `aclk` domain). Both are low active and may be asserted and released at
any time, in any order and from any clock. Each reset must stay low for at
least two cycles of its own clock. A shorter pulse may be missed. Each passes
a two-flop synchronizer without asynchronous clear. With the pin falling
between rising edges k and k + 1 of its clock, the domain's handshake outputs
are low after edge k + 2 and its logic is cleared on edge k + 3, so no
transfer completes on the edge on which the reset acts. With the pin rising
between edges k and k + 1, edge k + 3 is the first on which the domain runs.
The clocks must run while a reset is low.

At power-up, start both clocks, hold both resets low and release them. The
testbench holds each reset for at least 12 cycles of its own clock (24 cycles
of `clk` for `rst_n` at start-up, 12 cycles of `aclk` for `aresetn`), and
shorter pulses were not simulated. The first AXI4-Lite transfer may start two
`aclk` cycles after `aresetn` rises.

===============  ===========================================================
Reset            Effect at the ports
===============  ===========================================================
rst_n alone      `pix_in_ready` and `disp_out_valid` are low during it. The
                 input queue, the frame in process and the output queue are
                 dropped. The registers keep their values and keep
                 answering, status reads 0, and `loaded` is cleared.
aresetn alone    every register returns to its reset value and the AXI4-Lite
                 ready and valid outputs are low during it. A frame in
                 process finishes with the settings it copied, and `loaded`
                 is cleared.
===============  ===========================================================

After either reset no frame starts until software sets `commit` again. The
interface specification, section Resets, gives the full behaviour, and its
section Requests on one resource covers a core reset on the edge of a
settings copy.

Software
--------

The register map and its rules are in the interface specification, section
Registers.

After both resets, software writes the settings it needs (WIDTH to
H_TABLE_HI) and then writes CONTROL with `enable` and `commit` both 1. The
next pixel flagged with `pix_in_sof` starts a frame with those settings. The
core copies them, sets status `loaded` and clears `commit` within three
`clk` cycles.

While `commit` reads 1, a write to a setting changes nothing and is answered
with SLVERR. Software that gets SLVERR on a setting must wait until `commit`
reads 0 and then repeat the write, or cancel the pending commit by writing
CONTROL with `commit` 0. Note that `commit` clears only when a flagged pixel
starts a frame, so a wait for it needs a time-out when no frames arrive. To
change settings between frames, software waits until `commit` reads 0, writes
the settings and sets `commit` again.

After `rst_n` alone the registers still hold their settings, and software
only sets `commit` again. After `aresetn` alone the registers are back at
their reset values, and software writes its settings again before setting
`commit`. Status `loaded` reads 0 until a commit has been taken, and it tells
software that a frame can start without a new commit.

Streams
-------

The post-filter must accept each row of W pixels within 1,800 cycles of the
row's first valid (interface specification, section Disparity stream). Under
that condition a row stays within the 8,000-cycle line time. Slower acceptance
stalls the engine without loss of data, but frames then fall behind the 60
frames a second input. The testbench's workload run accepts one word in four
cycles and gives 7,224 cycles a row (sign-off, run r19).

Power grid
----------

The block's grid ends in vertical TopMetal1 straps, 2.2 um wide, one of each
net every 50 um. Their shapes are the supply pins.

=====  ======  ==============================  ==================
Net    Straps  x of the strap centres (um)     y extent (um)
=====  ======  ==============================  ==================
VDD    33      60.08 + 50 k, k = 0 to 32       11.12 to 1,103.98
VSS    33      35.08 + 50 k, k = 0 to 32       11.12 to 1,103.98
=====  ======  ==============================  ==================

Two VDD straps (x = 1,160.08 and 1,210.08 um) reach up to 1,104.39 um, and the
eleven easternmost VSS straps (x = 1,135.08 um and above) start at 10.71 um.

The SoC must lay TopMetal2 straps over the block as follows.

==================  ==========================================================
Item                Requirement
==================  ==========================================================
nets                VDD and VSS, alternating
direction           horizontal, across the whole width of the block, crossing
                    every TopMetal1 strap
width               10 um
pitch               100 um for each net, VSS straps 50 um from VDD straps
vias                at every crossing with a TopMetal1 strap of the same net,
                    one row of five TopVia2 cuts along the TopMetal2 strap
feed                both ends of every strap, from the SoC's grid
==================  ==========================================================

With these straps the TopMetal1 segment between two crossings and the TopVia2
cuts add at most 0.20 mV (specification, section Power, Supply feed). The
block's static drop is 0.045% of the supply in the sign-off of run r43, so
the block and its feed take about 0.062% of the supply. The top is given 2.5% for everything above the TopVia2 cuts. Of that
share the TopMetal2 straps over the block take about 0.10% (1.2 mV for a
10 um strap fed at both ends and loaded by a 100 um band of the block), and
the whole path then stays within the specification's 3%.

Power at three loads
--------------------

The figures are those of the project's power check on the final layout of
release 1.5 (run r43) at the typical corner (1.20 V, 25 C). Its activity
comes from gate-level runs of the routed netlist with the testbench's
fullload, halfload and idle tests, and its parasitics from the final SPEF,
on which it propagates the clocks. Up to release 1.4 the check timed ideal
clocks, so release 1.4's figures in brackets are those of its layout
measured again with propagated clocks (run r38), not those of run r34.
Full load is one row in every 8,000-cycle line time, half load one row in
alternate line times, and idle has the clocks running and no frames.

=====  ===================  ==========  ===============  ==============  =============
Load   Standard cells (mW)  SRAMs (mW)  Total (mW)       Standard cells  Total, of
                                                         of full load    full load
=====  ===================  ==========  ===============  ==============  =============
full   19.813 (20.988)      10.006      29.819 (30.994)  100%            100%
half   11.297 (12.287)      3.189       14.486 (15.476)  57.0% (58.5%)   48.6% (49.9%)
idle   1.653 (2.250)        0.001       1.654 (2.251)    8.3% (10.7%)    5.5% (7.3%)
=====  ===================  ==========  ===============  ==============  =============

The SRAMs draw the same at each load as in release 1.4. Half load reads
57.0% of full load, above the 54.2% of the mean of full load and idle,
because the halfload run carries rows at 0.555 times the full-load rate, as
both runs end with the same drain after the last input row (run r38).

The standard-cell power divides into groups as follows, in mW. The clock tree
is every buffer that drives a clock net, the hold and delay cells are the
repair's hold buffers and every delay cell, and the spare cells, none of
which is in use, draw leakage only.

====================  ===============  ===============  =============  ===============
Group                 Full             Half             Idle           Workload
====================  ===============  ===============  =============  ===============
clock tree buffers    6.190 (6.905)    3.905 (4.469)    1.107 (1.427)  8.028 (8.842)
clock gates           0.552 (0.557)    0.355 (0.358)    0.113 (0.109)  0.758 (0.769)
flip-flops            9.801 (10.445)   5.380 (5.897)    0.430 (0.710)  13.209 (13.927)
hold and delay cells  0.024 (0.024)    0.014 (0.013)    0.000 (0.000)  0.033 (0.033)
spare cells           0.000 (0.000)    0.000 (0.000)    0.000 (0.000)  0.000 (0.000)
other logic           3.247 (3.058)    1.644 (1.550)    0.003 (0.003)  4.497 (4.238)
standard cells        19.813 (20.988)  11.297 (12.287)  1.653 (2.250)  26.524 (27.808)
SRAMs                 10.006 (10.006)  3.189 (3.189)    0.001 (0.001)  17.503 (17.503)
====================  ===============  ===============  =============  ===============

The clock tree buffers draw 0.715 mW less at full load than in release 1.4,
and 0.320 mW less at idle, where the tree up to the clock gates and the
ungated flops toggles alone. The flip-flops draw 0.644 mW less at full load
and 0.280 mW less at idle. The tree is built for power, with sg13g2_buf_4
leaves (specification, section Clock tree), and more clock gates open only
when one of their flops takes a new value, four of them new (specification,
section Power). In the development builds most of the fall came with the new
enables and gates (run r41). The other logic draws 0.19 mW more at full load,
in the isolation cells and the enables' compares.

The sign-off command's power engine, run on the same layout with the same
three tests (run r44), divides as follows, in mW.

====================  ===============  ======  ======
Group                 Full             Half    Idle
====================  ===============  ======  ======
clock tree buffers    6.081 (6.785)    3.831   1.076
clock gates           0.552 (0.553)    0.355   0.113
flip-flops            14.528 (15.669)  8.357   0.863
hold and delay cells  0.024 (0.024)    0.013   0.000
spare cells           0.000 (0.000)    0.000   0.000
other logic           3.261 (3.066)    1.652   0.003
standard cells        24.446 (26.097)  14.208  2.055
SRAMs                 10.031 (10.030)  3.201   0.001
====================  ===============  ======  ======

Under the engine half load is 58.1% of full load (59.8% in release 1.4) and
idle 8.4% (11.2%).

The workload column is the testbench's workload run, the one that the sign-off
command times, through the same power check. It sends a 16-row frame with the
input saturated, so rows follow back to back (16 rows in 119,898 cycles
against 12 in 119,482 at full load), and its standard-cell power is 1.34 times
the full load's, near the ratio of rows per cycle (1.33), with about the same
energy per row. The sign-off command's own figure for the same run is
50.00 mW (51.81 mW for release 1.4), 17.54 mW of it in the SRAMs. It is
higher because its power engine weights the flip-flops' internal power
differently: a pin's internal-power table without a condition counts there
in full beside the tables of the states, where the project's check uses it
only for the states that no condition covers. That difference gave the
flip-flops 1.46 times the power in run r18 and accounts for the whole gap in
the standard cells. At full load in release 1.5 the engine gives the
flip-flops 1.48 times the project's figure, and every other group lies within
0.11 mW of it. Which reading is right was not settled. For the SoC's budget
the sign-off figure is the upper bound.

Both engines take the SRAMs' clock energy from state tables and weight each
state with the product of the enable pins' duties, as if the pins were
independent. In the design a port's enable is the OR of its read and write,
which are never high together, and with the states taken as exclusive the
SRAM clock pins draw 16.3 mW at full load and 21.7 mW in the workload run,
against the 10.0 and 17.5 mW above (worked by hand from the kit's Liberty,
run r18). The SRAM figures in the tables are therefore low, by up to 39% at
full load.

Metal fill and density
----------------------

The block contains no metal fill, and its layer density was not checked
(the sign-off of run r19 ran with density not checked). The TopMetal1
straps alone cover 8.8% of the block's area against a minimum global density
of 25% (SG13G2 Layout Rules, section 5.22, rule TM1.c), so the block's area
needs TopMetal1 fill.

The SoC fills the block's area on every layer together with its own and
checks density over the merged layout. The fill adds coupling capacitance to
the block's wires that the signed-off parasitics do not contain. It slows the
signal and clock wires somewhat. In the sign-off of run r43 the setup slack
of +1.324 ns at the slow corner leaves room for that, but the hold slack of
+0.113 ns at the fast corner is small and can move either way when fill
loads the clock and data wires differently. The top must
therefore extract the block again with its fill in place and time both modes
at all three corners with those parasitics. The size of the change was not
estimated.

Test
----

Scan has eight chains, each on the flops of one clock, 5,030 flops in all.
The lengths are those of the scan chain report of run r43, the own scan
check shifted all eight intact on its final netlist, and ``make handoff``
writes the shift order of every chain, traced in the final netlist, to
``cutbank_asw.scan_chains``. Position 0 of a chain is the flop next to its
scan input, so the bit shifted in first ends in the last position. Chains 0
and 2 each pass two pairs of inverters, which leave the data unchanged.

=====  =====  ==========  ===========  ======
Chain  Clock  Input       Output       Length
=====  =====  ==========  ===========  ======
0      clk    scan_in[0]  scan_out[0]  684
1      clk    scan_in[1]  scan_out[1]  684
2      clk    scan_in[2]  scan_out[2]  684
3      clk    scan_in[3]  scan_out[3]  684
4      clk    scan_in[4]  scan_out[4]  684
5      clk    scan_in[5]  scan_out[5]  684
6      clk    scan_in[6]  scan_out[6]  684
7      aclk   scan_in[7]  scan_out[7]  242
=====  =====  ==========  ===========  ======

==========  =========  ==========  ==============================================
Operation   scan_en    scan_mode   Clocks
==========  =========  ==========  ==============================================
function    0          0           `clk` and `aclk` as in Clocks
shift       1          1           both from the tester at 25 MHz or below, in
                                   phase
capture     0          1           both from the tester, in phase
==========  =========  ==========  ==============================================

During test `aclk` is not `clk` divided by two, so the SoC must switch the
block's `aclk` pin to the tester clock. `scan_mode` bypasses the reset
synchronizers, so that `rst_n` and `aresetn` drive their domains and the
handshake outputs' gates directly.
`scan_en` opens every clock gate and holds the SRAMs disabled. The longest
chain takes 684 shift cycles, 27.4 us at 25 MHz. Shift is timed as a mode of
its own (hold +0.120 ns at the fast corner in the sign-off of run r43).
Capture is not a timing mode of its own and was not timed separately.

Spare cells
-----------

The block contains 39 groups of spare cells for metal-only changes, 585 cells
and 6,298 um2 in all (specification, section Spare cells). Every group lies in a single row and is 42.72 um wide.
The cells are placed as fixed, and they and their tie nets carry dont_touch,
so that no repair of the flow sizes, buffers or removes them. Every input is
tied low, and every output is left open.

===============  =========  =====  ================================================
Cell             Per group  Total  Function
===============  =========  =====  ================================================
sg13g2_inv_1     2          78     inverter
sg13g2_nand2_1   2          78     NAND2
sg13g2_nor2_1    2          78     NOR2
sg13g2_and2_1    1          39     AND2
sg13g2_or2_1     1          39     OR2
sg13g2_mux2_1    1          39     2:1 multiplexer
sg13g2_buf_1     2          78     buffer
sg13g2_dfrbpq_1  1          39     flip-flop with asynchronous reset, Q only
sg13g2_tielo     3          117    tie-low for the group's 22 inputs, at most
                                   8 loads each
===============  =========  =====  ================================================

=================  ==============================================================
Item               Value
=================  ==============================================================
gate names         spare_<row>_<column>_<function>_<index>, for example
                   spare_2_3_nand2_0
tie cells          spare_<row>_<column>_tie<n>, driving the net
                   spare_<row>_<column>_tie<n>_lo
rows               numbered from the south, row 0 in the 14 rows of the register
                   file's AXI4-Lite front end along the south-east edge, rows 1
                   to 4 in the band between the macro halos
columns            numbered from the west
band grid          9 columns by 4 rows over (10.08, 242.68) to (1,660.80,
                   840.74), pitch 183.41 x 149.52 um
south-east grid    3 columns by 1 row over (1,131.84, 11.34) to (1,660.80,
                   64.26), pitch 176.32 um
group position     the free position nearest the grid point within 100 um, after
                   the clock tree, clear of clock cells and registers (see the
                   origins below)
spare flip-flop    D, CLK and RESET_B tied low, so Q is held at 0 and the flop is
                   on no clock tree and no scan chain
=================  ==============================================================

The groups' lower left corners on the final layout of run r43 are:

===========  ==================  ===========  ==================  ===========  ==================
Group        Origin (um)         Group        Origin (um)         Group        Origin (um)
===========  ==================  ===========  ==================  ===========  ==================
spare_0_0    1,247.52, 34.02     spare_2_1    247.68, 464.94      spare_3_5    959.52, 612.36
spare_0_1    1,374.72, 34.02     spare_2_2    454.56, 464.94      spare_3_6    1,180.80, 612.36
spare_0_2    1,550.88, 34.02     spare_2_3    535.20, 464.94      spare_3_7    1,364.16, 616.14
spare_1_0    80.16, 313.74       spare_2_4    806.40, 464.94      spare_3_8    1,475.04, 616.14
spare_1_1    245.28, 313.74      spare_2_5    1,022.88, 464.94    spare_4_0    179.52, 759.78
spare_1_2    476.16, 313.74      spare_2_6    1,180.80, 464.94    spare_4_1    227.04, 763.56
spare_1_3    630.24, 313.74      spare_2_7    1,315.20, 464.94    spare_4_2    446.88, 763.56
spare_1_4    766.56, 317.52      spare_2_8    1,592.16, 464.94    spare_4_3    537.60, 763.56
spare_1_5    997.44, 313.74      spare_3_0    111.84, 612.36      spare_4_4    822.72, 763.56
spare_1_6    1,092.96, 313.74    spare_3_1    215.04, 616.14      spare_4_5    955.20, 759.78
spare_1_7    1,333.44, 313.74    spare_3_2    446.88, 616.14      spare_4_6    1,200.48, 763.56
spare_1_8    1,568.64, 313.74    spare_3_3    603.84, 616.14      spare_4_7    1,404.48, 763.56
spare_2_0    107.52, 476.28      spare_3_4    793.44, 623.70      spare_4_8    1,533.12, 767.34
===========  ==================  ===========  ==================  ===========  ==================

A metal-only change can use any gate of a group, and its tie cells as a
constant 0 or, through a spare inverter, a constant 1. The layout database
refuses to disconnect a pin of a dont_touch cell, so the change must first
clear dont_touch on the spares that it uses and on their tie nets
(unset_dont_touch). A spare flip-flop that is put into use needs its clock pin
on a leaf of the clock tree. A leaf drives up to eight sinks, the library's
fanout limit, so the flop needs a leaf with room or a spare buffer as a leaf of
its own. Its reset pin goes to the reset of that clock domain, or high through
a spare inverter.

No spare is in use in release 1.5. The 41 spares that releases 1.2 and 1.3
wired up on release 1.1's layout are described in the release history, and
the logic that they built is part of the RTL now. REVISION's value is changed
with its own tie cells and no spare gate: each bit's read logic is moved to
a tie net of the other value (interface document, section Revision), which
run r37 tried on release 1.4's layout for 0x15.

The project's checks treat the spares as follows:

* The gating check leaves out spare flip-flops whose clock pin is driven by a
  tie cell and prints how many it left out (39).
* The clock check leaves out spare flops without a clock and prints their
  count (39). The tree has 5,036 sinks: 4,788 flops on `clk`, 242 on `aclk`
  and six SRAM clock pins.
* Sign-off's structure check passed in run r43 with the open outputs of the
  spares.
* The hand-off constraint check times each mode at the slow and fast corners,
  and every session warns of 39 unclocked register pins. The check accepts
  that warning only where every pin listed is the clock pin of a spare flop.
