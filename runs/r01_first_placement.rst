r01: first placement of the full design
=======================================

The first synthesis of the full design at LANES = 2 gave 28,521 cells (28,516
standard cells and five SRAMs, 5,018 registers, 202 clock gates), 952,122 um2
with the macros. The floorplan sized the die from it at 53.1% utilization,
1,668.96 x 1,111.32 um (ratio 1.502). Repair and detailed placement ended at
58.4%.

Setup slack at the slow corner with ideal clocks, 5% derate and 0.25 ns of
uncertainty was +0.966 ns with no negative endpoint. The ten worst paths are
all SRAM reads into their capture registers, as budgeted::

    u_lb_tgt.u_hi.u_ram/A_DOUT[62]   u_lb_tgt.capture_b[22]   0.966
    u_lb_tgt.u_hi.u_ram/A_DOUT[28]   u_lb_tgt.capture_a[28]   0.969
    u_lb_ref.u_hi.u_ram/A_DOUT[29]   u_lb_ref.capture_a[29]   0.970

No RTL path needed a change. Worst hold at the fast corner with ideal clocks
was -0.165 ns, left to the clock-tree stage. A trial global route showed no
overflow at 16.3% of routing capacity. The scan stitch built seven `clk`
chains of 682 or 683 flops and one `aclk` chain of 241.

One departure from the plan's grid: Metal5 straps across the core stopped the
grid generator (PDN-0179) because Metal1 rails run parallel to them, and tying
the rails to them with via stacks along their length blocked vertical routing
on Metal2 to Metal4 (over 5,000 congested edges). The grid therefore has
Metal1 rails fed by via stacks from TopMetal1 straps (2.2 um at a 50 um
pitch), with Metal5 straps only over the SRAMs. Static IR drop was not
analysed in this run.

Not run here: clock tree, routing, DRC, antenna, IR drop, power.
