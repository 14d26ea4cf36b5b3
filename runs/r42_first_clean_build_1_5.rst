r42: first clean build of release 1.5, skew and clock balance missed
=====================================================================

A clean checkout of commit a74bdf5 was built with its build folder under
``/var/cache``::

    make THREADS=8 handoff
    make THREADS=8 release-views
    make THREADS=8 signoff SIGNOFF_ARGS=--record
    make -k THREADS=4 CHECK_THREADS=4 check-handoff integration-timing integration-timing-bad \
      tie-report tie-report-bad trunk-report trunk-report-bad scan-order-bad revision-bad

The sign-off command gave SIGNOFF PASS with 30 checks, and every own check of
``make signoff`` passed against the specification's limits::

    PASS  slack        30 of 30 items passed, 477 s
    PASS  bench        16 of 16 items passed, 715 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  drc          3 of 3 items passed, 1372 s
    SIGNOFF PASS cutbank_asw: 30 passed; not applicable: frozen, levels, faults, record
    FIGURE clock_insertion_clk_ns 1.982
    FIGURE clock_skew_ns 0.346
    PASS 96.56% of flip-flops behind clock gates, at least 90%

Two bars of the release were missed, and ``make integration-timing`` failed
on the second at the slow corner::

    FIGURE clock_clk_mean_slow_ns 1.724
    FIGURE clock_aclk_mean_slow_ns 1.778
    FAIL the clk and aclk mean arrivals lie 0.055 ns apart, over 0.05 ns

=====================================  ============  ==========  ===========
Figure, slow corner                    Run r42       Bar         Release 1.4
=====================================  ============  ==========  ===========
skew over the flops of both clocks     0.347 ns      0.25 ns     0.178 ns
`clk` latest arrival                   1.982 ns      2.0 ns      1.886 ns
`clk` and `aclk` means apart           0.055 ns      0.05 ns     0.000 ns
setup slack (sign-off)                 +1.210 ns     +1.20 ns    +1.292 ns
workload power (sign-off)              49.93 mW      50.3 mW     51.81 mW
=====================================  ============  ==========  ===========

Cause
-----

The latest flops are the pixel input's write registers (``u_pix_in.wr_*``,
1.96 to 1.98 ns) at the far west end of the tree, and the earliest are the
reference line buffer's E2 fields (1.635 ns). The tree builder read its own
skew as 219 ps with 70 ps to come from routing, inside its bound of 0.2 ns,
but routing added 128 ps: the buf_4 leaves drive their wires with a slower
edge than release 1.4's buf_8, and their delay grows more with extracted
wire. The bound was set to 0.15 ns, which a development build routed to a
skew of 0.233 ns, with the latest `clk` flop at 1.830 ns and setup at +1.323
ns.

The clock tree stage balanced `aclk`'s mean arrival to within 0.009 ns of
`clk`'s on placement estimates, and routing made `aclk` 0.05 to 0.08 ns
later in this build and the development build. The ECO stage now balances
the two on sign-off's parasitics, before its repairs: it takes out whole
buffers of the balance chain at `aclk`'s root while `aclk` is later by more
than half a buffer's delay, and resizes single chain buffers while that
brings the means closer. In the development build it took out one buffer and
resized one to sg13g2_buf_2, and the means came to 0.007 ns apart at the slow
corner and 0.012 ns at the fast corner.

Passed
------

Every check of ``make check-handoff`` passed with its bad cases, as did the
hold between the clocks at the fast corner (+0.278 and +0.192 ns against the
0.18 ns tolerance), the tie report with every local load within 100 um of its
tie, the trunk report (30 nets under the rule), the scan order's bad case and
the REVISION stage's two bad cases. The build's figures were not released,
and its rows in the run table were not kept.
