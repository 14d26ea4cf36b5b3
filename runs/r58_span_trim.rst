r58: span trim after the ECO, sign-off at both grades and hand-off
==================================================================

On the layout of run r56 (commit 343add2) ``make integration-timing`` failed
at both grades on the span over every register and SRAM clock pin::

    FAIL clock span 0.640 ns from u_winner.u_ram.u_ram/B_CLK to u_lb_ref.capture_b[0]$_DFF_P_/CLK, over 0.60 ns

Cause
-----

A session of the router on the final database and the slow extraction, with
the 144 MHz grade's hand-off constraints, read the span and each SRAM's read
slack exactly as the integration check did (0.6396 ns, earliest 1.1969 ns at
the winner buffer's B_CLK, latest 1.8365 ns at u_lb_ref.capture_b[0]). The
SRAM clock pins were at 1.197 to 1.242 ns, the capture registers of the
512x64 macros at 1.815 to 1.837 ns and the latest ordinary registers at
1.792 ns. Read slacks at 144 MHz: u_lb_ref.u_hi and u_lb_tgt.u_hi 0.088 ns,
the u_lo macros 0.263 and 0.272 ns, the winner buffer 0.095 ns.

The ECO stage had read the same layout before its own changes were routed:
span 0.624 ns, capture registers at 1.778 ns, the winner buffer's pins at
1.153 and 1.155 ns. Its lead step took two tap resizes (to 0.621 ns) and
found no more. On the final parasitics every single resize that it could make
widened the span: a smaller tap or capture delay buffer loads its parent net
less and comes earlier, so that the taps' arrivals peak at sg13g2_buf_4 and
the capture chains at their present sizes. A buffer put in ahead of the
winner buffer's A_CLK delays it by 0.07 to 0.10 ns and took its read slack to
0.04 ns or below, unless its read registers (u_winner.stored) come later
first. The span therefore needed changes that the ECO did not make, and a
measurement that it did not have.

Span trim
---------

Commit 652f2e9 adds a stage after the ECO (``flow/span_trim.tcl``), run in two
passes, each on the extraction of the routed stage before it made as the
final stage makes it (``flow/eco_extract.tcl``, ``flow/extract.tcl``). A pass
changes the clock paths of the SRAM clock pins and of their capture
registers one change a round, resizing taps, capture delay buffers and tree
buffers below the capture gates, or putting a buffer in ahead of one of them
or of an SRAM clock pin, by a cost of span less a credit for read slack over
a 0.065 ns floor, then repairs hold in both modes and routes the changed
nets. Three things found on the way:

* A resized cell's nets fall back to estimates in the session. The first
  build read no extraction again during the search and ended at 0.618 ns on
  the final layout against its own 0.5945 ns; the extraction is now read
  again before each round and each check.
* A buffer put in has no extracted wires until it is routed: the first pass
  put one ahead of the winner's read registers' tree, whose registers came
  0.07 ns later on the final layout than estimated. The second pass, on the
  first one's extraction, corrects it.
* The replay of the changes under the incremental global route gives the
  same span as the search (0.5793 and 0.5789 ns).

The passes of the build at commit 652f2e9::

    span trim: span 0.6396 ns, read slacks u_lb_ref.u_hi.u_ram 0.088, u_lb_ref.u_lo.u_ram 0.263, u_lb_tgt.u_hi.u_ram 0.088, u_lb_tgt.u_lo.u_ram 0.272, u_winner.u_ram.u_ram 0.095 ns
    span trim: resize clkbuf_0__00334_ sg13g2_buf_16, span 0.6327 ns
    span trim: resize clkbuf_0__00332_ sg13g2_buf_16, span 0.6259 ns
    span trim: insert clkbuf_0__00202_/A sg13g2_buf_4, span 0.6259 ns
    span trim: resize clkbuf_0__00333_ sg13g2_buf_16, span 0.6229 ns
    span trim: insert u_winner.u_ram.u_ram/B_CLK sg13g2_buf_1, span 0.6210 ns
    span trim: insert sram_clock_tap5612/A sg13g2_buf_1, span 0.5960 ns
    span trim: resize sram_clock_tap5599 sg13g2_buf_4, span 0.5856 ns
    span trim: resize clkbuf_capture_late5606 sg13g2_buf_8, span 0.5824 ns
    span trim: resize sram_clock_tap5612 sg13g2_buf_2, span 0.5824 ns
    span trim: resize clkbuf_capture_late5604 sg13g2_buf_4, span 0.5822 ns
    span trim: resize clkbuf_leaf_1__00202_ sg13g2_buf_2, span 0.5793 ns
    (second pass, on the first one's extraction)
    span trim: span 0.6098 ns, read slacks ... 0.096 0.253 0.087 0.257 0.118 ns
    span trim: resize clkbuf_span_trim10605 sg13g2_buf_2, span 0.5898 ns
    span trim: resize clkbuf_capture_late5607 sg13g2_buf_2, span 0.5874 ns
    span trim: resize clkbuf_capture_late5604 sg13g2_buf_16, span 0.5857 ns
    span trim: resize clkbuf_leaf_2__00202_ sg13g2_buf_2, span 0.5830 ns
    span trim: resize clkbuf_capture_late5609 sg13g2_buf_1, span 0.5817 ns
    span trim: resize clkbuf_leaf_3__00202_ sg13g2_buf_1, span 0.5801 ns
    span trim: resize sram_clock_tap5600 sg13g2_buf_4, span 0.5789 ns

Three changes of the first pass (buffers ahead of sram_clock_tap5613) were
refused when the span on every pin differed from the span on the pins read.
The second pass closes with a worst setup slack of 0.042 ns in its own timing,
where a resized cell's nets are estimates; sign-off read +0.071 ns.

Commands, on commit 652f2e9 and the views commit 4fcbdad::

    make THREADS=7 gds                   (main checkout, and again in a worktree)
    make THREADS=7 CHECK_THREADS=4 handoff
    make release-views
    signoff run signoff/cutbank_asw.toml -j 6 --out build/signoff/full --record
    signoff run signoff/cutbank_asw_144.toml -j 6 --out build/signoff/full_144 --record
    make -k THREADS=3 CHECK_THREADS=3 [6_final files] $(FINAL_CHECKS)
    make -k THREADS=2 CHECK_THREADS=2 check-handoff integration-timing
    make -o build/flow/6_final.odb revision-reach revision-bad
    make picture picture-units picture-clock-tree
    make ENGINE_THREADS=6 power-engine, then power-engine-144

The build in the main checkout started from an empty stage record (the new
settings change every stage's inputs) and gave the same final DEF, netlist
and views, byte for byte, as the build in the worktree at ``THREADS=7``. The
144 MHz run ran in that worktree, at the same commit and with the locked
limits beside it, and its rows were merged into ``runs/signoff.csv``. The
first start of both runs failed the rebuilt check at once, since the views
under version control were still run r56's; they were stopped, the views
were committed (4fcbdad), and both ran again in full.

Sign-off
--------

Both configurations gave SIGNOFF PASS, 30 checks each::

    SIGNOFF PASS cutbank_asw: 30 passed; not applicable: frozen, levels, faults, record
    SIGNOFF PASS cutbank_asw_144: 30 passed; not applicable: frozen, levels, faults, record

======================================  ================  ================  ================
Figure                                  Release 1.7       Run r56           Run r58
                                        (run r52)
======================================  ================  ================  ================
setup, 120 MHz                          +1.473 ns         +1.469 ns         +1.460 ns
setup, 144 MHz                          +0.084 ns         +0.080 ns         +0.071 ns
hold                                    +0.120 ns         +0.119 ns         +0.118 ns
IR drop, 120 / 144 MHz                  -                 0.046 / 0.056%    0.047 / 0.056%
cell area                               613,735 um2       614,374 um2       614,851 um2
delay cells                             167               127               128
register skew, slow, own check          0.232 ns          0.249 ns          0.236 ns
span, slow, hand-off files              0.612 ns          0.640 ns          0.587 ns
workload power, sign-off                49.72 / 59.67 mW  49.87 / 59.85 mW  49.93 / 59.92 mW
coverage, lines / branches              99.7% / 98.6%     99.7% / 98.9%     99.7% / 98.9%
mutants, all / control                  28/30, 17/20      28/30, 17/20      28/30, 17/20
======================================  ================  ================  ================

The worst setup path at 144 MHz is still a 512x64 read; the trim took
0.009 ns of it.

Own checks and hand-off
-----------------------

=====================================  ==================================================
Own check                              Result
=====================================  ==================================================
scan shift                             8 of 8 chains intact
four-state                             no control output unknown after reset
utilization                            53.42% at the floorplan, 60.68% placed
gating                                 96.56% of flops behind clock gates
clock                                  insertion 1.824 / 1.721 ns, register skew 0.236 ns
power, 120 MHz                         full 19.749, half 11.210 (56.8%), idle 1.542 mW
                                       (7.8%; bars 20.209 and 1.653 mW)
power, 144 MHz                         full 23.701, half 13.452, idle 1.849 mW
operand isolation                      passed, with both bad cases refused
=====================================  ==================================================

The sign-off command's power engine on the same bench runs (``make
power-engine`` and ``power-engine-144``, each alone on the machine after the
sign-off runs, 12 minutes each) gave, in mW at the typical corner:

==========  ============  ============
Load        120 MHz       144 MHz
==========  ============  ============
full        24.375        29.253
half        14.118        16.943
idle        1.948         2.336
half/full   57.9%         57.9%
idle/full   8.0%          8.0%
==========  ============  ============

Both grades pass the shares. On run r56's layout the same targets had
stopped in the engine's activity build on a busy machine.

``make check-handoff`` passed with every bad case, the views against flat
timing at both corners on 524 arcs included (run r57). ``make
integration-timing`` passed at both grades and three corners: span 0.587,
0.380 and 0.270 ns at the slow, typical and fast corners, from
u_lb_ref.u_hi's A_CLK at 1.237 ns to u_lb_ref.capture_a[39] at 1.824 ns at
the slow corner; hold between the clocks at the fast corner +0.235 ns
(`clk` to `aclk`) and +0.202 ns (`aclk` to `clk`), beyond the 0.18 ns
tolerance; every port slack positive, the least the pixel inputs' +0.178 ns
at 144 MHz. ``make revision-reach`` and ``revision-bad`` passed (255 changes
of 0x17 tried, farthest move 75.9 um).

The clock tree picture marks sram_clock_tap5613 as driving no SRAM clock pin,
since a span trim buffer now stands between it and the winner buffer's B_CLK;
the picture draws that buffer as a leaf.
