r09: make signoff from a clean checkout
=======================================

A fresh clone of commit 2f4d1ed ran ``make THREADS=8 signoff``: synthesis,
floorplan, scan, grid, placement, clock trees, routing, ECO, final views and
GDS, then the full sign-off command and the project's own checks on the
routed design. The sign-off command ended with::

    SIGNOFF PASS cutbank_asw: 30 passed; not applicable: frozen, rebuilt,
    levels, faults

Its record check compared the figures with those that run r07 wrote, and they
were the same (setup slack +1.3112 ns, hold +0.0524 ns, 28,687 synthesized
cells, 51.974 mW). The own checks printed::

    PASS scan shift: 8 of 8 chains intact
    PASS x propagation: no control output unknown after reset, 1841 cycles, 512 words
    PASS floorplan utilization 52.95% within 53% +- 1, placed 59.37%
    PASS 95.14% of flip-flops behind clock gates, at least 90%
    FIGURE clock_insertion_clk_ns 1.789
    FIGURE clock_insertion_aclk_ns 1.683
    FIGURE clock_skew_ns 0.256
    PASS clock check: insertion delay and skew within limits at the slow corner
    FIGURE power_fullload_mw 21.236
    FIGURE power_halfload_pct 58.4
    FIGURE power_idle_pct 10.4
    PASS power check: idle and half load within their shares of full load

The whole target took 62 minutes on eight threads; the sign-off command's
DRC decks ended last among its checks.
