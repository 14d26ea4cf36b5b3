r05: clock-tree stage stopped on an inverted net
================================================

The clock-tree stage stopped with::

    error: no clk arrival at clkbuf_2_0_0_clk/Y

The tree builder had used inverters, so the net chosen for the SRAM clock tap
carried the clock inverted and had no rising arrival. The tap now takes only
nets with a rising arrival, which also keeps an SRAM clock off an inverted
branch. The stage then completed (r06).
