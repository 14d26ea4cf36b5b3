r52: release 1.7, layouts and sign-off at both grades
=====================================================

Six layouts combined lever b of run r51 (capture branches) with lever c's
slew-sized taps and the capture registers' fine sizing, each built from a
clean build folder with the flow of the commit named below and judged on its
final layout, at 144 MHz, by a sign-off slack run and ``make lever-figures``
on that run's netlist and parasitics::

    make THREADS=7 gds [settings]
    signoff run signoff/cutbank_asw_144.toml -j 7 --only slack,electrical -D flow=build/flow \
      -D layout=build/flow/6_final --out build/signoff/final_quick
    make lever-figures LEVER_INPUT=build/signoff/final_quick [settings]

Layouts e and f reused layout c's build folder up to the routed layout, since
they change the ECO stage alone (the stage sums are content sums). The delay
cells were counted by endpoint on the final database with a throw-away
OpenROAD script (delay cell, the register or port that drives its chain, the
unit that it feeds).

Layouts
-------

Setup at the slow corner and hold at the fast corner at 144 MHz; span, skew
and clock means at the slow corner, over every register and SRAM clock pin
(span) or every register (skew):

======  =========================================  =======  ======  ======  ======  ========  =====
Layout  Flow                                       Setup    Hold    Span    Skew    Means     Delay
                                                   (ns)     (ns)    (ns)    (ns)    apart     cells
======  =========================================  =======  ======  ======  ======  ========  =====
a       f1b8cbd, lead 0.545 ns                     +0.068   +0.117  0.622   0.228   0.006     173
b       f1b8cbd, ``SRAM_CLOCK_LEAD=0.53``          +0.062   +0.121  0.609   0.204   0.007     182
c       21e2285 (= 1b904da), lead 0.545 ns         +0.084   +0.120  0.603   0.210   0.023     167
d       21e2285, ``SRAM_CLOCK_LEAD=0.515``         +0.057   +0.119  0.606   0.213   0.020     173
e       c's routed layout, ECO scoring the span's  +0.069   +0.117  0.604   0.211   0.023     170
        excess (bc68088 without its second pass)
f       c's routed layout, bc68088                 +0.071   +0.117  0.606   0.212   0.023     169
======  =========================================  =======  ======  ======  ======  ========  =====

Every layout met setup at 144 MHz. After layout a and b the worst read was the
two-port winner buffer's (u_winner.u_ram into u_winner.stored, +0.062 ns in
b), with the 512x64 macros' reads at +0.07 to +0.08 ns. None met the 0.6 ns
span, and none met release 1.6's 132 delay cells.

* a and b: the ECO stage's late-branch step judged a change by the span, and
  stopped after one change in b ("late branch of u_disp_out.sof_2 at 1.798
  ns: no larger buffer on its clock path narrows the span alone"), since
  several ordinary registers ended within a few ps of each other. In b,
  `aclk` came 0.006 ns before `clk` at the slow corner and 0.008 ns after it
  at the fast corner (release 1.6: 0.029 ns after), and the hold repair of
  the configuration crossings from u_regs into u_pix_in (reg_htable into
  cfg_htable, launched at 0.63 ns and captured at 0.73 ns at the fast corner)
  took 55 of the 129 delay cells that the ECO added.
* c: the step judges a change by the latest register's own arrival and stops
  when the capture registers are the latest, and `aclk`'s mean is aimed
  0.02 ns after `clk`'s. The crossings took 37 delay cells, and the capture
  registers became the latest sinks (u_lb_tgt.capture_b[29] at 1.817 ns).
* d: a smaller lead gave a wider span and less slack than c, within the
  layouts' spread; the lead set at the tree stage is not what sets the span.
* e and f: the ECO's lead trim stalled in c at 0.595 ns in its own estimate,
  because the capture registers of the four macros end within a few ps of
  each other and no single resize narrowed the span. Scoring the sum of every
  register's excess over the bound reached 0.593 ns; the ordinary registers
  (u_winner.addr_a[7] at 1.806 ns) then set the span, and a second
  late-branch pass found no buffer to bring that register earlier. At
  sign-off, e and f read 0.604 and 0.606 ns, and c stays the best.

The ECO stage's estimate, on the parasitics before its own changes are
routed, read the span 0.008 to 0.011 ns narrower than sign-off in b, c, e
and f. Layout c is release 1.7's layout, built by the flow of commit 1b904da,
which takes layout c's ECO stage back after the trial of e and f.

The ECO stage on layout c::

    clock balance: aclk mean -0.033 ns from its aim, 7 chain buffers
    clock balance: clock_balance5458 resized to sg13g2_buf_4, aclk mean 0.001 ns from its aim
    late branch clkbuf_6_6__f_clk: sg13g2_buf_2 to sg13g2_buf_4 for u_disp_out.sof_2$_DFF_P_/CLK at 1.832 to 1.805 ns, span 0.618 to 0.616 ns
    late branch clkbuf_leaf_14_clk: sg13g2_buf_2 to sg13g2_buf_4 for u_winner.addr_a[7]$_DFF_P_/CLK at 1.830 to 1.803 ns, span 0.616 to 0.603 ns
    late branches: the capture registers at 1.817 ns are the latest, the others end at 1.805 ns
    sram lead: read slack 0.084 ns, span 0.603 ns, 16 taps and delay buffers
    sram lead: clkbuf_capture_late5472 resized to sg13g2_buf_1, read slack 0.084 ns, span 0.597 ns
    sram lead: sram_clock_tap5464 resized to sg13g2_buf_1, read slack 0.084 ns, span 0.597 ns
    sram lead: clkbuf_capture_late5475 resized to sg13g2_buf_8, read slack 0.084 ns, span 0.596 ns
    sram lead: sram_clock_tap5465 resized to sg13g2_buf_2, read slack 0.084 ns, span 0.595 ns
    [INFO RSZ-0046] Found 478 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 295 hold buffers.

The tree stage on layout c put each line-buffer pair's branch buffer on
clknet_3_1__f_clk::

    branch sram_branch5463 (sg13g2_buf_8) for u_lb_ref.u_hi.u_ram from clknet_3_1__f_clk (slew 0.074 ns): gates u_lb_ref.u_cg_capture_a.u_cg u_lb_ref.u_cg_capture_b.u_cg, macros u_lb_ref.u_hi.u_ram u_lb_ref.u_lo.u_ram, clock pin 1.181 ns against 1.216 ns
    branch sram_branch5466 (sg13g2_buf_8) for u_lb_tgt.u_hi.u_ram from clknet_3_1__f_clk (slew 0.093 ns): gates u_lb_tgt.u_cg_capture_a.u_cg u_lb_tgt.u_cg_capture_b.u_cg, macros u_lb_tgt.u_hi.u_ram u_lb_tgt.u_lo.u_ram, clock pin 1.209 ns against 1.216 ns

Delay cells
-----------

Layout c has 167 delay cells, 51 at the ECO stage's input and 116 added by
its hold repair. By the register or port that drives each chain and the unit
that it feeds:

=====================================================  =====
Chain                                                  Cells
=====================================================  =====
u_regs (aclk) into u_pix_in configuration (clk)        37
pix_in_* ports into u_pix_in                           35
u_winner address and data registers into its SRAM      23
u_sched into the line buffers' SRAM inputs             17
other input ports (scan_in, s_axi_*, disp_out_ready)   7
logic into registers elsewhere                         48
total                                                  167
=====================================================  =====

Release 1.6 had 132. The configuration crossings and the pixel inputs follow
the late pixel input branch (u_pix_in's registers end at 0.73 to 0.756 ns at
the fast corner against `clk`'s mean of 0.700 ns), which lever a would have
brought earlier at the cost of idle power (run r51).

Sign-off of layout c
--------------------

Layout c was built into the release build folder (its content sums match
layout c's, so no stage ran again) and signed off in full at both grades,
each from a checkout of its own so that ``--record`` wrote each grade's rows
without a race; the rows were merged into ``runs/signoff.csv``::

    make THREADS=8 gds
    make THREADS=8 CHECK_THREADS=4 handoff
    make release-views
    signoff run signoff/cutbank_asw.toml -j 6 --out build/signoff/full --record
    signoff run signoff/cutbank_asw_144.toml -j 6 --out build/signoff/full_144 --record
    make THREADS=3 CHECK_THREADS=3 [6_final files] -k $(FINAL_CHECKS)

Sign-off at 120 MHz::

    PASS  slack        30 of 30 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF PASS cutbank_asw: 30 passed; not applicable: frozen, levels, faults, record

Sign-off at 144 MHz, with its pending row taken out::

    PASS  slack        30 of 30 items passed
    SIGNOFF PASS cutbank_asw_144: 30 passed; not applicable: frozen, levels, faults, record

The worst setup path at 144 MHz is u_lb_ref.u_hi.u_ram/A_DOUT[55] into
u_lb_ref.capture_b[15], +0.084 ns: SRAM clock pin 1.22 ns (slew 0.10 ns),
clock-to-output 6.80 ns derated, capture clock 1.64 ns, common path credit
0.10 ns, setup 0.32 ns (specification, section Speed grades).

=========================  =================  =================  ===============
Figure                     120 MHz            144 MHz            Release 1.6
                                                                 (r48, 120 / 144)
=========================  =================  =================  ===============
setup, slow corner         +1.473 ns          +0.084 ns          +1.369 / -0.020
hold, fast corner          +0.120 ns          +0.120 ns          +0.119
workload power             49.72 mW           59.67 mW           50.02 / 60.03
static IR drop             0.052%             0.062%             0.056 / 0.067%
synthesized cells          29,474             29,474             29,375
cell area                  613,735 um2        613,735 um2        613,331 um2
bench cycles per row       7,224              7,224              7,224
coverage, lines/branches   99.7% / 98.6%      99.7% / 98.6%      99.7% / 98.6%
mutants, all/control       28 of 30 / 17 of   28 of 30 / 17 of   28 of 30 / 17
                           20                 20                 of 20
=========================  =================  =================  ===============

The own checks on the routed design:

==================================  =========================================
Check                               Result
==================================  =========================================
scan shift                          8 of 8 chains intact
four-state                          no control output unknown after reset
utilization                         53.43% at the floorplan, 60.61% placed
flops behind clock gates            96.56%
clock (release bars)                insertion 1.858 ns clk, 1.771 ns aclk
                                    (at most 2.0), register skew 0.232 ns (at
                                    most 0.25)
power, 120 MHz (typical)            full 19.595, half 11.136 (56.8%), idle
                                    1.552 mW (7.9%); clock gates idle
                                    0.119 mW, clock tree idle 0.999 mW
power, 144 MHz (typical)            full 23.517, half 13.364 (56.8%), idle
                                    1.860 mW (7.9%)
isolation                           passed, with both bad cases refused
==================================  =========================================

Full load at 120 MHz is 19.595 mW against the bar of 20.209 mW (2% over
release 1.5's 19.813 mW), and idle 1.552 mW against 1.653 mW.
