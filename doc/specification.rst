Cutbank-ASW specification
=========================

Cutbank-ASW aggregates stereo matching costs with adaptive support weights and
picks one disparity for every pixel of a rectified stereo pair. It is the block
`cutbank_asw`, a flat hard macro on IHP SG13G2 that runs at 120 MHz at the slow
corner (1.08 V, 125 C), with a 144 MHz speed grade from the same layout (see
Speed grades). A rectifier upstream delivers a 376 x 240 reference and target
image at 60 frames per second on one 16-bit stream, or at 72 frames per second
in the 144 MHz grade, and a post-filter downstream takes one disparity per pixel
over a 32-disparity range.

The ports, registers and reset behaviour are specified in the Cutbank-ASW
interface specification. This document specifies the function, the
schedule, the pipeline, the memories, the clocks and the physical plan.

Algorithm
---------

A frame is W x H pixel pairs of 8 bits each, reference image ``R(x, y)`` and
target image ``T(x, y)``. W, H and the disparity range N_d come from the
settings copied at the frame's first pixel (W 64 to 376, H 8 to 240, N_d 1 to
32). For pixel (x, y) and disparity d the target column is x - d.

Two sets of settings exist, one for the vertical and one for the horizontal
pass, each with a 16-entry table ``lut`` of 4-bit weights, a shift ``s`` (0 to
7) and five 4-bit offsets ``g[0..4]`` indexed by the tap distance. Both views
use the same set. The weight of a tap at distance m whose pixel differs from
the centre pixel by ``delta`` is::

    weight(delta, m) = lut[min(15, (|delta| >> s) + g[m])]

Vertical pass. For column x, row y and disparity d, the taps are k = -4 .. 4.
Tap k is inside the frame when 0 <= y + k <= H - 1; a tap outside it has
combined weight 0. For a tap inside the frame::

    w_ref  = weight_v(R(x, y+k) - R(x, y), |k|)
    w_tgt  = weight_v(T(x-d, y+k) - T(x-d, y), |k|)
    w      = (w_ref * w_tgt) >> 4
    cost   = min(63, |R(x, y+k) - T(x-d, y+k)|)
    N_v    = sum of w * cost over the taps      (at most 7,938, 13 bits)
    D_v    = sum of w over the taps             (at most 126, 7 bits)
    V(x,d) = 1023 if D_v = 0, else floor(16 * N_v / D_v)

V is needed only where x - d >= 0, and is then at most 1008.

Horizontal pass. For pixel (x, y) and disparity d, the taps are j = -4 .. 4.
Tap j has combined weight 0 unless 0 <= x + j <= W - 1 and x - d + j >= 0.
Otherwise::

    w_ref  = weight_h(R(x+j, y) - R(x, y), |j|)
    w_tgt  = weight_h(T(x-d+j, y) - T(x-d, y), |j|)
    w      = (w_ref * w_tgt) >> 4
    N_h    = sum of w * V(x+j, d)                (at most 128,898, 17 bits)
    D_h    = sum of w                            (7 bits)
    H(x,d) = 1023 if D_h = 0, else floor(N_h / D_h)

Winner. Disparity d is a candidate at pixel x when d < N_d and d <= x, so d = 0
is always one. The result of pixel (x, y) is the candidate with the smallest
H(x, d). Ties go to the lower disparity. The output word carries that
disparity, its cost H and a flag set when the cost is 1023.

The reference model is `model/asw_model.py`. It computes a frame's outputs from
its two images and its settings exactly as above, and the testbench holds its
own copy of the same rules.

Frame processing
----------------

Line buffers
~~~~~~~~~~~~

Each view keeps ten rows in two single-port SRAMs addressed by column: eight
rows in a 512 x 64 macro (one byte lane a row) and two in a 512 x 16 macro. A
row's storage is its slot, row mod 10. One read returns a whole column of ten
rows. A pixel pair is written as one byte write with the bit mask in each
view's buffer, in the same cycle.

Row y is processed from rows y - 4 .. y + 4, which occupy nine slots. The tenth
slot receives row y + 5. Row r may be written when r < 10 or when row r - 6,
the last row that reads the slot's previous row, has issued all its passes.

Passes
~~~~~~

A row takes P = ceil(N_d / LANES) passes. Pass p covers disparities p * LANES
.. p * LANES + LANES - 1, one per lane. A pass issues one column a cycle, x = 0
.. W - 1, and then four flush columns that read nothing and carry zero weights.
The flush columns push the last four columns through the horizontal window.
Column x of pass p reads the reference buffer at x and the target buffer at x -
p * LANES. Lane l works on disparity p * LANES + l and takes the target pixels
and target weights of the column issued l columns earlier, from a delay line
that runs from one lane to the next.

A line-buffer write takes the SRAM port for one cycle and leaves a bubble in
the pass. Every column-indexed delay line and window therefore advances on
valid columns and not on cycles. Passes of a row, and rows, run back to back.
Tags (column, pass, first and last pass) travel with the data.

Row y starts when the rows up to min(y + 4, H - 1) are complete. The height and
width are those copied at the frame's start.

Winner buffer
~~~~~~~~~~~~~

A two-port 512 x 16 SRAM holds the best cost and disparity of each column of
the row in process. Pass 0 writes it on port B without reading. Later passes
read it on port A, compare, and write back on port B. A stored entry is
replaced only by a strictly lower cost, which keeps ties on the lower
disparity. The last pass writes the final winners.

Read-out
~~~~~~~~

The read-out of a row starts once the last pass has written its last winner.
It reads port A column by column into a four-entry output queue. Port A is then
free, because no pass reads it until the next row's pass 1. Column x of the
next row's pass 0 is issued only after the read-out has read column x, so ports
A and B never meet on one address and port A has one user a cycle. A row with
no read-out pending starts at once. The read-out of a frame's last row runs
with no following pass. The frame is processed when its last output pixel has
been transferred, and only then does the first pixel of the next frame leave
the input queue and start a frame.

The minimum width of 64 keeps each pass's write of column x ahead of the next
pass's read of it (the write trails the read of the same column by three
cycles, and passes are at least 68 columns apart).

Pipeline
--------

The pipeline has no stalls. Every stage carries a valid bit, a bubble is a
cycle with the bit low, and every stage register loads only when its input is
valid. The edges below count from the scheduler's command register, E0, of one
column.

==========  ===============================================================
Edge        Registered
==========  ===============================================================
E0          command: SRAM address and enables, row slot and mask, tag
E1          the line-buffer SRAMs latch the command
E2          read capture registers, loaded straight from the macro outputs
E3          rotated column of nine rows, row mask, tag
E4, E5      vertical weights, both views (E5 is the lanes' input)
E6 .. E8    combined weights and costs, products, sums N_v and D_v
E9 .. E13   vertical divider, V at E13
E12         horizontal pixel windows of the centre row, both views
E14         horizontal weights, and V shifted into the lane's window
E15 .. E17  combined weights, products, sums N_h and D_h
E18 .. E22  horizontal divider, H at E22
E23         best lane, and the port A read address of passes after the first
E25         port A read capture
E26         compare, port B write command
E27         port B write latched; row_done after the last write of a row
==========  ===============================================================

Column x leaves the horizontal pass when column x + 4 is issued, so the depth
from a line-buffer read of column x to the winner write of pixel x is 27
cycles plus four columns, 31 cycles without bubbles. The row schedule bounds it
at 40 cycles.

Units
-----

================  =========================================================
Unit              Function
================  =========================================================
asw_pix_in        input queue (32 pixel pairs with their flag), frame
                  alignment, row and column counters, zero padding, settings
                  copy, status, line-buffer write requests
asw_linebuf       one view's two SRAMs, slot rotation, masked byte writes,
                  read capture, 10-to-9 row rotator, centre-row window
asw_sched         row start, pass sequencing, column issue, flush columns,
                  write cycles, read-out interlock, row masks
asw_weight        one 9-tap weight generator (vertical and horizontal, for
                  each view: four instances)
asw_lane          vertical pass, horizontal window and horizontal pass for
                  one disparity (LANES instances)
asw_div           pipelined divider, floor(N / D) with 1023 at D = 0, five
                  stages (two in each lane)
asw_winner        lane compare, read-modify-write of the winner buffer,
                  read-out port
asw_disp_out      read-out of a row's final winners, output queue, output
                  stream, frame end
asw_regs          AXI4-Lite slave and register file (aclk domain)
wrappers          asw_sram_lb64, asw_sram_lb16, asw_sram_win, asw_clock_gate,
                  asw_isolate, asw_sync, asw_reset_sync
================  =========================================================

Memories
--------

=================  ===============================  =========================
Instance           Macro                            Use
=================  ===============================  =========================
u_lb_ref.u_hi      RM_IHPSG13_1P_512x64_c2_bm_bist  reference slots 0 .. 7
u_lb_ref.u_lo      RM_IHPSG13_1P_512x16_c2_bm_bist  reference slots 8, 9
u_lb_tgt.u_hi      RM_IHPSG13_1P_512x64_c2_bm_bist  target slots 0 .. 7
u_lb_tgt.u_lo      RM_IHPSG13_1P_512x16_c2_bm_bist  target slots 8, 9
u_winner.u_ram     RM_IHPSG13_2P_512x16_c2_bm_bist  cost (10 bits) and
                                                    disparity (5 bits)
=================  ===============================  =========================

The macros' clock-to-output is about 6.5 ns at the slow corner, so every output
bit goes straight into a register placed at the pin. A_DLY and B_DLY are tied
to 1, the BIST inputs are tied off, and the memory enable is held low while
`scan_en` is high.

Clocks, resets and modes
------------------------

================  ========  =========  =========  ===========
Mode              clk       aclk       scan_en    scan_mode
================  ========  =========  =========  ===========
func, 120 MHz     8.333 ns  16.667 ns  0          0
func, 144 MHz     6.944 ns  13.889 ns  0          0
shift             40 ns     40 ns      1          1
================  ========  =========  =========  ===========

One set of functional constraints serves both grades. It takes `clk`'s period
from the variable CLK_PERIOD_NS, which each grade's sign-off configuration
sets, and the flow sets to the 144 MHz grade's period, since the layout is
built against it.

`aclk` is `clk` divided by two outside the block, with its rising edges on
every other rising edge of `clk`. The two clocks are timed as one synchronous
system, and a path between them has one `clk` period.

Each domain's reset goes through two flops without asynchronous clear, so that
both its assertion and its release are timed, and the whole domain resets
synchronously from their output. The same output gates the domain's handshake
outputs at the top, because the flops behind them fall only on the edge on
which the domain resets and would leave the port live on that edge. In
`scan_mode` the synchronizer is bypassed and the reset port drives the domain
and the gates directly. What each reset does at the ports is given in the
interface specification.

A register that the other clock reads (the settings, `commit`, the status bits
and `commit_taken`) changes only on its own domain's clock edge, so every
crossing is an ordinary synchronous path.

Scan has eight chains, seven on `clk` flops and one on `aclk` flops, so no
chain crosses clocks. Clock gates are `sg13g2_slgcp_1` cells behind
`asw_clock_gate`, with the test enable on `scan_en`.

Power
-----

Every group of pipeline registers that loads on a condition sits behind its
own clock gate, whose enable comes from a register, normally the valid bit of
the stage before, or from one level of logic on register outputs where a
register loads in the cycle of its request (the command and write request
registers, and the first stage of each lane). A unit gate above the stage
gates of the line buffers' pipelines, the weight generators and the lanes
stops their clock between rows. The scheduler holds its enable from each
column issue until that column has left the lanes (26 cycles), and keeps it
open during reset so that the synchronous resets behind it act. Two gate
levels are the most that any flop sees.

Where a gate's flops often keep their value while its valid is high, the
enable also asks for a new value, so that the gate opens only when a flop
loads one:

==================================  ===========================================
Registers                           Gate opens on
==================================  ===========================================
AXI4-Lite read data                 `s_axi_arready` and a changed read value
pixel input register                `pix_in_ready` and a changed input
target line buffer, E1 to E3        valid and a changed rotation, row or frame
fields                              mask (the tag, tied low, is left out)
lane operands, vertical and         work and, in the frame, a tap with weight,
horizontal                          or an operand register not yet zero
lane partial sums                   valid and a weight, partial sum or weight
                                    sum not yet zero
later lanes' candidate flags        valid and a changed flag
scheduler position: column, pass,   an issue, a pass's end, a row's end, a
row                                 frame's start or reset
frame size in u_pix_in              a settings copy or reset
==================================  ===========================================

Each enable is release 1.4's enable, or no gate at all for the last two
rows, and a condition that holds whenever one of the gate's flops would take
a new value, so every register's next state is release 1.4's. The compares
add logic in front of the gates' enables, timed to the gates' clock pins,
which the tree clocks earlier than the flops. The winner's read capture keeps its enable,
because its data come straight from the SRAM outputs.

Each lane's multipliers, sums and dividers see their operands only through
registers that load when the lane has valid work (operand isolation), so a
lane whose disparity lies beyond the range, or a bubble, toggles nothing
downstream of those registers. The weight products and absolute differences
that feed the operand registers are combinational on the lane's inputs,
which come from the shared delay lines. In every lane but the first, which
is always active, they see those inputs through `sg13g2_and2_1` isolation
cells behind `asw_isolate`, one a bit (288 a lane: reference and target
pixels and vertical weights, and both horizontal weights), which hold them
at zero while the lane's disparity lies beyond the range:

======================  ==========================  ===========================
Operands                Isolation select open       Registers load on
======================  ==========================  ===========================
vertical weights and    `active`                    `work` (`in_valid` and
costs                                               `active`)
horizontal weights and  `active` or                 `h_window_valid`
costs                   `h_window_valid`
======================  ==========================  ===========================

Each select is open in every cycle in which its registers load, so no
register ever takes an isolated value, and each register's next state,
load ? next : hold, is that of release 1.4. The horizontal select keeps
`h_window_valid` because the last columns of an active pass are still in
the horizontal stage when the next pass, which may lie beyond the range,
starts. `active` follows the column tag, which changes only with a valid
column, and the copied range, which changes only at a frame's start with
the lanes empty; so a select never changes in a bubble of an active lane,
and at full load (range 32) it stays open from the first frame on. The
cells add one AND gate, and the select's fan-out, to the paths into the
lane's operand registers. The layout keeps each cell as it is (dont_touch
from the floorplan on), so that the timing repairs cannot fold it into the
products behind it. The column compares of the frame flag (``in_frame``)
are not isolated and still toggle with the tag.

The isolation check (``make check-isolation``) measures this on gate-level
runs of a netlist. It splits the cycles of the idle run and of the narrow run
(ranges of 1 to 11 in most frames, so lane 1 lies beyond the range in later
passes) into working and isolated cycles by each lane's valid pipeline, and
counts the toggles of the operand registers and of every net behind them. It
fails when any of them toggles in an isolated cycle. It also counts the
front nets of each lane, the logic-driven nets that feed only that lane's
operand or later registers (the isolation cells' outputs and the products,
differences and frame flag behind them, not the register outputs that feed
the lane), and fails when they toggle more than 0.01 times per net and cycle
while the lane is beyond the range with valid input.

Full load is one row in every 8,000-cycle line time, half load one row in
alternate line times, and idle has the clocks running and no frames. The
energy of a row does not depend on LANES, so half-load power is close to the
mean of full load and idle. It reads higher because the halfload run carries
rows at 0.555 times the full-load rate: both runs end with the same drain of
about 23,400 cycles after their last input row (run r38).

The power check (``make check-power``, and ``make check-power-144`` at 144
MHz) times the gate-level activity of the three runs on the final SPEF at the typical corner, with the clocks
propagated through the tree, so that the slew at each clock pin sets the
internal power of the flops and clock gates as the tree gives it. ``make
power-engine`` runs the sign-off command's own power check on the same
three runs and groups its figures alike. Standard cells, mW:

=====  ==============  ==============  ==============  ==============  ==============
Load   1.6 own,        1.6 own,        1.6 engine,     1.6 engine,     1.5 own,
       120 MHz (r48)   144 MHz (r48)   120 MHz (r49)   144 MHz (r49)   120 MHz (r43)
=====  ==============  ==============  ==============  ==============  ==============
full   19.838          23.808          24.461          29.356          19.813
half   11.295 (56.9%)  13.553 (56.9%)  14.200 (58.1%)  17.041 (58.0%)  11.297 (57.0%)
idle   1.611 (8.1%)    1.931 (8.1%)    2.012 (8.2%)    2.414 (8.2%)    1.653 (8.3%)
=====  ==============  ==============  ==============  ==============  ==============

Each grade's check runs the bench at that grade's period, and refuses activity
whose clock runs at the other's. At 144 MHz every group draws 1.2 times its
120 MHz figure, so the shares of full load are the same at both grades.

The engines differ in the flip-flops' internal power alone (run r18).

Supply feed
~~~~~~~~~~~

The block's supply pins are its TopMetal1 straps, 33 of VDD and 33 of VSS,
vertical, 2.2 um wide and 1,092.86 um long, with one strap of each net every
50 um. The sign-off IR-drop analysis feeds every strap as an ideal supply over
its whole length. In the SoC a strap is fed only where a TopMetal2 strap of
the same net crosses it, every 100 um, through five TopVia2 cuts (Cutbank-ASW
integration notes, section Power grid). The drop along the TopMetal1 strap
between two crossings and through the cuts comes on top of the sign-off
figure, and is derived here.

The load is taken as uniform along the strap, and each segment between two
crossings is fed at both ends. The worst point then lies midway, where::

    dV = I_seg x R_seg / 8,    R_seg = R_sq x p / w

I_seg is the current drawn along one segment, p the crossing pitch and w the
strap width. Each crossing passes about I_seg through its cuts.

=====================  ===============  ================================================
Input                  Value            Source
=====================  ===============  ================================================
supply                 1.20 V           typical corner
power                  51.65 mW         sign-off of run r14, typical corner, testbench
                                        workload run
current I per rail     43.04 mA         power over supply
straps per net N       33               final DEF of run r14
strap length L         1,092.86 um      final DEF of run r14
strap width w          2.2 um           final DEF of run r14
crossing pitch p       100 um           Cutbank-ASW integration notes
R_sq of TopMetal1      0.021 ohm/sq     the kit's technology LEF (RESISTANCE RPERSQ),
                                        the maximum of RSTM1 (minimum 15, target 18,
                                        maximum 21 mohm/sq) in the SG13G2 Process
                                        Specification, section 2.13
TopVia2                2.2 ohm a cut    the kit's technology LEF, the maximum of RTV2
                                        (0.5, 1.1, 2.2 ohm) in section 2.14 of the same
                                        document
=====================  ===============  ================================================

The sign-off power is taken because its workload run sends frames back to back
and draws more than full load (31.24 mW in run r08). The uniform share spreads
the current evenly over the straps and along them, so I_seg = I / N x p / L.
The worst segment comes from the sign-off's power of every instance in the
same run, given to the nearest VDD strap (an SRAM spread over its outline) and
summed over a 100 um window along each strap. It is 0.427 mW (0.356 mA) on the
strap at x = 360.08 um, three times the uniform share.

=====================  ==================  ==================
Per segment            Uniform share       Worst segment
=====================  ==================  ==================
I_seg                  0.119 mA            0.356 mA
R_seg                  0.955 ohm           0.955 ohm
strap, I_seg R_seg/8   0.014 mV, 0.001%    0.043 mV, 0.004%
cuts, I_seg x 2.2/5    0.052 mV, 0.004%    0.157 mV, 0.013%
=====================  ==================  ==================

The 3% limit (Budgets, Static IR drop) counts within the block. Applied here
to the whole path from the SoC's supply to the cells, it still holds with 2.5%
given to the top.

==================================  ===================  =======================
Part of the path                    Drop, worst point    Source
==================================  ===================  =======================
block, from ideal TopMetal1 straps  0.506 mV, 0.042%     sign-off of run r14,
to the cells                                             VSS (VDD 0.482 mV)
TopMetal1 between two crossings     0.043 mV, 0.004%     worst segment above
TopVia2 cuts at a crossing          0.157 mV, 0.013%     worst segment above
the top, from its supply to the     30.0 mV, 2.5%        share given to the top
TopVia2 cuts
total                               30.7 mV, 2.56%       limit 36 mV, 3%
==================================  ===================  =======================

The inputs come from release 1.0. Release 1.1 draws 51.62 mW at sign-off and
its own drop is 0.505 mV (run r19), so the figures above change by 0.2% of
their values or less.

The sheet resistance of TopMetal1 rises by 3,700 ppm/K (section 2.13 of the
process specification), so at 125 C the strap's drop is 37% higher (0.058 mV
for the worst segment), which changes the total by less than 0.01%. A strap
fed only at its two ends would add 1.70 mV (0.14%) with the uniform share, so
the 100 um pitch is not critical.

Floorplan and clocking
----------------------

The block is a rectangle 1.5 times as wide as it is tall, with a fixed outline
of 1,670.88 x 1,115.10 um (1,863,198 um2). The macros stand along the edges
with 40 um halos, pins facing the core.

The outline was sized once, from the netlist of the frozen RTL, and is given as
numbers in the floorplan settings, so that a later netlist keeps the rectangle
that the SoC reserves. The floorplan then reports its utilization against the
fixed core.

==========================  ==============================================
Step                        Value
==========================  ==============================================
cells and macros            954,832 um2 (synthesized netlist, 28,687 cells)
core area at 53%            954,832 / 0.53 = 1,801,570 um2
margins                     10 um, rounded up to a whole site (10.08 um)
                            and a whole row (11.34 um)
die height h                (1.5 h - 2 x 10.08) (h - 2 x 11.34) = core area
core                        1,650.72 x 1,092.42 um, 3,439 sites of 0.48 um
                            by 289 rows of 3.78 um
core box                    (10.08, 11.34) to (1,660.80, 1,103.76)
die box                     (0, 0) to (1,670.88, 1,115.10), width over
                            height 1.498
utilization                 52.95% of the core
==========================  ==============================================

=====================  ================================================
Region                 Contents
=====================  ================================================
north, from the west   u_lb_ref.u_hi, then u_lb_ref.u_lo (R0, pins south)
north-east corner      u_winner.u_ram (R0, pins south)
south, from the west   u_lb_tgt.u_hi, then u_lb_tgt.u_lo (MX, pins north)
west, middle           pixel input pins, input queue, write drivers
centre band            rotators, weight generators, lanes, west to east
north-east             winner, read-out, disparity pins (east edge, upper
                       half)
south channel          `clk`, `aclk`, `rst_n`, `aresetn` in a 60 um channel
                       between u_lb_tgt.u_hi and u_lb_tgt.u_lo
south-east             register file, AXI4-Lite and scan pins
=====================  ================================================

Signals route on Metal1 to Metal5. The grid uses Metal1 rails, Metal5
horizontal straps, which also cross the SRAMs' Metal4 supply pins, and
TopMetal1 vertical straps, whose shapes are the block's supply pins. TopMetal2
stays empty for the SoC. The clock trunk runs on Metal4 and Metal5 from the
south channel to the centre, with a double-width, double-spacing rule on
both layers. The layouts of releases 1.0 to 1.3 do not carry it, because the
tree stage gave the rule its layers as one range, which is not taken; release
1.4 names each layer. The pins were placed by edge for release 1.0, and a
later layout takes each pin's layer and shape from release 1.0's abstract.

The SRAM clock pins are clocked early by a tap off the trunk, and the
registers that capture the 512x64 macros' reads are clocked late, so that the
read path meets the 144 MHz grade (see Speed grades). The lead also covers
part of the macros' input hold (0.9 to 1.1 ns at the slow corner), and delay
cells pad the rest.

Clock tree
~~~~~~~~~~

The tree is built for power, because its buffers and the flops' clock pins
draw over half of the standard-cell power at full load, and 80% of the
buffers' power lies behind the clock gates, where it follows their enables.
The clock tree stage (``flow/cts.tcl``, settings in ``flow/config.mk``) runs
in these steps:

#. Each clock gate that drives flops alone moves to the centre of its flops
   and is legalized there. The datapath gate, which clocks other gates,
   stays where placement put it, since it is a branch of the trunk.
#. The tree is built with sg13g2_buf_4 leaves of at most eight sinks (the
   library's fanout limit) within 150 um, a slew aim of 0.15 ns at the slow
   corner, a skew bound of 0.15 ns, an sg13g2_buf_8 root, and buf_2 to
   buf_16 above the leaves, sized by load, so that the trunk's long wires
   get large cells and the gated subtrees small ones. Routing adds more skew
   to the buf_4 leaves than the builder reserves: a bound of 0.2 ns left
   0.347 ns after routing (run r42). A buf_4 leaf draws 2.7 uW of internal power at
   full load where the buf_8 that the builder picks for its own slew aim of
   84 ps draws 3.7 uW. The flops of one gate span 73 by 87 um at the median,
   and a span of 80 um cut them into leaves of 4.4 sinks on average.
#. A single-load tree buffer ahead of the gates, whose two nets together
   span at most 200 um, is taken out only where its branch's earliest
   register, less the buffer's delay, comes no earlier than the clock's
   earliest register. The builder's single loads balance their branches,
   and on release 1.5's layout none qualifies.
#. ``clock_balance`` buffers at the root of `aclk` bring its mean register
   arrival to that of `clk`, since paths between the clocks are timed in one
   `clk` period.
#. The tree is built with the line buffers' capture gates hung from the
   datapath gate, where release 1.6 clocked them, since as sinks of the root
   they made the builder's trunk 0.17 ns later everywhere (run r51). After
   the build the last clock balance buffer is sized, or taken out and the one
   before it sized, to bring `aclk`'s mean nearest its aim.
#. A ``clkbuf_capture_late`` buffer goes under each clock gate of the
   registers that capture the 512x64 macros' reads, so that they are clocked
   near the latest register. From release 1.7, each line-buffer pair's two
   capture gates and the clock pins of its 512x64 and 512x16 macros hang from
   one ``sram_branch`` buffer (sg13g2_buf_8 or buf_16), taken from the tree
   net that puts the macros' pins 0.545 ns before the capture target, so that
   the read paths share the tree down to that buffer. A net whose driver the
   branch would slow past the tree's slew aim is tried with that driver at
   sg13g2_buf_8 and buf_16 before it is ranked, since the nets near the root
   give the earliest pins (run r55). The 512x64 macros'
   ``sram_clock_tap`` buffers stand at their pins and take the largest of
   buf_4 to buf_16 whose slew stays in the clock-to-output table's best
   range; the two-port macro keeps a tap sized for its target (see Speed
   grades). All stay, with dont_touch.
#. The trunk's nets take the double-width, double-spacing rule on Metal4
   and Metal5, and the timing repair follows.

Routing made `aclk`'s mean arrival 0.05 to 0.08 ns later against `clk`'s than
the clock tree stage's estimate (run r42). The ECO stage (``flow/eco.tcl``)
therefore balances the two again on the sign-off command's parasitics, before
its repairs: it takes out buffers of the balance chain while `aclk` is later
than `clk` by more than half a buffer's delay, and then resizes single chain
buffers among sg13g2_buf_2 to buf_16 while that brings the two means closer,
until they lie within 0.0125 ns at the slow corner. From release 1.7 it aims
`aclk`'s mean 0.02 ns after `clk`'s, as release 1.6 had it, since the
configuration crossings from u_regs into u_pix_in otherwise take more delay
cells (run r52). While the span is over 0.58 ns, it then enlarges buffers on
the clock path of the latest ordinary register, one change at a time, keeping
a change that brings that register earlier without making any register later
by 3 ps or the earliest register earlier, and stops when the capture
registers are the latest. Last, it resizes the SRAM taps, branch buffers and
late capture buffers, one change a round, for the most read slack from the
SRAMs while the span over every register and SRAM clock pin stays within
0.58 ns.

The ECO stage reads the span on the parasitics of the layout before its own
changes are routed, 0.016 to 0.02 ns under the final layout's, and its moves
can leave it over 0.6 ns (0.640 ns on the layout of run r56). A span trim
(``flow/span_trim.tcl``) therefore follows it in two passes. Each pass
extracts the routed stage before it as the final stage does, measures the span
over every register and SRAM clock pin as the integration check does, and
changes the clock paths of the SRAM clock pins and of the registers that
capture their reads, one change a round: a tap, capture delay buffer or tree
buffer below a capture gate resized among sg13g2_buf_1 to buf_16, or a buffer
put in ahead of one of them or of an SRAM clock pin. A round takes the change
that lowers the span, less a credit for each SRAM's read slack over 0.065 ns,
and no change takes an SRAM's read slack under 0.065 ns. The rounds stop at a
span of 0.58 ns. The second pass corrects the first one's estimates of the
buffers that it put in, which have no extracted wires until routed. Each pass
then repairs hold in both modes as the ECO stage does and routes the changed
nets. On the layout of run r58 the span is 0.587 ns at the slow corner.

A slew aim of 0.20 ns gave fuller leaves and 0.5% less power at full load,
but moved the mean `clk` arrival 0.2 ns later than release 1.4's (run r41).

Spare cells
~~~~~~~~~~~

Spare gates for metal-only changes stand in 39 groups over the standard-cell
area. Each group lies in one row and is 42.72 um wide. It holds two
inverters, two NAND2, two NOR2, an AND2, an OR2, a MUX2, two buffers and a
flip-flop with reset (sg13g2_dfrbpq_1), all of the smallest drive, and three
tie-low cells for their 22 inputs. No tie cell drives more than eight pins,
the library's fanout limit. The flop's D, clock and reset pins are tied low
as well, so its output holds 0 and it joins no clock tree and no scan chain.

The set is sized at about 1% of the standard-cell area of release 1.0, which
counts logic, clock tree, repair and antenna cells but no fill cells and no
SRAMs.

=============================  ====================================================
Step                           Value
=============================  ====================================================
standard-cell area, 1.0        594,332 um2 (run r14)
target, 1%                     5,943 um2
group                          12 gates of 139.71 um2 and 3 tie cells of 21.77 um2,
                               161.48 um2
groups at the target           5,943 / 161.48 = 36.8
band between the macro halos   9 x 4 groups, pitch 183.41 x 149.52 um over
                               (10.08, 242.68) to (1,660.80, 840.74)
south-east rows                3 groups, pitch 176.32 um over (1,131.84, 11.34) to
                               (1,660.80, 64.26)
total                          39 groups, 585 cells, 6,298 um2, 1.06% of the 1.0
                               standard-cell area and 0.35% of the core
=============================  ====================================================

The band takes the 36 groups nearest the target on a regular grid. On that
grid alone the register file's AXI4-Lite front end, which stays in the 14 rows
below the south-east placement blockage, lay up to 361 um from the nearest
group, so three more groups stand in those rows.

The groups are placed after the clock tree. Placed before legalization, they
had shifted the cells that the tree was built on, and the tree's part that
runs while the datapath clocks are stopped drew 0.085 mW more at idle (run
r19). Each group therefore goes to the free position nearest its grid point,
within 100 um along the row and the eight nearest rows, where it covers no
clock tree cell, clock gate or register. Those stay locked while the other
cells make room, which moved none of them more than 9.5 um. The groups then
lie up to 101 um from their grid points. On the final layout of run r19 every
register of the pixel input, the weight generators, the lanes, the winner
buffer, the read-out and the register file lies within 221 um of a group, and
95% of each unit's registers within 189 um (Manhattan distance to the group's
centre).

Placement by unit
~~~~~~~~~~~~~~~~~

The picture shows the final layout of release 1.1 (run r19), drawn by ``make
picture-units``, with the cells of each unit in their own colour, the macros
as outlines and the ports on the die edge.

.. image:: images/cutbank_asw_units.png
   :width: 100%

Synthesis is flat, so only registers, clock gates, macros and the SRAMs' tie
cells keep their hierarchical names. Any other cell takes the unit that is
most common among the named cells first reached in its fan-out, searched up
to eight levels deep, and otherwise in its fan-in. Of 33,979 cells, 5,560 are
named, 24,716 follow their fan-out, 1,640 their fan-in, 1,388 are clock-tree
cells and gates and 585 are spare cells (magenta). 90 remain unattributed,
the input ports' antenna diodes among them, which drive nothing. The regions
come from the floorplan table: the centre band lies between the south macros'
top edge (y = 202.68 um) and the lower edge of u_winner.u_ram (y = 880.74 um),
and west and east are thirds of the die width. The extent holds the middle
90% of a unit's cells.

================  =====  =============  ============  ==========  ===========  =====
Unit              Cells  Centroid (um)  x extent      y extent    Region       Share
================  =====  =============  ============  ==========  ===========  =====
u_pix_in          2,486  355, 489       28 to 1,113   301 to 697  west         71%
u_lb_ref          2,020  610, 745       234 to 1,041  539 to 868  north        94%
u_lb_tgt          1,956  572, 352       210 to 992    248 to 576  south        91%
u_weight_vref     1,836  547, 470       371 to 785    331 to 709  centre band  100%
u_weight_vtgt     1,709  527, 356       345 to 744    293 to 425  centre band  100%
u_weight_href     1,665  1,175, 518     1,062 to      372 to 622  centre band  100%
                                        1,271
u_weight_htgt     1,498  1,135, 455     1,015 to      342 to 527  centre band  100%
                                        1,270
g_lane[0].u_lane  8,033  1,061, 532     404 to 1,628  266 to 818  centre band  99%
g_lane[1].u_lane  7,272  906, 644       195 to 1,557  482 to 803  centre band  100%
u_winner          556    1,430, 806     1,225 to      731 to 837  north-east   97%
                                        1,624
u_disp_out        473    1,341, 731     927 to 1,656  512 to 815  north-east   66%
u_regs            1,570  1,101, 268     965 to 1,238  21 to 365   south-east   44%
u_sched           833    865, 601       720 to 990    463 to 720  none
================  =====  =============  ============  ==========  ===========  =====

The placement follows the planned flow from west to east. The input queue
stands at the pixel pins, the capture registers of each line buffer run along
their own macros, the rotators, the vertical weight generators and the
vertical passes of both lanes lie west of the centre, and the horizontal
weight generators and horizontal passes lie east of it, between the line
buffers. The winner buffer lies under its macro, and the read-out's output
queue stands at the disparity pins.

Three groups lie away from the plan, and none of them for timing:

* The settings copy of u_pix_in stands beside the weight generators that it
  feeds, so about 30% of u_pix_in lies east of the west third.
* The register file's settings bank lies next to that copy (241 nets join
  them), and only its AXI4-Lite front end (read data, responses and ready
  flags) stands at the AXI4-Lite pins, so 44% of u_regs falls in the
  south-east region.
* The read-out's row and frame registers lie in the centre beside the
  scheduler and the input queue that they control.

Before run r12 the placement differed in two places. Lane 0's horizontal
pass, the target horizontal weights and the target line buffer's horizontal
window filled the south-east corner below the band (40% of u_weight_htgt in
the band), and lane 0's column tag line ran up the 107 um channel between
u_lb_ref.u_lo and u_winner.u_ram to y = 1,032 um. The timer, run on that
placed layout at the slow corner with ideal clocks, gave at least 1.95 ns of
setup slack on every path through those groups (worst overall +0.97 ns, on
the SRAM read capture), so timing did not put them there. The placer spreads
cells evenly, and the corner and the channel, with about 3,300 cells of room,
took the most loosely bound groups. Run r12 closed both areas with placement
blockages (PLACE_BLOCKAGES in the placement settings), leaving the 14 rows
along the south edge that keep the AXI4-Lite front end at its pins. Both lanes
and the horizontal weights then lie in the band (99% and more), and the
routed wire length fell from 1.5366e6 to 1.5321e6 um.

Budgets
-------

Line time
~~~~~~~~~

At 120 MHz and 60 frames of 250 line times, a line time is 8,000 cycles. With
LANES = 2 and a range of 32, a row takes 16 passes of 380 columns (6,080
cycles), 376 write cycles for the incoming row and about 30 cycles from the
last pass's last column to the first read-out read, about 6,490 cycles (81%).
A post-filter that accepts a row in A cycles lengthens pass 0 to about A + 4
cycles, so the row stays within 8,000 cycles while A is at most 1,800. The
testbench's workload run prints the measured figure as ``FIGURE
cycles_per_row``.

The last five rows of a frame (235 to 239) need no new input and are processed
in the vertical blanking, about 32,500 cycles against 80,000.

SRAM read path
~~~~~~~~~~~~~~

8.333 - 0.25 - 1.05 x 6.50 = 1.26 ns remain for the wire to the capture
register, its setup (0.29 ns for a scan flop) and skew, plus the SRAM clock's
useful skew. At 144 MHz the same sum leaves -0.13 ns, and the lead of the SRAM
clock over its capture registers must make up the rest (see Speed grades).

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

At most 2.7 ns at the slow corner for both clocks, with 5% derate: pin to
centre 0.8 ns, branch 0.6 ns, unit gate 0.35 ns, distribution 0.35 ns, stage
gate and leaf 0.45 ns, with about 0.15 ns in reserve. Skew stays within 0.6 ns
over the flops of both clocks.

Static IR drop
~~~~~~~~~~~~~~

At most 3% of each rail, counted within the block.

Speed grades
------------

The SoC's 72 frames-per-second mode of the same 376 x 240 stream needs a line
time of 8,000 cycles at 144 MHz (`clk` 6.944 ns, `aclk` 13.889 ns, still `clk`
divided by two and synchronous to it). Parts at 120 MHz stay in production, so
one layout serves both grades: it is built against the 144 MHz constraints and
signed off in full at both frequencies, with the same pins and outline. The
row takes the same 7,224 cycles at either frequency.

Budgets
~~~~~~~

The port budgets stay in ns, because the rectifier, the post-filter and the
AXI4-Lite master keep their delays at the faster clock: pixel input 3.3 ns,
disparity output 3.75 ns, AXI4-Lite 8.3 ns. At 144 MHz `aclk` runs at 72 MHz,
which the SoC's AXI4-Lite master must meet, and the AXI4-Lite inputs keep
13.889 - 8.3 = 5.59 ns inside the block against 8.37 ns at 120 MHz. The scan
ports keep 40% of their clock's period. Uncertainty (0.25 ns setup, 0.05 ns
hold), the 5% derates, the corners and the layers are those of the 120 MHz
grade.

SRAM read path at 6.944 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

At the slow corner, with 10 fF on the output and a clock slew of 0.06 ns, the
512x64 macros' clock-to-output is 6.46 ns (6.78 ns with the late derate), the
512x16 macros' 6.29 ns and the two-port macro's 6.40 ns. With the capture
flip-flop's setup of 0.32 ns and the 0.25 ns uncertainty, the read path of a
512x64 macro meets setup at 6.944 ns when::

    E(capture) - L(SRAM clock) + CRPR >= 6.78 + 0.32 + 0.25 - 6.944 = 0.41 ns

where E is the early clock arrival at the capture registers, L the late
arrival at the SRAM clock pin, and CRPR the credit for their common clock path
(0.03 ns up to release 1.6, since the SRAM clocks left the trunk after its
root buffer and the capture registers sat behind the datapath gate; about
0.10 ns from release 1.7, whose capture branches share the tree with the
SRAM clock pins down to the branch buffer). Release 1.5's layout leads
its capture registers by 0.32 to 0.34 ns there and misses by up to 0.065 ns
(run r46).

Clock lead and span
~~~~~~~~~~~~~~~~~~~

The skew target of 0.6 ns is read over every register and SRAM clock pin of
both clocks, at late arrival with the derate, so that a designed SRAM lead
stays within it. With the capture registers at the latest arrival L of any
register, the SRAM clock pins can come 0.6 ns earlier at most, and the early
arrival at the capture registers is about 0.905 L at the slow corner (0.95
over 1.05). The best read slack is then about::

    0.905 L - (L - 0.6) + 0.03 - 0.41 = 0.22 - 0.095 L

which is +0.05 ns for L = 1.8 ns and +0.03 ns within a span of 0.58 ns, with
release 1.6's credit; each 0.1 ns of common path adds about 0.0095 ns. The
layout therefore:

#. clocks the capture registers of the 512x64 macros late (useful skew), by a
   buffer between each of their clock gates and its subtree, near the latest
   register; the 512x16 and two-port macros keep their read slack without it,
#. taps every SRAM clock pin off the trunk for one target, 0.56 ns before the
   mean of those capture registers (the faster macros 0.04 ns later, so that
   they do not open the span), and sizes each tap for it,
#. sizes the taps and the capture buffers again in the ECO stage, on the
   sign-off command's parasitics, for the most read slack while the span stays
   within 0.59 ns.

On release 1.6's layout the span is 0.578 ns at the slow corner, and the
512x64 macros' reads miss by 0.020 ns (runs r48, r49): their taps arrive
0.04 ns after the two-port macro's, which opens the span, and a tap at the
macro pin lands either on one level of the tree or about 0.2 ns earlier on
the next, with no size between them (run r47).

Release 1.7: common clock path, span and clock slew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In full, the read path's slack at the slow corner is::

    slack = T + E(capture) - L(SRAM clock) + CRPR - t(clock to output) - t(setup) - 0.25 ns

Three levers were derived in this equation and each built as a layout of its
own from release 1.6's flow, judged at the ECO stage's input on the sign-off
command's parasitics (run r51):

=====================  ==========================================  ============  ============
Lever                  What it changes                             Derived       Measured
=====================  ==========================================  ============  ============
a, span at both ends   capture registers the latest sinks, the     +0.01 to      +0.004 ns
                       faster macros' taps 0.08 ns later, late     +0.02 ns
                       leaves upsized
b, common clock path   the 512x64 macros' capture gates and their  +0.07 ns      +0.12 to
                       macros' taps on one branch of `clk`                       +0.14 ns
c, SRAM clock slew     taps at the pins, sized for the least       +0.004 to     +0.003 ns
                       clock-to-output                             +0.005 ns
=====================  ==========================================  ============  ============

Lever b takes the capture gates off the datapath gate (RTL: their enable is
``read_done & datapath_en`` on `clk`), so the common path runs to the branch
buffer, about 1.0 ns of late arrival in place of 0.275 ns, and its own delay
is common too: the credit grew from 0.026 to about 0.10 ns. Lever a's pull-in
moved the routed latest registers by 0.003 ns for 0.45 mW at full load and
0.09 mW idle, and lever c's sharper edge is worth a few ps, since release
1.6's pins already saw 0.044 ns of slew, not the 0.095 ns assumed. Release 1.7
takes lever b, with c's slew-sized taps as the tree stage's first choice and
a's late-branch idea in the ECO stage, where it reads the routed tree
(run r52).

Each line-buffer pair (reference, target) has one branch buffer
(``sram_branch``), hung from the `clk` tree at about 0.79 ns at the slow
corner, that drives the pair's two capture gates and the taps of its 512x64
and 512x16 macros. No other clock gate lies between the branch point and an
SRAM clock pin, so input-stream writes keep their clock; the capture gates
open only in release 1.6's capture cycles, in both modes (clock gate checker
and scan capture run; equivalence proof against release 1.6).

On release 1.7's layout (run r52) the worst 512x64 read, u_lb_ref.u_hi into
u_lb_ref.capture_b[15], has these terms at the slow corner at 144 MHz: L =
1.22 ns at the SRAM pin (slew 0.10 ns), t(clock to output) = 6.80 ns with the
late derate, E = 1.64 ns at the capture register, CRPR = 0.10 ns, t(setup) =
0.32 ns and 0.25 ns of uncertainty, which leave +0.08 ns. The ECO stage sized
that macro's tap down to sg13g2_buf_1 for the span, which took back lever c
there (0.10 ns of slew in place of 0.06 ns). The span over every register and
SRAM clock pin is 0.603 ns at the slow corner, 0.003 ns over the 0.6 ns
target: the capture registers end within a few ps of each other and of the
latest ordinary registers, and the ECO stage's estimate, on the parasitics
before its changes are routed, reads the span about 0.01 ns narrower than
sign-off (run r52).

The capture registers stay at the macros' pins. The lead moves the SRAM input
paths too: their setup keeps over 3.6 ns at 144 MHz, and their hold, up to
1.05 ns at the slow corner in the kit's SRAM views, improves with an earlier
SRAM clock. The kit's fast SRAM view is at -55 C. The delay cells that pad the
SRAM inputs are placed by the hold repair of the new layout, only where hold
at the slow and fast corners asks for them.

Macro cycle time
~~~~~~~~~~~~~~~~

The kit states no minimum cycle time for the macros: their Liberty views hold
only a 0.4 ns pulse width check, and the datasheets none. The 6.944 ns cycle
exceeds the 512x64 macros' clock-to-output (6.46, 3.85 and 2.37 ns) by 0.48 ns
at the slow corner, 3.09 ns at the typical corner and 4.58 ns at the fast
corner, and the 512x16 and two-port macros' by more. The 144 MHz grade assumes that the
macros recover within that cycle, which no run here shows.

Next limit
~~~~~~~~~~

The 512x64 macros' read path sets the grade. Within the 0.6 ns span the read
slack falls by about 0.1 ns for every 1 ns of clock insertion delay, and a
faster grade needs a macro with a shorter clock-to-output, a capture flop
without the scan multiplexer's setup, or a skew target that leaves the SRAM
clocks out.

Lane count
----------

The first synthesis of the full design (slow corner, registers kept) gave
28,521 cells with LANES = 2 and 35,895 with LANES = 3, against the planned
32,000. LANES = 2 comes nearer and is the value used. It meets the line budget
with a row of about 6,490 cycles. The figures come from runs r01 and r02 of
the run table.
