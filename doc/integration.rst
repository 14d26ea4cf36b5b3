Cutbank-ASW integration notes
=============================

`cutbank_asw` is delivered as a hard macro with its GDS, an abstract LEF, the
gate-level netlist, Liberty timing views at the slow (1.08 V, 125 C), typical
(1.20 V, 25 C) and fast (1.32 V, -40 C) corners, parasitics and the SDC of
each mode. ``make handoff`` collects them from a build.

Placement and pins
------------------

The macro is a rectangle 1.5 times as wide as it is tall. Its pins sit on the
edges as follows.

==========================  ===================================================
Edge                        Pins
==========================  ===================================================
west, middle                pix_in_valid, pix_in_ready, pix_in_data, pix_in_sof
east, upper half            disp_out_valid, disp_out_ready, disp_out_data,
                            disp_out_sof, disp_out_eol
south, middle channel       clk, aclk, rst_n, aresetn
south, east part            s_axi_*, scan_en, scan_mode, scan_in, scan_out
==========================  ===================================================

The rectifier should sit west of the block and the post-filter east of it, so
that the stream ports' budgets (3.3 ns in, 3.75 ns out) hold with short wires.

Signals inside the block use Metal1 to Metal5. The supply pins are the
TopMetal1 vertical straps, VDD and VSS. TopMetal2 is free over the whole block
for the SoC's wiring and grid.

Clocks
------

`clk` is 120 MHz. `aclk` must be `clk` divided by two with its rising edges
on every other rising edge of `clk`, from the same tree, because the block
times paths between the two clocks as synchronous with one `clk` period.
Within the block both clocks have an insertion delay of at most 2.7 ns at the
slow corner and a skew within 0.6 ns over their flops. The SoC's tree
balances the block's clock pins to the rectifier's and post-filter's
flops to the same figures. The SRAM clock pins inside the block are early by
design and are not part of the block's skew.

Resets
------

`rst_n` and `aresetn` may be asserted and released at any time. Each is
synchronized inside the block, so its effect begins two cycles of its own
clock after the pin falls and ends two cycles after it rises. The clocks must
run while a reset is applied. The interface specification gives what each
reset does at the ports.

Streams and software
--------------------

The post-filter must accept each row of W pixels within 1,800 cycles of the
row's first valid, or the engine falls behind the 60 frames a second input.
After every reset, software must set `commit` before the next frame starts.

Power
-----

The static IR drop limit of 3% of the supply is the block's own share,
counted from its TopMetal1 pins; the SoC's grid adds its own drop above
those pins. The block's power at full load, half load and idle is reported
with each sign-off run.

Test
----

Scan has eight chains: `scan_in[6:0]` to `scan_out[6:0]` on `clk` flops and
`scan_in[7]` to `scan_out[7]` on `aclk` flops. Shift runs at 25 MHz or below
with `scan_en` and `scan_mode` high. In operation both are low. The SRAMs are
disabled during shift.
