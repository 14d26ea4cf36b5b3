Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below was worked through as a concrete
case, and the plan was corrected. The findings S1 to S4 come from a second
reading of the plan and were settled in the specification before the affected
RTL was written. The last column names the bench run, assertion or flow run
that covers each finding, and says where that run is still to come.

Bench runs are the `+test=` runs of the top-level testbench, described in
the testbench's own document. Findings F1 to F6 concern STATUS bit 4,
`frame_done`, added in release 1.2 by a metal-only change. Release 1.3, the
second metal-only change, corrects F6 and adds REVISION (F7 to F12). Both
changes were made as patches at the time, and their tests now stand in the
one testbench in ``tb/`` that release 1.4 folds them into. The make targets
that rows F1 to F12 name are those of release 1.3's commit (84c80f2). Findings P1 to P9
are the risks of the release 1.4 respin, and Q1 to Q16 those of the release 1.5 respin,
which recovers power with a new clock tree, tighter clock gate enables and operand
isolation in front of the lanes' operand registers. G1 to G10 are the risks of release
1.6, which adds a 144 MHz speed grade to the same layout, and H1 to H10 those of release 1.7,
which moves the line buffers' capture gates to a branch of `clk` of their own so that the
144 MHz grade closes on a new layout. J1 to J6 are the risks of the head's new layout, in
which each handshake output is also held low by its domain's synchronized reset, and K1
to K3 those of its timing views and of the span trim that brings its clock span under 0.6 ns.

.. list-table::
   :header-rows: 1
   :widths: 5 9 34 30 22

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - The row start rule used min(y + 4, 239). With height 16, row 12 waits
       for row 16, which never comes, and the engine deadlocks.
     - Rows wait for min(y + 4, H - 1), with H copied at the frame's start.
     - bench `narrow` (heights 8 to 16) and `random`; the full-height run
       `fullheight` (make check-fullheight)
   * - R2
     - serious
     - Nothing drained the horizontal window, so the last four columns of a
       row's last pass waited for the next frame.
     - Every pass ends with four flush columns that read nothing.
     - bench `narrow` (a single frame must deliver its last row), watchdog
   * - R3
     - serious
     - Port A of the winner buffer had two readers at each row boundary.
     - The read-out starts after the last winner write, and the next row's
       pass 0 trails it column by column.
     - assertions in `asw_winner` (one port A user a cycle, ports A and B
       never on one address), active in every bench run
   * - R4
     - serious
     - A frame's last row came out only when the next frame started.
     - The last row's read-out runs with no following pass; a row with no
       pending read-out starts at once.
     - bench `narrow` (single frame), `align` (engine disabled after a frame),
       `core_reset` and `axi_reset` (first frame after each reset)
   * - R5
     - serious
     - A misplaced flag or a reset released mid-frame left the pixel count
       misaligned for ever.
     - Pixels are dropped outside a frame until a flagged one; an early flag
       pads the frame with zeros; a missing flag sets an error.
     - bench `align`, `core_reset`
   * - R6
     - serious
     - Clearing `enable` mid-frame, or an AXI4-Lite reset alone, wedged the
       engine with ready low.
     - `enable` is sampled only at a frame's first pixel; a started frame runs
       to its end.
     - bench `align`, `axi_reset`
   * - R7
     - serious
     - With the clock pins east of the target macros the far sinks were over
       2,050 um away, and the insertion delay estimate was 2.73 to 3.17 ns.
     - Clock pins in a south channel near the middle; trunk on Metal4 and
       Metal5 with a double-width rule; a per-level insertion budget.
     - own clock check (make check-clock) on the routed design of run r07:
       1.789 ns insertion, 0.256 ns skew
   * - R8
     - serious
     - Widths below about 26 broke the winner buffer's port order.
     - Width is clamped to 64 .. 376.
     - bench `narrow` (width 64), `regs` (a smaller width reads back 64)
   * - R9
     - moderate
     - The weight generators saw lane 0's target column, so lane 1's weights
       were wrong.
     - The lane delay line carries the target pixels and both target weight
       sets.
     - every bench run compares each output word with the model
   * - R10
     - moderate
     - SRAM input hold of 0.9 to 1.1 ns at the slow corner against 0.35 ns
       of flop clock-to-output.
     - Early SRAM clocks by a tap off the trunk, delay cells for the rest,
       counted in the area.
     - routed hold in the full sign-off of run r07, +0.052 ns at the fast
       corner; the delay cells count in the area
   * - R11
     - moderate
     - Status was both kept and reset under a core reset, and one-cycle
       events could be missed by the slower clock.
     - Sticky status bits live in the `clk` domain, cleared by the core
       reset, read over a one-period path.
     - bench `core_reset`
   * - R12
     - moderate
     - A frame could start between two writes of a multi-word table update.
     - A `commit` bit; settings are copied at a frame's first pixel only when
       it is set.
     - bench `regs`
   * - R13
     - moderate
     - An asynchronous reset assertion could change flops that the other
       clock samples inside their setup window.
     - Superseded by S1: both edges of each reset are timed.
     - crossings check at sign-off; bench `core_reset`, `axi_reset`
   * - R14
     - minor
     - Range 0 gave zero passes; widths above 512 alias the column address.
     - Range, width and height are clamped.
     - bench `regs`
   * - R15
     - minor
     - The SRAM read budget used 6.45 ns of clock-to-output.
     - Budget restated with 6.50 ns and the scan flop's setup.
     - placed timing at the slow corner (run r01) and routed timing (run
       r07); the worst paths are these SRAM reads, +1.311 ns
   * - R16
     - minor
     - Five rows, not four, are processed after the last input row.
     - Figure corrected to about 32,500 cycles.
     - bench `workload`
   * - S1
     - serious
     - `aresetn` falling 0.1 ns before an `aclk` edge reached the settings
       and `commit` flops inside their setup window through the
       synchronizer's asynchronous assertion; `rst_n` dropped
       `pix_in_ready` and `disp_out_valid` at any moment.
     - Each reset passes two flops without asynchronous clear, and its whole
       domain resets synchronously from their output.
     - crossings check at sign-off; bench `core_reset`, `axi_reset`
   * - S2
     - serious
     - A post-filter taking one pixel every 21 cycles stretched the read-out,
       and pass 0 with it, to 7,900 cycles, and a row to over 13,600.
     - The interface requires the post-filter to accept a row within 1,800
       cycles of its first valid.
     - bench `workload`, run at one accepted word in four cycles
   * - S3
     - moderate
     - After a core reset alone, the core's copied settings and the
       registers could differ with no error.
     - After either reset no frame starts until `commit` is set again.
     - bench `core_reset`, `axi_reset`
   * - S4
     - moderate
     - A setting written while a commit was pending was copied half updated.
     - While `commit` is 1, writes to settings are refused with SLVERR;
       writing 0 to `commit` cancels.
     - bench `regs`
   * - N1
     - not taken
     - Choosing LANES to come nearest 32,000 cells would add a lane only to
       reach a size.
     - The statement of work accepts two or three lanes and gives 32,000
       cells as an estimate, so the lane count is set within that range from
       the first synthesis; a third lane makes a row faster. The energy of a
       row does not depend on the lane count, so the power ratios hold for
       either.
     - cell count at the first synthesis (specification, Lane count)
   * - F1
     - serious
     - A frame end on the edge where a write clears `frame_done` must leave
       the bit at 1, and a read on the edge that sets it must return the
       value before.
     - The set has priority over the clear in the register's next state.
     - bench `regs`: frame ends swept from 2 edges before to 2 after the
       clear's edge, reads swept from 1 edge before to 2 after the set;
       a copy in which the clear wins fails at offset 0
   * - F2
     - serious
     - The clear is registered on `aclk` and is high for two `clk` cycles.
       Acting on both, it loses a frame end on the first of them.
     - A second flop, `clear_done_taken`, lets the clear act on its first
       `clk` cycle only.
     - bench `regs` sweep at offsets 0 and 1; a copy whose clear acts on
       both cycles fails there (status 0x2 at offset 0)
   * - F3
     - serious
     - A clock gate in front of the new register whose enable misses the
       set or the clear would leave a stale bit.
     - The three new flip-flops take ungated leaves of their clock trees,
       with the hold term in their data logic. The ECO stage stops on a new
       register that the patched synthesis puts behind a gate.
     - run r22 (leaves named and traced to the port through buffers alone);
       equivalence and RTL checks of the ECO layout
   * - F4
     - moderate
     - A new flip-flop on a scan chain would change the chain lengths that
       the SoC's test program uses.
     - The spares are plain flip-flops without a scan input. The chains and
       their lengths are release 1.1's.
     - own scan check on the ECO netlist, with release 1.1's chain report;
       gating check counts the three flops as ungated
   * - F5
     - moderate
     - The spares stand up to 400 um from the logic they join, and long new
       wires or a late leaf can break hold at the fast corner.
     - The ECO stage times every patched data pin with the clock pin
       tolerance between the clocks, and puts spare buffers in front of a
       pin under its 0.12 ns margin.
     - run r22 (two buffers on `clear_done_taken`); sign-off hold at the
       fast corner in both modes of the ECO configuration
   * - F6
     - moderate
     - The clears of `sof_early` and `sof_missing` also act on both `clk`
       cycles, so an error flag raised on the first is lost, which the
       "event wins" rule does not allow.
     - Release 1.2 left it unchanged. Release 1.3 corrects it in metal
       only: two flip-flops, `clear_early_taken` and
       `clear_missing_taken`, let each clear act on its first `clk` cycle,
       as `clear_done_taken` does for bit 4. The interface document states
       the erratum of releases 1.0 to 1.2.
     - bench `align`: errors swept from 2 edges before to 2 after the
       clear's edge for bits 2 and 3, alone and together; the release 1.2
       RTL fails at offset 0 (``make eco13-bench-bad``, case
       clear_both_cycles)
   * - F7
     - moderate
     - One write of 1 to bits 2, 3 and 4 must clear all three on one edge,
       and an event of any of them on that edge or the next must leave
       that bit at 1 without holding the others.
     - Each bit has its own registered clear and its own first-cycle
       flip-flop, so the three act alike and apart.
     - bench `align`: clears of bits 2 and 3 together and of bits 2, 3 and
       4 in one write, each swept against the events of every bit it
       clears, meet offsets 0 and 1, the clear's two `clk` cycles, for each
       bit; `regs` repeats one write of bits 2 to 4 in the back-to-back case
   * - F8
     - moderate
     - The closest pair of writes that the AXI4-Lite port accepts comes
       three `aclk` cycles apart. A first-cycle flag that outlived the
       first clear would swallow the second one.
     - Each first-cycle flip-flop follows its clear one `clk` cycle later,
       and the registered clear is low for four `clk` cycles between two
       accepted writes, so every clear acts once.
     - bench `regs`: two clears six `clk` edges apart with an error and a
       frame end between them; a copy whose flag holds fails
       (case clear_taken_held)
   * - F9
     - moderate
     - `aresetn` while a clear is in flight, and a clear accepted while
       `rst_n` holds the core, must neither lose an event nor clear a bit
       that the reset left alone.
     - The clear is registered before the synchronized `aresetn` can take
       effect, so it keeps its full length. The first-cycle flip-flops are
       reset with the core, whose status bits read 0 through the reset.
     - bench `axi_reset` (clear across `aresetn`, case axi_reset_clears),
       `core_reset` (clear during `rst_n`, and the sticky bits cleared on
       the exact edge that the interface document gives, case
       reset_edge_late)
   * - F10
     - minor
     - REVISION must read its value whenever the port accepts a read,
       during `rst_n` and on the first edge after `aresetn` ends, and a
       write to it must change nothing and be answered OKAY.
     - The value is a constant behind the read address decode and has no
       register, so neither reset reaches it.
     - bench `regs`, `core_reset` and `axi_reset`; copies with another
       value or with SLVERR fail (cases revision_value, revision_slverr)
   * - F11
     - moderate
     - A later metal-only change must be able to set another release
       number without a new register or a base-layer change.
     - The decode of 0x30 is one net, and each bit that reads 1 is an
       inverter and a NAND gate on spare cells, whose decode input a later
       change moves to a high tie net to clear the bit; a bit is set with
       the same two gates on free spares.
     - run r27 (the gates and the decode net in the ECO netlist); no later
       change has been made to try it
   * - F12
     - moderate
     - The two new flip-flops must take ungated leaves, meet hold at the
       fast corner, and stay off the scan chains, and their new clock wire
       must not upset the leaves' other sinks.
     - They take ``clknet_leaf_34_clk`` and ``clknet_leaf_23_clk``, and
       three spare buffers lengthen their short paths. They have no scan
       input. The clock slew that the second leaf's 138 um of new wire
       adds at the `rst_n` synchronizer is traced in the view comparison.
     - run r27 (assignment, hold rounds); sign-off hold of the release 1.3
       configuration in both modes; own scan and gating checks; view trace
       (``make eco13-trace-views``)
   * - P1
     - serious
     - Folding the patches of releases 1.2 and 1.3 into readable RTL by hand
       could change the function that those releases shipped.
     - The folded RTL is held to release 1.3's RTL, taken from its own
       commit, by a formal equivalence proof, with REVISION's value set to
       0x13 by one substitution that the proof's record shows.
     - ``make fold-equiv`` (EQUIVALENT) and ``make fold-equiv-bad`` (0x14
       is NOT-EQUIVALENT on three read data bits), run r32 and every CI run
   * - P2
     - moderate
     - The expected release number must be read by sign-off's bench, which
       compiles the design file's list without make, and by make's own
       runs alike, or a release could pass with a stale number.
     - The number stands alone in a package of its own in ``tb/``, first in
       the design file's bench list, which the Makefile also reads.
     - ``make bench-bad-revision``: a copy of the RTL that reads 0x13 fails
       sign-off's bench on the REVISION reads only (run r32); sign-off's
       bench in run r34
   * - P3
     - serious
     - The five flip-flops of releases 1.2 and 1.3 were spare flops on no
       chain. As scan flops in new places they must shift, keep the chain
       lengths balanced and not end a chain on a synchronizer.
     - Scan replaces every flop of the function, and the stitch splits
       each clock's flops into chains of equal length.
     - own scan check on the final netlist (8 of 8 chains intact, seven of
       684 on `clk`, one of 242 on `aclk`, run r34); sign-off's crossing
       and shift-mode timing checks (run r34); the chain order file of the
       hand-off (run r35)
   * - P4
     - moderate
     - The clock trunk's double-width, double-spacing rule named the two
       trunk layers as one range, which the database does not take, so the
       rule carried default widths in releases 1.0 to 1.3. Once in effect it
       must survive repair and routing.
     - The rule names each trunk layer by itself, and the trunk nets keep
       it from the tree through repair to detailed routing.
     - the routed database read back by ``make trunk-report`` (run r34); the
       sign-off routing check, which holds these nets to the LEF's spacing
       and notes it (run r34)
   * - P5
     - moderate
     - Taking the tie-high trees of the reset pins apart could disconnect a
       pin or leave a tie cell with more loads than the library allows, and
       tie repair could merge or move REVISION's ties.
     - Each constant net gets tie cells of at most eight loads among its
       loads. REVISION's ties and their nets are kept through synthesis,
       set dont_touch at the floorplan and left out of the tie stage.
     - ``make tie-report`` on the final layout (run r34); sign-off's
       structure, electrical, equivalence and LVS checks (run r34)
   * - P6
     - moderate
     - A REVISION bit that a later change sets in metal must find a tie
       net of the other value close to its reader, with no new cell.
     - Each bit's reader is moved to another REVISION bit's tie net or a
       spare group's low tie net.
     - the metal-only trial of 0x15 on the routed layout (run r37)
   * - P7
     - serious
     - The new clock tree could shrink the hold between `clk` and `aclk`
       below the 0.18 ns that the SoC is granted between the two pins.
     - The ECO stage repairs the paths between the clocks with the
       tolerance added to their hold uncertainty.
     - ``make integration-timing`` (fast corner, with its bad case of a
       late `aclk`, run r35); sign-off's hold in both modes (run r34)
   * - P8
     - serious
     - The SoC balances its tree to the block's mean clock arrival. A
       respin that moves it and leaves the integration notes' clock table
       as it was would skew every path across the block's edge.
     - The clock table is measured again for each corner in a session of
       its own, and each move beyond 0.05 ns is listed as a rebalance in
       the integration notes (Changes in release 1.4).
     - ``make integration-timing`` (run r35); own clock check (run r34)
   * - P9
     - moderate
     - The respin must keep the outline, pins and pin order of release 1.0
       and its port budgets. The pin placer, given the same edge regions,
       ordered the changed netlist's pins differently, and the new tree and
       hold repair raised one input's hold requirement by more than its
       interface's slack at release 1.0 (run r33).
     - The floorplan takes every signal pin's layer and rectangle from
       release 1.0's abstract, and the ECO stage repairs the inputs' hold
       with 0.18 ns beyond its margin.
     - ``make check-handoff`` (abstract and pins against release 1.0,
       port budgets by port group, run r35); sign-off's release run (run
       r36)
   * - Q1
     - serious
     - A saving made only while rows run lowers full load more than half
       load and idle. With full load 20.10 mW and idle 2.10 mW, half load
       at 11.78 mW reads 58.6%, and the sign-off engine, which read 59.8%
       on release 1.4, can pass the required 60%.
     - Bars on the absolute power at full and half load (5% lower each)
       and at idle (no higher), and on the 60% and 15% shares in both
       engines; every change judged at all three loads.
     - ``make check-power`` and ``make power-engine`` on release 1.4 (run
       r38) and release 1.5 (runs r43, r44); the clock tree trials at
       three loads (run r40)
   * - Q2
     - serious
     - The power check timed ideal clocks, so smaller leaves that slow the
       clock edge would raise the flip-flops' internal power unseen, and a
       clock tree bar could be met by moving power into the flip-flops.
     - The power check propagates the clocks on the routed SPEF, release
       1.4 is measured again that way as the base, and the clock tree
       buffers, clock gates and flip-flops are given apart and together.
     - ``make check-power`` (runs r38, r43); the clock tree report's power
       by part (runs r39, r44)
   * - Q3
     - serious
     - A rule of no single-load chains above the gates removes the
       ``clock_balance`` chain and the ``sram_clock_tap`` buffers: `aclk`
       arrives several buffer delays early, and the SRAMs lose their early
       clock. Taking out tree buffers that balance a branch made some flops
       0.27 ns early in a trial (run r40).
     - The balance and tap buffers stay; a single-load tree buffer is taken
       out only where its branch stays no earlier than the clock's earliest
       register. Bars on the two clocks' mean arrivals (0.05 ns apart) and
       on each mean's move against release 1.4 (at most 0.10 ns later).
     - ``make integration-timing`` with its bad case (run r44); the clock
       tree stage's log
   * - Q4
     - serious
     - The fixed testbench cannot see an enable change: a tightened enable
       stuck open, or one that misses a load, may change no port.
     - A bound checker compares each changed enable with release 1.4's and
       each gated register with release 1.4's next state, and is seen to
       fail on fourteen bad copies of the RTL. The RTL is proven equal to
       release 1.4's register by register, each clock gate taken as its
       flops' enable.
     - ``make check-gate-checks``, ``check-gate-checks-bad``,
       ``fold-equiv``, ``fold-equiv-bad``, ``fold-equiv-bad-open`` (run
       r41, and in CI); sign-off's bench, coverage and mutants (run r43)
   * - Q5
     - moderate
     - Isolation made for recovery would force the lanes' inputs in
       bubbles too, which adds transitions on 288 nets a lane at every row,
       while full load and the workload never have a lane beyond the
       range.
     - Isolation only while a lane is beyond the range, only in front of
       registers that already load on valid work, and judged in the narrow
       run. Its select follows the pass, so it never changes in a bubble.
     - ``make check-isolation`` and ``check-isolation-front-bad`` (runs
       r41, r43); ``fold-equiv-bad-open``
   * - Q6
     - moderate
     - Leaves of sg13g2_buf_4 at a slew aim of 0.15 ns at the slow corner
       can break the sign-off command's 150 ps clock-pin limit at the
       typical corner.
     - The aim was set from release 1.4's ratio of typical to slow slew
       (0.64); a trial at 0.20 ns was dropped for its insertion delay.
     - Sign-off's clock check, register clock pins at most 76 ps (run r43);
       the clock tree report's slews at three corners (run r44), which
       finds one clock gate's clock pin at 160.6 ps, over the 150 ps that
       sign-off holds registers to
   * - Q7
     - moderate
     - Slower clock edges raise the flip-flops' clock-pin internal power.
     - Judged by the propagated power check, group by group.
     - ``make check-power`` (runs r40, r43)
   * - Q8
     - serious
     - A new tree moves hold at every port and between registers, and the
       SoC balances its tree to the block's clock table.
     - Hold repair as in release 1.4; the clock table is rebuilt at three
       corners, each move over 0.05 ns named.
     - Sign-off's slack in both modes (run r43); ``make
       integration-timing`` and the port budgets (run r44)
   * - Q9
     - moderate
     - The SRAM tap buffers set the SRAMs' early clock, which the read
       paths and the SRAMs' input hold need.
     - The taps stay and keep their dont_touch; the clock table gives the
       SRAM lead on the `clk` mean beside release 1.4's.
     - ``make integration-timing`` (run r44); sign-off's slack (run r43)
   * - Q10
     - serious
     - An enable that misses one load changes the function, and an enable
       whose compare covers an unread constant register keeps that
       register, which the equivalence proof then cannot pair.
     - Each enable is open whenever release 1.4's was open and a flop
       would take a new value; the target line buffer's compares leave out
       its tag, which is tied low and read by nothing, and the checker
       asserts that the tag stays constant.
     - The fixed testbench (16 of 16, run r43); the checker and its bad
       copies; ``fold-equiv`` (run r41)
   * - Q11
     - serious
     - A gate behind which flops reset synchronously must be open during
       reset, or the reset does not act.
     - The datapath gate keeps its enable open during reset, and every new
       gate on registers with a synchronous reset (the scheduler's
       position, the frame size) includes the reset in its enable.
     - Bench runs core_reset and axi_reset; ``fold-equiv``, which compares
       each register's next state in reset too; ``check-xprop``
   * - Q12
     - moderate
     - The isolation cells add an AND and the select's fan-out to the
       paths into the lanes' operand registers, and the new enables add
       compares in front of their gates.
     - Measured on the placed and routed layout.
     - Sign-off's slack (run r43)
   * - Q13
     - moderate
     - The isolation cells switch with their inputs at full load.
     - The select stays open from the first frame on at full load; the
       cells' own power is measured.
     - ``make check-power``, other logic group (run r43)
   * - Q14
     - serious
     - A new tree can move `clk` and `aclk` apart at the fast corner and
       eat the 0.18 ns tolerance that the SoC is granted between the
       clock pins.
     - The ECO stage repairs the paths between the clocks with the
       tolerance added, as in release 1.4.
     - ``make integration-timing`` with its bad case (run r44)
   * - Q15
     - moderate
     - A constant load far from its tie cell: one stood 494 um away in
       release 1.4, because a group was halved by count alone.
     - The tie stage halves a group until its loads lie within 90 um, and
       the tie report and the metal-only REVISION stage fail any load more
       than 100 um from its tie.
     - ``make tie-report``, ``tie-report-bad`` and ``revision-bad`` (run
       r44); the tie stage of the REVISION trial (run r45)
   * - Q16
     - minor
     - The REVISION 0x15 trial of release 1.4 would clash with release
       1.5, which reads 0x15.
     - The trial leaves main and stays buildable from release 1.4's commit;
       the next trial moves to 0x16 on release 1.5's layout.
     - The release history (Release 1.4); ``make revision-signoff`` (run
       r45)
   * - G1
     - serious
     - The port budgets stay in ns at 144 MHz, so the AXI4-Lite inputs keep
       5.59 ns inside the block in place of 8.37 ns; release 1.5 misses by
       0.263 ns from the read address into the read data's clock gate.
     - The layout is built against the 144 MHz constraints, and its repair
       closes the path by sizing.
     - ``make grade-paths`` on release 1.5 (run r46); the 144 MHz sign-off
       and the port slacks of ``make integration-timing`` for both grades
       (runs r48, r49)
   * - G2
     - serious
     - The SRAM lead needed at 144 MHz breaks the 0.6 ns skew target, read
       over every register and SRAM clock pin.
     - The capture registers are clocked late instead of the SRAMs earlier,
       and the ECO stage trims the taps within a span of 0.59 ns.
     - ``make integration-timing`` (span at three corners) and
       ``clock-span-bad`` (run r49)
   * - G3
     - serious
     - A larger lead breaks the SRAM input setup at 144 MHz, or a later
       SRAM clock their hold at the slow or fast corner (the kit's fast SRAM
       view is at -55 C).
     - The taps keep one target for every macro; the hold repair pads the
       SRAM inputs at both corners.
     - ``make grade-paths``, SRAM input class at both corners (runs r46,
       r49); both sign-off runs (run r48)
   * - G4
     - moderate
     - The isolation cells in front of lane 1's operand registers lie on a
       failing path and are resized away from their function.
     - The class was timed first: it keeps over +0.6 ns at 144 MHz, and the
       isolation check runs again on the new layout.
     - ``make grade-paths`` (runs r46, r49); ``make check-isolation`` and
       its bad cases (run r48)
   * - G5
     - serious
     - The kit states no minimum cycle time for the macros, so the 144 MHz
       grade rests on an assumption.
     - The specification gives, at each corner, how far 6.944 ns exceeds
       the clock-to-output; the README and the integration notes list the
       assumption.
     - Not covered by any run: no macro model here has a cycle time
   * - G6
     - moderate
     - The layout is built on constraints that CI does not hold to the
       grade's limits.
     - CI runs the 144 MHz configuration's lock and design checks and its
       early check on the placed layout, and holds design_144.json to
       design.json.
     - ``make early`` and ``check-grade-design`` with its bad case, in CI
   * - G7
     - moderate
     - The clock gate enables from the pass scheduler lose the gater's
       earlier clock at the shorter period.
     - The class was timed first, and the repair at 6.944 ns covers it.
     - ``make grade-paths``, gate enable classes (runs r46, r49)
   * - G8
     - minor
     - Delay cells that the old lead needed stay in the new layout and cost
       area and power.
     - The layout is built anew, and the hold repair places only what hold
       at both corners asks for; the count is compared with release 1.5's.
     - ``make grade-paths`` hold report, delay cells (runs r46, r49)
   * - G9
     - moderate
     - The power check reads the constraints at the flow's 144 MHz period
       and gives wrong 120 MHz figures, or mixes the grades' activity.
     - Each grade's check runs the bench at its own period, names it, and
       refuses activity from the other grade.
     - ``make check-power``, ``check-power-144``, their bad cases and
       ``power-engine-144-bad`` (runs r48, r49)
   * - G10
     - minor
     - The REVISION 0x16 trial of release 1.5 would clash with release 1.6,
       which reads 0x16.
     - The trial leaves main and stays buildable from release 1.5's commit;
       the next trial moves to 0x17, with a configuration for each grade,
       and stops on a base that does not read 0x16.
     - The release history (Release 1.5); ``make revision-bad`` on the
       release 1.6 layout
   * - H1
     - serious
     - With the capture gates on `clk` in place of the datapath gate's
       output, the capture registers could be clocked in a cycle in which
       release 1.6 held them, in functional or scan mode.
     - The gates' enable is ``read_done & datapath_en``, the product of the
       two gates in series that release 1.6 had.
     - The capture assertion in the clock gate checker's bench against
       release 1.6's pair of gates, with its scan capture run
       (``make check-gate-checks``, tb/asw_gate_scan_tb.sv) and its four bad
       copies (``make check-gate-checks-bad``); the equivalence proof
       against release 1.6, every flop paired, with
       ``fold-equiv-bad-capture``
   * - H2
     - moderate
     - The four capture gates now see every `clk` edge, also between rows,
       and their branch buffers run while the datapath gate is closed: idle
       power could pass its bar.
     - The capture gates stay near their flops; the branch buffers are two.
     - Idle power by the project's power check and the sign-off engine
       (runs r51 and r53)
   * - H3
     - serious
     - An SRAM clock taken from behind a clock gate whose enable does not
       cover every access of that macro loses writes, the input stream's
       writes between rows among them.
     - The branch buffers hang from the ungated `clk` tree; no clock gate
       lies between a branch point and an SRAM clock pin.
     - The tree stage chooses the branch point on the walk from each SRAM
       clock pin to the root, which stops the run at any cell that is not a
       buffer, a clock gate among them (no bad case runs that stop);
       gate-level bench on the routed netlist (sign-off gatesim) and the scan
       shift run (``make check-scan``), run r52
   * - H4
     - moderate
     - The capture registers as the latest sinks, and the faster macros'
       taps later, move the port registers' clocks against the port budgets
       at both grades.
     - Port budgets in ns are release 1.0's; the pixel input registers are
       not pulled earlier (lever a is not used).
     - Interface slacks of both grades from ``make integration-timing`` and
       the views against release 1.0 (``make check-handoff``), run r53
   * - H5
     - moderate
     - Later SRAM clocks ask more hold of the SRAM inputs at the fast
       corner, and the tree's changes move the crossings between the clocks:
       more delay cells.
     - The ECO repairs hold only under its margin; `aclk`'s mean is aimed
       0.02 ns after `clk`'s, as in release 1.6.
     - Delay cells by endpoint in run r52: 167 against release 1.6's 132,
       open in the README
   * - H6
     - minor
     - The slew-sized taps could drive the macros' clock pins past the
       150 ps slew bar, or the ECO could size them down again for the span.
     - Tap sizes buf_4 to buf_16 at the pins; the ECO keeps the pin slew
       check.
     - Clock pin slew at the typical corner (``make integration-timing``);
       the worst read's terms in the specification (Speed grades), run r52
   * - H7
     - serious
     - The designed lead does not hold after routing: routing moved a tap by
       -0.25 to +0.07 ns against the tree stage's estimate in run r47.
     - The taps stand at the pins and the branch buffer sets the arrival;
       the ECO trims them on the sign-off command's parasitics.
     - Read slack and span at the ECO's input and on the final layout, runs
       r51 and r52
   * - H8
     - moderate
     - The span over every register and SRAM clock pin exceeds 0.6 ns when
       the capture registers are the latest and ordinary branches end with
       them.
     - The ECO pulls in late branches by their registers' own arrival and
       stops when the capture registers are the latest.
     - Clock table at three corners (``make integration-timing``), run r53:
       0.603 ns at the slow corner, open in the README
   * - H9
     - minor
     - The slow timing view differed from flat timing by 13.4 ps on the
       setup of s_axi_awaddr[7], and a wider tolerance would hide a real
       difference.
     - The flat session times each input's setup with the other inputs at
       their libraries' maximum transition, as the view's writer does; the
       tolerance stays 10 ps.
     - ``make compare-views`` and ``compare-views-bad``, run r53
   * - H10
     - minor
     - The REVISION 0x18 trial finds no low tie within reach of every
       reader of the bits that turn to 0.
     - The spare cell stage places free ties of either value by each
       REVISION reader where none is in reach.
     - ``make revision-reach`` and ``revision-reach-bad``; the 0x18 trial's
       sign-off at both grades, run r54
   * - J1
     - serious
     - A port stays live on the edge where its domain's reset acts: a pixel
       taken on the edge that clears the input queue is lost, a word taken
       on the edge that clears the output queue is lost, and a read taken
       on the edge that resets the register file is never answered.
     - Each handshake output passes an AND gate with its domain's
       synchronized reset, which is low one edge before the domain's logic
       is cleared; in scan_mode with the reset pin.
     - Bench ``core_reset`` and ``axi_reset``: each reset alone, an offer on
       every edge from the fall to two edges past the edge where the reset
       acts, on all three ports, also in scan_mode; bad copies
       port_live_pixel, port_live_disparity and port_live_read
   * - J2
     - moderate
     - The gates change more than the seven outputs.
     - The gates stand at the top, and the units and their flops are
       unchanged.
     - Equivalence proof against release 1.7 with the gates set aside,
       every flop paired, and its bad case naming the seven outputs
       (``make fold-equiv``, ``fold-equiv-bad``)
   * - J3
     - moderate
     - The outputs no longer come from flops alone: the synchronized reset
       reaches them through its buffer tree, and in scan_mode the reset pin
       reaches them combinationally.
     - The outputs keep their port budgets at both grades. The shift
       constraints give each reset pin's path to its outputs the shift
       period less one port budget.
     - Sign-off slack in func and shift at both grades; ``make
       integration-timing`` port slacks (runs r56 and r58)
   * - J4
     - serious
     - A new netlist gives a new placement and tree, and the 144 MHz grade
       closed on release 1.7's layout by 0.084 ns.
     - The tree stage may upsize a tree buffer near the root so that each
       capture branch meets its target within the slew aim.
     - Run r55 (layouts a and b); full sign-off at both grades, run r56
   * - J5
     - moderate
     - A write or read accepted just before `aresetn` acts is dropped with
       its response, and a master that waits for it hangs.
     - The interface specification (Resets) states which responses are
       dropped and that the master must not wait for them.
     - Bench ``axi_reset``: requests accepted before the reset acts may go
       unanswered, every other one must be answered
   * - J6
     - minor
     - The head reads REVISION 0x17, as release 1.7 does, so software
       cannot tell the two apart.
     - Not mended: the head is not a numbered release. A later number is
       set in metal alone.
     - Open item in the overview
   * - K1
     - moderate
     - The timing views of some AXI4-Lite inputs lay up to 48 ps above the
       block's flat timing: the router's view writer timed the inputs of a
       gate that carry one signal as switching together on one reconvergent
       path of the register file, and its flat session did not.
     - The view writer and the comparison's flat session time such inputs one
       by one, as a top's timer does; the tolerance stays 10 ps.
     - ``make compare-views`` and ``compare-views-bad`` at both corners on
       524 arcs, runs r57 and r58
   * - K2
     - serious
     - The span over every register and SRAM clock pin went to 0.640 ns on a
       new layout: the ECO stage judges it on parasitics from before its own
       changes, and its tap and capture buffer resizes could not narrow it.
     - Two span trim passes after the ECO, each on the extraction of the
       routed stage before it, resize and put in clock buffers on the SRAM
       pins' and capture registers' clock paths, with a floor on each SRAM's
       read slack, then repair hold and route the changed nets.
     - Clock table at three corners (``make integration-timing``), run r58:
       0.587 ns at the slow corner
   * - K3
     - moderate
     - The trim spends read slack and moves capture registers and SRAM clock
       pins, which takes setup and hold slack from the paths around them.
     - A floor of 0.065 ns on each SRAM's read slack and on the worst setup
       slack in the trial's timing; hold repaired to the ECO's margin in both
       modes after the trim.
     - Full sign-off at both grades, the own clock check (register skew) and
       the port slacks, run r58
