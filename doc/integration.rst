Cutbank-ASW integration notes
=============================

`cutbank_asw` is delivered as a flat hard macro with its GDS, an abstract LEF,
the gate-level netlist, Liberty timing views at the slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C) corners, parasitics and the
SDC of each mode. ``make handoff`` collects them from a build. The block is
delivered without metal fill (see Metal fill and density).

The parasitics come as one SPEF for each corner, the nominal extraction for
the typical corner and copies with the capacitance scaled for the slow and
fast corners. The abstract gives every signal pin the gate and diffusion
area that its net reaches inside the block (ANTENNAGATEAREA and
ANTENNADIFFAREA), so that the SoC's router and antenna check can judge a
net that crosses the block's edge. Every input with a gate behind it has an
antenna diode next to its port buffer inside the block. The LEF and the three
Liberty views are also kept under version control as the released views, and
every sign-off run compares them with a rebuild.

Unless a figure names another source, layout figures come from the final
layout of run r14, built from commit 83c234c. Its DEF gives the geometry.
Timing uses the final SPEF of each corner, with the extracted capacitance
scaled by 1.12 at the slow corner and by 0.88 at the fast corner, as in
sign-off, and unscaled at the typical corner.

Outline and pins
----------------

The outline is 1,670.88 x 1,115.10 um with its origin at the lower left
corner. Signals inside the block use Metal1 to Metal5. The supply pins are
the block's TopMetal1 straps (see Power grid). TopMetal1 carries nothing else,
and TopMetal2 is empty over the whole block for the SoC's wiring and grid.

Signal pins are shapes of 0.2 by 0.72 um at the edge. Positions are the pin
centres along the edge, x for the south edge and y for the west and east
edges, in um, as read from the routed DEF.

====================================  ======  ======  ====================
Pins                                  Edge    Layer   Position (um)
====================================  ======  ======  ====================
pix_in_data[15:0], pix_in_sof         west    Metal3  578.34 to 601.86
pix_in_ready                          west    Metal3  605.22
pix_in_valid                          west    Metal3  607.74
disp_out_eol                          east    Metal3  758.94
disp_out_valid                        east    Metal3  770.70
disp_out_ready                        east    Metal3  772.38
disp_out_sof                          east    Metal3  774.06
disp_out_data[15:0]                   east    Metal3  779.94 to 814.38
clk                                   south   Metal2  812.16
aclk                                  south   Metal2  820.32
rst_n                                 south   Metal2  828.96
aresetn                               south   Metal2  837.12
s_axi_* (except address bits [1:0])   south   Metal2  1,172.64 to 1,261.92
scan_mode                             south   Metal2  1,262.88
scan_out[7:0]                         south   Metal2  1,263.84 to 1,270.56
scan_en                               south   Metal2  1,271.52
s_axi_araddr[1:0], s_axi_awaddr[1:0]  south   Metal2  1,616.16 to 1,619.04
scan_in[3:0]                          south   Metal2  1,620.00 to 1,622.88
scan_in[7:4]                          south   Metal2  1,646.88 to 1,649.76
====================================  ======  ======  ====================

The address bits [1:0] of both AXI4-Lite channels are ignored by the register
file and have no load inside the block, so their pins were placed apart from
the rest of the bus.

The rectifier should sit west of the block and the post-filter east of it, so
that the stream ports meet their budgets with short wires. The clock and reset
pins sit in the channel between the two south macros, and the AXI4-Lite and
scan pins in the south-east part of the south edge.

Clocks
------

=====  ===========  =====================================================
Clock  Period (ns)  Source
=====  ===========  =====================================================
clk    8.333        120 MHz core clock, 50% duty cycle
aclk   16.666       `clk` divided by two outside the block, 50% duty
                    cycle, rising with every other rising edge of `clk`
=====  ===========  =====================================================

The block times the two clocks as one synchronous system with one `clk`
period for a path between them, so both must come from the same tree, and
the rising edge of `aclk` at its pin must coincide with a rising edge of
`clk` at its pin. On the routed layout the worst hold slack of a path between
the clocks is +0.182 ns in both directions (`aclk` to `clk` and `clk` to
`aclk`) at the fast corner, after the 0.05 ns hold uncertainty of the
constraints. The two pins must therefore stay within 0.18 ns of each other at
the fast corner. The worst setup slack between the clocks is +3.639 ns
(`aclk` to `clk`) at the slow corner. Both clocks were timed with 0.25 ns of
setup and 0.05 ns of hold uncertainty, which must cover the jitter at the
pins.

Insertion delay
~~~~~~~~~~~~~~~

The insertion delay is the arrival of the rising edge at the register clock
pins, counted from the clock pin. It was measured on the final layout of run
r14, in one timing session per corner with that corner's libraries and SPEF,
with propagated clocks and the 5% late derate of the constraints. The SRAM
clock pins are left out, and all figures are in ns. At the slow corner they
agree exactly with the project's clock check of run r14 (1.754 ns for `clk`,
1.732 ns for `aclk`, 0.174 ns skew).

=======  =========  ===========  =========  ===========  ==========
Corner   clk mean   clk latest   aclk mean  aclk latest  skew, both
=======  =========  ===========  =========  ===========  ==========
slow     1.662      1.754        1.703      1.732        0.174
typical  1.048      1.097        1.067      1.087        0.103
fast     0.691      0.725        0.722      0.736        0.083
=======  =========  ===========  =========  ===========  ==========

The port budgets count from the clock edge at a register of the block nearest
the mean arrival, not from the clock pin. The SoC's tree therefore drives the
block's `clk` pin earlier than the rectifier's and post-filter's flops by the
mean insertion delay, and the `aclk` pin earlier than the AXI4-Lite master's
flops by the same amount. The Liberty views carry the delay of each clock pin
as clock tree path timing, which the SoC's tree builder can balance to. The
specification's limits (at most 2.7 ns at the slow corner, skew within 0.6 ns)
apply within the block only.

SRAM clocks
~~~~~~~~~~~

The SRAM clock pins are clocked early by design, from a tap off the trunk, to
cover part of the macros' input hold. They are not part of the block's skew
and must not be balanced by the SoC. They lead the mean `clk` register arrival
of their own corner by the amounts below, in ns, from the same sessions. The
plan was about 0.5 ns at the slow corner.

=======================  ======  =======  ======
SRAM clock pin           slow    typical  fast
=======================  ======  =======  ======
u_lb_ref.u_hi, A_CLK     0.475   0.297    0.192
u_lb_ref.u_lo, A_CLK     0.547   0.353    0.232
u_lb_tgt.u_hi, A_CLK     0.478   0.300    0.194
u_lb_tgt.u_lo, A_CLK     0.542   0.350    0.232
u_winner, A_CLK          0.543   0.347    0.227
u_winner, B_CLK          0.545   0.349    0.229
=======================  ======  =======  ======

Port budgets
------------

The budgets are the external delays of the functional constraints. An input
budget is the time from the reference clock edge to the input pin that the
SoC may use, and an output budget is the time from the output pin to the
capturing flop, setup included, that the SoC needs. A minimum of 0 ns means
that an input must not change before the reference edge, and that an output
of the block does not change before it. The reference is the clock edge at
the block's register nearest the mean arrival (see Insertion delay). Inputs
are modelled as driven by `sg13g2_buf_2` (bus inputs) or `sg13g2_buf_4`
(clocks, resets and scan), and every output as loaded by 0.015 pF.

The Max and Min columns are the budgets. The Setup and Hold columns are the
worst slacks measured on the final layout of run r14 with the SPEF of each
corner, setup at the slow corner and hold at the fast corner. All are in ns.

================  ================================  ===  =====  ====  ===  ======  ======
Interface         Ports                             Dir  Clock  Max   Min  Setup   Hold
================  ================================  ===  =====  ====  ===  ======  ======
pixel input       pix_in_valid, pix_in_sof,         in   clk    3.3   0    +2.432  +0.177
                  pix_in_data
pixel input       pix_in_ready                      out  clk    3.3   0    +3.924  +0.224
disparity output  disp_out_valid, disp_out_sof,     out  clk    3.75  0    +2.050  +0.223
                  disp_out_eol, disp_out_data
disparity output  disp_out_ready                    in   clk    3.75  0    +1.576  +0.212
AXI4-Lite         s_axi_* inputs                    in   aclk   8.3   0    +2.687  +0.172
AXI4-Lite         s_axi_* outputs                   out  aclk   8.3   0    +7.194  +0.173
================  ================================  ===  =====  ====  ===  ======  ======

`rst_n` and `aresetn` have no port budget. The constraints bound the path
from each pin to the first flop of its synchronizer at 4.0 ns within the block
and check no hold on it. In shift mode every port has a budget of 16 ns (40%
of the 40 ns shift period) against `clk` (chains 0 to 6 and the stream ports)
or `aclk` (chain 7 and the AXI4-Lite ports).

Resets
------

`rst_n` resets the core (the `clk` domain) and `aresetn` the register file
(the `aclk` domain). Both are low active and may be asserted and released at
any time, in any order and from any clock. Each passes a two-flop
synchronizer without asynchronous clear, so its effect begins two cycles of
its own clock after the pin falls and ends two cycles after it rises. The
clocks must run while a reset is low.

At power-up, start both clocks, hold both resets low and release them. The
testbench holds each reset for at least 12 cycles of its own clock (24 cycles
of `clk` for `rst_n` at start-up, 12 cycles of `aclk` for `aresetn`), and
shorter pulses were not simulated. The first AXI4-Lite transfer may start two
`aclk` cycles after `aresetn` rises.

===============  ===========================================================
Reset            Effect at the ports
===============  ===========================================================
rst_n alone      `pix_in_ready` and `disp_out_valid` are low during it. The
                 input queue, the frame in process and the output queue are
                 dropped. The registers keep their values and keep
                 answering, status reads 0, and `loaded` is cleared.
aresetn alone    every register returns to its reset value and the AXI4-Lite
                 ready and valid outputs are low during it. A frame in
                 process finishes with the settings it copied, and `loaded`
                 is cleared.
===============  ===========================================================

After either reset no frame starts until software sets `commit` again. The
interface specification, section Resets, gives the full behaviour, and its
section Requests on one resource covers a core reset on the edge of a
settings copy.

Software
--------

The register map and its rules are in the interface specification, section
Registers.

After both resets, software writes the settings it needs (WIDTH to
H_TABLE_HI) and then writes CONTROL with `enable` and `commit` both 1. The
next pixel flagged with `pix_in_sof` starts a frame with those settings. The
core copies them, sets status `loaded` and clears `commit` within two `clk`
cycles.

While `commit` reads 1, a write to a setting changes nothing and is answered
with SLVERR. Software that gets SLVERR on a setting must wait until `commit`
reads 0 and then repeat the write, or cancel the pending commit by writing
CONTROL with `commit` 0. Note that `commit` clears only when a flagged pixel
starts a frame, so a wait for it needs a time-out when no frames arrive. To
change settings between frames, software waits until `commit` reads 0, writes
the settings and sets `commit` again.

After `rst_n` alone the registers still hold their settings, and software
only sets `commit` again. After `aresetn` alone the registers are back at
their reset values, and software writes its settings again before setting
`commit`. Status `loaded` reads 0 until a commit has been taken, and it tells
software that a frame can start without a new commit.

Streams
-------

The post-filter must accept each row of W pixels within 1,800 cycles of the
row's first valid (interface specification, section Disparity stream). Under
that condition a row stays within the 8,000-cycle line time. Slower acceptance
stalls the engine without loss of data, but frames then fall behind the 60
frames a second input. The testbench's workload run accepts one word in four
cycles and gives 7,224 cycles a row (sign-off, run r14).

Power grid
----------

The block's grid ends in vertical TopMetal1 straps, 2.2 um wide, one of each
net every 50 um. Their shapes are the supply pins.

=====  ======  ==============================  ==================
Net    Straps  x of the strap centres (um)     y extent (um)
=====  ======  ==============================  ==================
VDD    33      60.08 + 50 k, k = 0 to 32       11.12 to 1,103.98
VSS    33      35.08 + 50 k, k = 0 to 32       11.12 to 1,103.98
=====  ======  ==============================  ==================

Two VDD straps (x = 1,160.08 and 1,210.08 um) reach up to 1,104.39 um, and the
eleven easternmost VSS straps (x = 1,135.08 um and above) start at 10.71 um.

The SoC must lay TopMetal2 straps over the block as follows.

==================  ==========================================================
Item                Requirement
==================  ==========================================================
nets                VDD and VSS, alternating
direction           horizontal, across the whole width of the block, crossing
                    every TopMetal1 strap
width               10 um
pitch               100 um for each net, VSS straps 50 um from VDD straps
vias                at every crossing with a TopMetal1 strap of the same net,
                    one row of five TopVia2 cuts along the TopMetal2 strap
feed                both ends of every strap, from the SoC's grid
==================  ==========================================================

With these straps the TopMetal1 segment between two crossings and the TopVia2
cuts add at most 0.20 mV to the block's own 0.506 mV drop, so the block and
its feed take 0.059% of the supply (specification, section Power, Supply
feed). The top is given 2.5% for everything above the TopVia2 cuts. Of that
share the TopMetal2 straps over the block take about 0.10% (1.2 mV for a
10 um strap fed at both ends and loaded by a 100 um band of the block), and
the whole path then stays within the specification's 3%.

Power at three loads
--------------------

The figures are those of the project's power check in run r14, on the final
layout at the typical corner (1.20 V, 25 C). Its activity comes from
gate-level runs of the routed netlist with the testbench's fullload, halfload
and idle tests, and its parasitics from the final SPEF. Full load is one row
in every 8,000-cycle line time, half load one row in alternate line times,
and idle has the clocks running and no frames.

=====  ===================  ==========  ==========  ==============  ==========
Load   Standard cells (mW)  SRAMs (mW)  Total (mW)  Standard cells  Total, of
                                                    of full load    full load
=====  ===================  ==========  ==========  ==============  ==========
full   20.967               10.006      30.973      100%            100%
half   12.196               3.189       15.385      58.2%           49.7%
idle   2.078                0.001       2.079       9.9%            6.7%
=====  ===================  ==========  ==========  ==============  ==========

The sign-off command's power figure for run r14 is 51.65 mW (34.11 mW in the
standard cells, 17.54 mW in the SRAMs), from its own workload run. That run
sends a 16-row frame with the input saturated, so rows follow back to back
(16 rows in 119,912 cycles), while the fullload run paces the input at one
row per line time (12 rows in 119,482 cycles). Per row, the workload run
spends 2,130 nJ in the standard cells and 1,095 nJ in the SRAMs, against
1,740 nJ and 830 nJ at full load. The denser rows account for a factor of
1.33 of the 1.63 between the standard-cell figures. The rest was not traced.
For the SoC's budget the sign-off figure is the upper bound, since the input
stream cannot be faster than one row a line time for long.

Metal fill and density
----------------------

The block contains no metal fill, and its layer density was not checked
(the sign-off of run r14 ran with density not checked). The TopMetal1
straps alone cover 8.8% of the block's area against a minimum global density
of 25% (SG13G2 Layout Rules, section 5.22, rule TM1.c), so the block's area
needs TopMetal1 fill.

The SoC fills the block's area on every layer together with its own and
checks density over the merged layout. The fill adds coupling capacitance to
the block's wires that the signed-off parasitics do not contain. It slows the
signal and clock wires somewhat. In the sign-off of run r14 the setup slack
of +1.324 ns at the slow corner leaves room for that, but the hold slack of
+0.127 ns at the fast corner, on an SRAM address input, is small and can move
either way when fill loads the clock and data wires differently. The top must
therefore extract the block again with its fill in place and time both modes
at all three corners with those parasitics. The size of the change was not
estimated.

Test
----

Scan has eight chains, each on the flops of one clock, 5,025 flops in all.
The lengths are those of the scan chain report of run r14, and the same
lengths were traced on its final netlist.

=====  =====  ==========  ===========  ======
Chain  Clock  Input       Output       Length
=====  =====  ==========  ===========  ======
0      clk    scan_in[0]  scan_out[0]  683
1      clk    scan_in[1]  scan_out[1]  683
2      clk    scan_in[2]  scan_out[2]  684
3      clk    scan_in[3]  scan_out[3]  683
4      clk    scan_in[4]  scan_out[4]  684
5      clk    scan_in[5]  scan_out[5]  683
6      clk    scan_in[6]  scan_out[6]  684
7      aclk   scan_in[7]  scan_out[7]  241
=====  =====  ==========  ===========  ======

==========  =========  ==========  ==============================================
Operation   scan_en    scan_mode   Clocks
==========  =========  ==========  ==============================================
function    0          0           `clk` and `aclk` as in Clocks
shift       1          1           both from the tester at 25 MHz or below, in
                                   phase
capture     0          1           both from the tester, in phase
==========  =========  ==========  ==============================================

During test `aclk` is not `clk` divided by two, so the SoC must switch the
block's `aclk` pin to the tester clock. `scan_mode` bypasses the reset
synchronizers, so that `rst_n` and `aresetn` drive their domains directly.
`scan_en` opens every clock gate and holds the SRAMs disabled. The longest
chain takes 684 shift cycles, 27.4 us at 25 MHz. Shift is timed as a mode of
its own (hold +0.133 ns at the fast corner in the sign-off of run r14).
Capture is not a timing mode of its own and was not timed separately.
