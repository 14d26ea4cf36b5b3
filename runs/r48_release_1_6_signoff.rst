r48: release 1.6, layout and sign-off at both grades
====================================================

A clean clone of commit 1003587 was built and signed off at both grades on the
same build, each run from a checkout of its own so that ``--record`` wrote
each grade's rows without a race, and the rows were merged into
``runs/signoff.csv``::

    make THREADS=8 gds
    make THREADS=8 CHECK_THREADS=4 handoff
    make release-views
    signoff run signoff/cutbank_asw.toml -j 6 --out build/signoff/full --record
    signoff run signoff/cutbank_asw_144.toml -j 6 --out build/signoff/full_144 --record

followed by the own checks of ``make signoff`` on the routed design (the
rule's FINAL_CHECKS, with the 6_final files). Commit 1003587 differs from
95f84bf, the commit of the first release build, only in the ECO stage's hold
margin on the AXI4-Lite inputs (0.28 ns in place of 0.18 ns): on the layout
of 95f84bf the hand-off check found s_axi_araddr's hold requirement 200 ps
over release 1.0's view, beyond that interface's 172 ps (run r49). Both
builds have the same layout up to the ECO stage, and the same clock table.

The ECO stage's trim on the sign-off parasitics::

    sram lead: read slack -0.038 ns, span 0.589 ns, 10 taps and delay buffers
    sram lead: clkbuf_capture_late5467 resized to sg13g2_buf_1, read slack -0.032 ns, span 0.589 ns
    sram lead: clkbuf_capture_late5468 resized to sg13g2_buf_1, read slack -0.019 ns, span 0.589 ns

Sign-off at 120 MHz::

    PASS  slack        30 of 30 items passed
    SIGNOFF PASS cutbank_asw: 30 passed; not applicable: frozen, levels, faults, record

Sign-off at 144 MHz, with the read paths listed in ``signoff/pending``::

    OPEN  slack        29 of 30 items passed
            fail setup/func/slow_1p08V_125C: -0.020437 ns (at least 0), u_lb_tgt.u_hi.u_ram/A_DOUT[10] to u_lb_tgt.capture_a[10]$_DFF_P_/D; 103 of 10667 endpoints miss, by 0.6295 ns in all
    SIGNOFF OPEN cutbank_asw_144 (not signed off): 29 passed; open: slack; not applicable: frozen, levels, faults, record

=========================  =================  =================  ===============
Figure                     120 MHz            144 MHz            Release 1.5
                                                                 (r43, 120 MHz)
=========================  =================  =================  ===============
setup, slow corner         +1.369 ns          -0.020 ns          +1.324 ns
hold, fast corner          +0.119 ns          +0.119 ns          +0.113 ns
workload power             50.02 mW           60.03 mW           50.00 mW
static IR drop             0.056%             0.067%             0.045%
synthesized cells          29,375             29,375             29,527
cell area                  613,331 um2        613,331 um2        612,311 um2
bench cycles per row       7,224              7,224              7,224
=========================  =================  =================  ===============

The own checks on the routed design:

==================================  =========================================
Check                               Result
==================================  =========================================
scan shift                          8 of 8 chains intact
four-state                          no control output unknown after reset
utilization                         53.39% at the floorplan, 60.59% placed
clock gates                         96.56% of the flip-flops behind them
clock, slow corner                  clk 1.803 ns, aclk 1.715 ns, register
                                    skew 0.235 ns
power, 120 MHz                      full 19.838, half 11.295 (56.9%), idle
                                    1.611 mW (8.1%); bars 20.209 and 1.653 mW
power, 144 MHz                      full 23.808, half 13.553 (56.9%), idle
                                    1.931 mW (8.1%)
operand isolation                   lane 1 front nets 0.000102 toggles per
                                    net and cycle beyond the range (bar
                                    0.01); both bad cases refused
==================================  =========================================

The 144 MHz grade is not signed off: every miss is a read of a 512x64 macro
into its capture register (runs r46, r47). Every other check of both runs
passed, and the 120 MHz grade is signed off.
