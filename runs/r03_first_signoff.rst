r03: first routed layout and full sign-off
==========================================

The first pass through clock tree, routing, fill and GDS reached a routed
layout with no global-route overflow and no router or deck DRC marker. Setup
slack at the slow corner was +1.446 ns, hold at the fast corner +0.021 ns,
and LVS, antenna, routing and slack passed. The verdict was FAIL on these
items::

    structure: 2 constant outputs ... s_axi_rresp[0], s_axi_rresp[1]
    structure: 4 unread inputs ... s_axi_araddr[0..1], s_axi_awaddr[0..1]
    crossings: 478 crossings with no [[crossing]] entry
    electrical: port_buffers: 92 ports meet logic with no buffer or pad between

The constant read response (every read answers OKAY) and the unread byte
offsets of the AXI4-Lite addresses follow from the interface specification,
so they are listed under [[allow]] with that reason. The crossings were
between `clk` and `aclk`, which the block takes as one synchronous system;
the configuration now declares the two clocks related. Every port now gets a
buffer in detailed placement, and the repair steps keep them.

Bench, gate-level simulation, power and IR drop failed in this run because
the testbench of that moment did not yet pass; they passed once it did.
