Runs
====

Each row is one run of the flow from a committed state. WNS and TNS are setup
slack at the slow corner, hold the worst hold slack at the fast corner, both in
ns. Area is the design area (cells and macros) in square micrometres, or the
standard-cell area where the row says so. Runs r01 and r02 have ideal clocks;
from r03 on the figures are the sign-off command's, with extracted
parasitics. A run that decided something has a record of its own, titled with
the run's name. `signoff.csv` holds the figures of the head (rows cutbank_asw and
cutbank_asw_144, run r58), of release 1.2 (rows cutbank_asw-eco, run r24), of
release 1.3 (rows cutbank_asw-eco13, run r28), of the REVISION 0x15 trial on
release 1.4 (rows cutbank_asw-rev15, run r37), of the REVISION 0x16 trial on
release 1.5 (rows cutbank_asw-rev16, run r45) and of the REVISION 0x18 trial on
release 1.7 (rows cutbank_asw-rev18 and cutbank_asw-rev18_144, run r54) as the
sign-off command wrote them with its --record option. The rows of releases 1.1
(run r19), 1.4 (run r34), 1.5 (run r43), 1.6 (run r48) and 1.7 (run r52) stand
at their release commits.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - 74f5cfd
     - detailed placement
     - +0.966
     - 0
     - -0.165
     - 0
     - not run
     - 1,044,026
   * - r02
     - 74f5cfd
     - synthesis, LANES = 3
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,058,446
   * - r03
     - 74f5cfd and flow under test
     - full sign-off
     - +1.446
     - 0
     - +0.021
     - 0
     - 0
     - cells 587,360
   * - r04
     - flow under test
     - ECO input (slack, electrical)
     - +1.405
     - 0
     - +0.031
     - 0
     - not run
     - not recorded
   * - r05
     - flow under test
     - clock tree (stopped)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - r06
     - cbae67c and flow under test
     - full sign-off
     - +1.405
     - 0
     - +0.031
     - 0
     - 0
     - not recorded
   * - r07
     - 6783ab7 RTL, flow of 04ec79a
     - full sign-off, SIGNOFF PASS
     - +1.311
     - 0
     - +0.052
     - 0
     - 0
     - cells 591,342
   * - r08
     - 6783ab7, routed layout of r07
     - own power check
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - r09
     - 2f4d1ed, clean checkout
     - make signoff, SIGNOFF PASS
     - +1.311
     - 0
     - +0.052
     - 0
     - 0
     - cells 591,342
   * - r10
     - 9ed4b7c, fixed outline and port diodes
     - layout and timing groups
     - +1.319
     - 0
     - +0.066
     - 0
     - 0 (router)
     - cells 591,880
   * - r11
     - 034e45e and ff53738, flow under test
     - slack and electrical
     - +1.311
     - 0
     - +0.134
     - 0
     - 0 (router)
     - 1,074,904
   * - r12
     - 0cb1fcb and the flow of r11, placement blockages
     - slack and electrical
     - +1.314
     - 0
     - +0.130
     - 0
     - 0 (router)
     - cells 594,290
   * - r13
     - e182b02, hand-off views
     - view comparison, hand-off SDC check
     - +1.331
     - 0
     - +0.133
     - not run
     - not run
     - not recorded
   * - r14
     - 83c234c, clean checkout
     - make signoff, SIGNOFF PASS, recorded
     - +1.324
     - 0
     - +0.127
     - 0
     - 0
     - cells 594,332
   * - r15
     - 4c915d7, layout of r14
     - make handoff and its checks
     - +1.331
     - 0
     - +0.133
     - not run
     - not run
     - not recorded
   * - r16
     - 4c915d7, layout of r14
     - signoff --release, SIGNOFF PASS
     - +1.324
     - 0
     - +0.127
     - 0
     - 0 (extra rules left out)
     - cells 594,332
   * - r17
     - layout of r14, ECO under test
     - slack and electrical
     - +1.323
     - 0
     - +0.107
     - 0
     - 0 (router)
     - not recorded
   * - r18
     - layout of r14
     - own power check by cell group, workload run
     - not run
     - not run
     - not run
     - not run
     - not run
     - cells 594,197
   * - r19, first pass
     - 738a08f, clean checkout, spares before the clock tree
     - make signoff, SIGNOFF PASS, own power check over its bar
     - +1.354
     - 0
     - +0.120
     - 0
     - 0
     - cells 597,950
   * - r19
     - 73b31b2, clean checkout
     - make signoff, SIGNOFF PASS, recorded
     - +1.328
     - 0
     - +0.104
     - 0
     - 0
     - cells 597,415
   * - r20
     - 396bc34, layout of r19
     - make handoff and its checks
     - +1.334
     - 0
     - +0.108
     - not run
     - not run
     - not recorded
   * - r21
     - 396bc34, layout of r19
     - signoff --release, SIGNOFF PASS
     - +1.328
     - 0
     - +0.104
     - 0
     - 0 (extra rules left out)
     - cells 597,415
   * - r22
     - ab69479 to 135d3d1, build of r19
     - metal-only ECO stage of release 1.2, timing of the patched paths
     - +1.328
     - 0
     - +0.104
     - 0
     - not run
     - cells 597,415
   * - r23
     - 93e1dec, clean checkout
     - make signoff (release 1.1), SIGNOFF PASS, recorded
     - +1.328
     - 0
     - +0.104
     - 0
     - 0
     - cells 597,415
   * - r24
     - 93e1dec, clone of r23
     - make eco-signoff (release 1.2), SIGNOFF PASS, recorded
     - +1.328
     - 0
     - +0.104
     - 0
     - 0
     - cells 597,415
   * - r25
     - 1412600, layout of r24
     - make eco-check-handoff, one listed miss
     - +1.334
     - 0
     - +0.108
     - not run
     - not run
     - not recorded
   * - r26
     - e71c8f9, layout of r24
     - signoff --release on release 1.2, SIGNOFF PASS
     - +1.328
     - 0
     - +0.104
     - 0
     - 0 (extra rules left out)
     - cells 597,415
   * - r27
     - 69f92e6 to 5622c4c, build of the working tree
     - metal-only ECO stage of release 1.3, sign-off checks but the bench's
     - +1.328
     - 0
     - +0.104
     - 0
     - 0
     - cells 597,415
   * - r28
     - 73c4628, clean checkout
     - releases 1.1, 1.2 and 1.3 built, make eco13-signoff (release 1.3),
       SIGNOFF PASS, recorded
     - +1.328
     - 0
     - +0.104
     - 0
     - 0
     - cells 597,415
   * - r29
     - 73c4628 to 58efa66, layout of r28
     - make check-rebuilt-releases eco13-check-handoff eco13-trace-views,
       all passed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not recorded
   * - r30
     - 73c4628 (58efa66 from mid-run), layout of r28
     - signoff --release on release 1.3, SIGNOFF PASS
     - +1.328
     - 0
     - +0.104
     - 0
     - 0 (extra rules left out)
     - cells 597,415
   * - r31
     - f42e892, development build
     - respin of the folded RTL to GDS; signoff --only slack,electrical,clocks, PARTIAL (3 of 3 passed)
     - +1.277
     - 0
     - +0.120
     - 0
     - not run
     - 1,079,118 um2 placed, 60% (flow report)
   * - r32
     - a61285c to 4a2832e
     - folded bench: lock, design, bench, coverage, mutants passed; bench-bad, bench-bad-revision, fold-equiv, fold-equiv-bad passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r33
     - 5fd155f clean checkout; ebff31c development build
     - first clean respin: SIGNOFF PASS, but 206 pins moved and idle at 11.4%; release 1.0's pins and the inputs' hold margin judged
     - +1.277
     - 0
     - +0.120
     - 0
     - 0
     - cells 599,813
   * - r34
     - 9e20c70, clean checkout
     - make signoff SIGNOFF_ARGS=--record, SIGNOFF PASS, 30 checks, every own check passed; tie and trunk reports passed
     - +1.292
     - 0
     - +0.117
     - 0
     - 0
     - cells 602,254
   * - r35
     - 9e20c70 (tie-report-bad at ff647d9), layout of r34
     - make check-handoff integration-timing tie-report trunk-report scan-order-bad and bad cases, all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r36
     - ff647d9, layout of r34
     - signoff --release on release 1.4, SIGNOFF PASS, 31 checks
     - +1.292
     - 0
     - +0.117
     - 0
     - 0 (extra rules left out)
     - cells 602,254
   * - r37
     - 745896c, layout of r34
     - metal-only trial of REVISION 0x15 (tie stage), full sign-off of its own configuration, SIGNOFF PASS, 30 checks, frozen 0 cells changed
     - +1.292
     - 0
     - +0.117
     - 0
     - 0
     - cells 602,254
   * - r38
     - 7128a8b, layout of r34
     - release 1.4 measured again: power check with propagated clocks, sign-off power engine at three loads, gate activity and its bad case, all passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r39
     - bb5c52c, layouts of r34 and of release 1.3
     - clock tree report at three loads on releases 1.4 and 1.3 and its bad case, all passed; clock tree stage of r34 run again with and without the tie stage
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r40
     - e9a524e and trials before it, release 1.4's RTL
     - five clock trees routed and judged by the power check at three loads; E2 kept
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r41
     - c4ce510 and development builds before it
     - enables, isolation and the checker judged in development builds; proof against release 1.4, checker and bad copies passed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r42
     - a74bdf5
     - make signoff from a clean checkout, SIGNOFF PASS, 30 checks; clock table failed (means 0.055 ns apart), skew 0.347 ns over its bar
     - +1.210
     - 0
     - +0.117
     - 0
     - 0
     - cells 611,807
   * - r43
     - 5e5b64e
     - make signoff from a clean checkout, SIGNOFF PASS, 30 checks, every own check passed, rows recorded
     - +1.324
     - 0
     - +0.113
     - 0
     - 0
     - cells 612,311
   * - r44
     - 5e5b64e (pulled to 51242d4), layout of r43
     - hand-off checks, clock table, power engine, clock tree report, gate probe, tie and trunk reports, all passed; release run SIGNOFF PASS, 31 checks
     - +1.324
     - 0
     - +0.113
     - 0
     - 0
     - cells 612,311
   * - r45
     - e00c500, layout of r43
     - metal-only trial of REVISION 0x16 (tie stage), full sign-off of its own configuration, SIGNOFF PASS, 30 checks, frozen 0 changes
     - +1.324
     - 0
     - +0.113
     - 0
     - 0
     - cells 612,311
   * - r46
     - b6a06da, layout of r43
     - release 1.5's layout timed at 144 MHz by path class: 128 SRAM reads and two AXI4-Lite inputs miss
     - -0.263
     - -5.749
     - +0.113
     - n/a
     - n/a
     - cells 612,311
   * - r47
     - development builds between b6a06da and 95f84bf
     - ten layouts for the SRAM lead at 144 MHz, judged at the ECO stage's input; none meets setup within the span
     - -0.018 at best
     - n/a
     - n/a
     - 0
     - n/a
     - n/a
   * - r48
     - 1003587 (first build 95f84bf)
     - make gds, handoff, both grades' full sign-off with --record: 120 MHz SIGNOFF PASS, 30 checks; 144 MHz SIGNOFF OPEN on setup; every own check passed
     - +1.369 (120), -0.020 (144)
     - 0 (120), -0.630 (144)
     - +0.119
     - 0
     - 0
     - cells 613,331
   * - r49
     - 1003587, layout of r48
     - hand-off checks (func_144 setup and one view arc fail), clock table, paths by class, power in both engines, ties, trunk, pictures
     - -0.020 (144)
     - -0.629 (144)
     - +0.119
     - 0
     - 0
     - cells 613,331
   * - r50
     - 1003587, layout of r48
     - REVISION 0x17 trial on the routed layout: 120 MHz SIGNOFF PASS, 30 checks, 144 MHz fails setup alone as the base; release runs: 120 MHz SIGNOFF PASS, 31 checks, 144 MHz fails setup
     - +1.369 (120), -0.020 (144)
     - 0 (120), -0.630 (144)
     - +0.119
     - 0
     - 0
     - cells 613,331
   * - r51
     - f1b8cbd (levers), 02c37c7 (RTL), release 1.6's build (base)
     - three levers on the SRAM read path, each its own layout, judged at the ECO stage's input at 144 MHz: capture branches (b2) +0.100, span +0.004 gain, slew +0.003 gain
     - +0.100 at best (144)
     - 0
     - +0.047
     - 0
     - n/a
     - n/a
   * - r52
     - 1b904da (layout c; layouts a to f on f1b8cbd, 21e2285, bc68088)
     - six layouts with the capture branches; layout c to GDS and both grades' full sign-off with --record: SIGNOFF PASS at 120 and 144 MHz, 30 checks each; own checks passed; span 0.603 and 167 delay cells miss the own bars
     - +1.473 (120), +0.084 (144)
     - 0
     - +0.120
     - 0
     - 0
     - cells 613,735
   * - r53
     - 1b904da, layout of r52
     - hand-off checks passed, clock table (span 0.612 at slow on the hand-off files, over 0.6), port slacks of both grades, power in both engines, ties, trunk, pictures
     - +0.079 port (144)
     - 0
     - +0.159 port
     - 0
     - 0
     - cells 613,735
   * - r54
     - 1b904da, layout of r52
     - REVISION 0x18 trial on the routed layout, both grades' full sign-off: SIGNOFF PASS at 120 and 144 MHz, 30 checks each; release runs: SIGNOFF PASS at both grades, 31 checks each
     - +1.473 (120), +0.084 (144)
     - 0
     - +0.120
     - 0
     - 0
     - cells 613,735
   * - r55
     - 62399bd, d961751, 0c4ad7b; release 1.7 rebuilt from 31c8a05
     - layouts of the reset-gated RTL: a misses 144 MHz at the flow's final report (-0.021, capture branch late); b with the branch drivers upsized meets it; sign-off slack fails shift mode's reset-to-output paths until the shift constraints bound them (b')
     - +0.080 (144, b')
     - 0
     - +0.121
     - 0
     - 0
     - not recorded
   * - r56
     - 56863ba (layout b'), then 343add2
     - layout b': both grades SIGNOFF PASS, own clock check fails on register skew 0.280; ECO early-branch step; the head's layout: both grades' full sign-off with --record, own checks, hand-off checks (views against flat fail on AXI4-Lite inputs), integration timing (span 0.640 over 0.6), power, clean-clone rebuild
     - +1.469 (120), +0.080 (144)
     - 0
     - +0.119
     - 0
     - 0
     - cells 614,374
   * - r57
     - d94c5bd, 84b5d4c on the layout of r56
     - views against flat timing: the AXI4-Lite inputs' views 48.2 ps off traced to reconvergent gate inputs timed as switching together by the view writer alone; with inputs timed one by one, every arc within 0.1 ps on the s_axi groups
     - -
     - -
     - -
     - -
     - -
     - not recorded
   * - r58
     - 652f2e9, views 4fcbdad
     - span trim in two passes after the ECO: span 0.640 to 0.587 ns at the slow corner; both grades' full sign-off with --record (SIGNOFF PASS, 30 checks each), own checks, hand-off checks, integration timing, revision reach, pictures, rebuild in a second folder byte for byte
     - +1.460 (120), +0.071 (144)
     - 0
     - +0.118
     - 0
     - 0
     - cells 614,851
