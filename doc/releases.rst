Cutbank-ASW release history
===========================

The block `cutbank_asw` is the adaptive support-weight cost aggregation
engine of a stereo depth-camera SoC. It is a flat hard macro on IHP SG13G2
at 120 MHz with five SRAMs and two disparity lanes, and its settings come
over AXI4-Lite. Release 1.0 is the first signed-off layout. Release 1.1 is a
new layout of the same RTL and constraints, with 585 spare cells in 39
groups for later metal-only changes. Releases 1.2 and 1.3 are such changes,
each made on the final layout of the release before it. Release 1.4 is a
new layout of release 1.3's function from one RTL, release 1.5 a new
layout of release 1.4's function built for power, release 1.6 a new
layout of release 1.5's function with a 144 MHz speed grade beside the
120 MHz one, and release 1.7 a new layout of release 1.6's function that
signs off both grades. The outline, the pins,
the supply straps and the port budgets of every release are those of
release 1.0, and software tells the releases apart as the integration notes
describe (sections Changes in release 1.3 to 1.7).

=======  =======  ==========  ==========  ======================================  ==========
Release  Commit   Built from  Date        Change                                  Runs
=======  =======  ==========  ==========  ======================================  ==========
1.7      2b029fc  1b904da     2026-12-23  new layout of release 1.6's function    r51 to r54
                                          signed off at 120 and 144 MHz,
                                          REVISION 0x17
1.6      636d87d  1003587     2026-12-23  new layout of release 1.5's function    r46 to r50
                                          with a 144 MHz grade, REVISION 0x16
1.5      7c39812  5e5b64e     2026-12-23  new layout of release 1.4's function    r38 to r45
                                          built for power, REVISION 0x15
1.4      746bd3e  9e20c70     2026-12-22  new layout of release 1.3's function    r31 to r37
                                          from one RTL, REVISION 0x14
1.3      84c80f2  73c4628     2026-12-22  clear of STATUS bits 2 and 3 on the     r27 to r30
                                          first cycle only, register REVISION,
                                          metal only
1.2      1412600  93e1dec     2026-12-22  STATUS bit 4 (`frame_done`), metal      r22 to r26
                                          only
1.1      396bc34  73b31b2     2026-12-21  new layout of the 1.0 RTL with spare    r17 to r21
                                          cells and hold repair to its margin
1.0      4c915d7  83c234c     2026-12-21  first signed-off layout, RTL of         r14 to r16
                                          commit 6783ab7
=======  =======  ==========  ==========  ======================================  ==========

Dates are those of the release commits in the git log. The run table (Runs)
gives the figures and commit of every run.

Rebuilding a release
--------------------

Releases 1.0 to 1.4 are rebuilt from their own commits, not from main. Later
commits change the RTL, the testbench and the flow, so main does not
reproduce them. Release 1.5 is built from main at its release commit. A
rebuild starts from a clean clone checked out at the release commit::

    git clone <repository> cutbank_asw
    cd cutbank_asw
    git checkout <release commit>

The make commands of each release below are those that the overview
(Cutbank-ASW, section Building and testing) gives at the commit named, and
every target exists in the makefiles of the release commit. The ECO targets
need ``BUILD_DIR`` at its default, ``build``. ``SIGNOFF_ARGS=--record``
writes the run's figures to ``runs/signoff.csv``. The recording runs used
it, and a rebuild that is only compared with a release leaves it out.
Which tool runs each step is given in the tools document (Tools).

The abstract and timing views of each release are kept in their own folder,
``views/release_1.0`` to ``views/release_1.4``, and release 1.5's in the
top-level ``views`` folder. The views of releases 1.3 and 1.4 are those that
the top-level ``views`` folder holds at commits 84c80f2 and 746bd3e. In
each release commit the top-level ``views`` folder holds the views of that
release, and the sign-off configuration of the release holds the rebuilt
views to them. The LEF abstract is the same file in releases 1.1, 1.2 and
1.3.

``make handoff`` collects the hand-off folder of releases 1.0 and 1.1
(``build/handoff``), and ``make eco-handoff`` and ``make eco13-handoff``
collect the same files for releases 1.2 and 1.3 under ``build/eco`` and
``build/eco_1_3``.

=========================  ====================================================
File                       Contents
=========================  ====================================================
cutbank_asw.gds            final layout with the kit's cells and SRAMs, no fill
cutbank_asw.lef            abstract, pins with their antenna areas
cutbank_asw.v              final netlist
cutbank_asw.spef           parasitics, nominal (typical corner)
cutbank_asw_slow.spef      parasitics, capacitance x 1.12 (slow corner)
cutbank_asw_fast.spef      parasitics, capacitance x 0.88 (fast corner)
cutbank_asw_slow.lib       timing view, 1.08 V, 125 C
cutbank_asw_typ.lib        timing view, 1.20 V, 25 C
cutbank_asw_fast.lib       timing view, 1.32 V, -40 C
cutbank_asw.func.sdc       functional constraints
cutbank_asw.shift.sdc      scan shift constraints
=========================  ====================================================

After release 1.7
-----------------

The head after release 1.7 holds each handshake output low with its domain's
synchronized reset, so that no port takes a transfer on the edge on which its
domain's reset acts, and lays the block out anew (runs r55 and r56). Two span
trim passes after the ECO stage bring the span over every register and SRAM
clock pin from 0.640 to 0.587 ns, and the timing views time the inputs of a
gate that carry one signal one by one, so that every view arc lies within
10 ps of flat timing (runs r57 and r58). The head's layout and views were
built from commit 652f2e9. It reads REVISION 0x17 and is not a release. Main
no longer rebuilds release 1.7's layout, since the tree stage may upsize the
capture branches' drivers, the ECO stage delays early branches and the span
trim follows the ECO. Release 1.7 is rebuilt from its own commit, as below; a
worktree of commit 31c8a05 rebuilt its layout c at ``THREADS=7`` (run r55).

Release 1.7
-----------

Release 1.7 is commit 2b029fc, and its layout and views were built from
commit 1b904da. The commits between them changed documents, pictures,
recorded figures, the views, the pending list, the tool table and the CI
rule, which runs the bench step beside the others. CI (``.ci/run`` on a
clean clone with an empty home folder) passed 35 of 35 steps in 35 minutes
on e03da5e, in 21.2 minutes on c77561b, and 35 of 35 steps in 19.8 minutes on 045d30d, a later
commit that puts the proofs into the bench step's lane; the commit after it
names the release commit. Release 1.7 is a new layout of release 1.6's
function, built against the 144 MHz grade's constraints and signed off at
120 MHz and 144 MHz on the same build, with REVISION reading 0x17. The
outline, pins, supply straps and port budgets in ns are release 1.0's.

* RTL: the line buffers' capture gates take `clk` with the datapath enable
  folded into their enable; the capture registers are clocked in release
  1.6's cycles (equivalence proof against release 1.6, clock gate checker).
* Clock tree: each line-buffer pair's capture gates and SRAM taps hang from
  one branch buffer of `clk`, so that the read paths share the tree down to
  it; the 512x64 macros' taps stand at their pins, sized for slew; the ECO
  stage pulls in late ordinary branches and aims `aclk`'s mean 0.02 ns after
  `clk`'s.
* The spare cell stage places free tie cells by the REVISION readers, and
  the REVISION trial moves to 0x18.
* The views check times each input's setup as the view's writer does.

Both grades gave SIGNOFF PASS with 30 checks on the same build: setup
+1.473 ns at 120 MHz and +0.084 ns at 144 MHz, hold +0.120 ns, and every own
check of ``make signoff`` passed (run r52). The project's own clock bars on
the span over every register and SRAM clock pin (0.603 ns on the sign-off
parasitics, 0.612 ns on the hand-off files, against 0.6 ns) and on the delay
cells (167 against 132) are missed, as the README's open items say. At the
typical corner the standard cells draw 19.595 mW at full load, 11.136 mW at
half load and 1.552 mW at idle at 120 MHz, and 23.517, 13.364 and 1.860 mW
at 144 MHz.

======  ====================================================================
Run     Result
======  ====================================================================
r51     three levers on the SRAM read path, each its own layout from
        release 1.6's flow, judged at the ECO stage's input
r52     six layouts that combine the levers; layout c built and signed off
        in full at both grades with ``--record``, and the own checks
r53     same build: hand-off checks, clock table for both grades, power of
        both grades in both engines, pictures
r54     metal-only trial of REVISION 0x18 on the routed layout, signed off in
        full at both grades, not released; both release runs
======  ====================================================================

Release 1.7 is rebuilt from a clean clone of its commit as follows::

    make THREADS=8 handoff
    make THREADS=8 release-views
    make THREADS=8 signoff SIGNOFF_ARGS=--record
    make -k check-handoff integration-timing integration-timing-bad clock-span-bad
    make power-engine power-engine-144 tie-report trunk-report
    make picture picture-units picture-clock-tree
    make -o build/flow/6_final.odb revision-layout revision-bad revision-reach revision-reach-bad
    make revision-signoff SIGNOFF_ARGS=--record
    signoff run signoff/cutbank_asw.toml --release
    signoff run signoff/cutbank_asw_144.toml --release

Release 1.6
-----------

Release 1.6 is commit 636d87d, and its layout and views were built from
commit 1003587. CI (``.ci/run`` on a clean clone of 9e494f9, which only names
the release commit, with an empty home folder) passed 34 of 34 steps in 18.3
minutes. The commits between them changed documents,
pictures, recorded figures, the pending list and the views. Release 1.6 is a new layout of
release 1.5's function, built against the 144 MHz grade's constraints and put
through the full sign-off at 120 MHz and 144 MHz on the same build, with
REVISION reading 0x16. The outline, pins, supply straps and
port budgets in ns are release 1.0's.

* One functional SDC takes `clk`'s period from each grade's configuration
  (``signoff/cutbank_asw.toml``, ``signoff/cutbank_asw_144.toml``), and the
  hand-off folder holds an SDC for each grade.
* The registers that capture the 512x64 macros' reads are clocked late, and
  the SRAM taps lead them within the 0.6 ns span over every register and
  SRAM clock pin; the ECO stage trims both on sign-off's parasitics.
* The power checks run the bench at each grade's period.
* The REVISION trial moves to 0x17, with a configuration for each grade.

At 120 MHz the sign-off command gave SIGNOFF PASS with 30 checks, setup
+1.369 ns and hold +0.119 ns, and every own check passed. At 144 MHz it passed
29 checks and left setup open at -0.020 ns on the 512x64 macros' reads into
their capture registers, which stand in ``signoff/pending``: the 144 MHz grade
is not signed off. At the typical corner the standard cells draw 19.838 mW
at full load, 11.295 mW at half load and 1.611 mW at idle at 120 MHz, and
23.808, 13.553 and 1.931 mW at 144 MHz.

======  ====================================================================
Run     Result
======  ====================================================================
r46     release 1.5's layout timed at 144 MHz by path class: the 512x64
        reads and one AXI4-Lite input path miss, every other class keeps
        over +0.45 ns
r47     five layouts that set the SRAM lead at 144 MHz
r48     clean clone of commit 1003587: layout, hand-off views and both
        grades' full sign-off with ``--record``, and the own checks
r49     same build: hand-off checks, clock table for both grades, paths by
        class, power of both grades in both engines, pictures
r50     metal-only trial of REVISION 0x17 on the routed layout, signed off in
        full at both grades, not released; both release runs
======  ====================================================================

Release 1.6 is rebuilt from its commit as follows::

    make THREADS=8 handoff
    make THREADS=8 release-views
    make THREADS=8 signoff SIGNOFF_ARGS=--record
    make -k check-handoff integration-timing integration-timing-bad clock-span-bad
    make grade-paths power-engine power-engine-144
    make picture picture-units picture-clock-tree
    make -o build/flow/6_final.odb CLK_PERIOD_NS=8.333 revision-layout revision-bad
    make revision-signoff SIGNOFF_ARGS=--record
    signoff run signoff/cutbank_asw.toml --release
    signoff run signoff/cutbank_asw_144.toml --release

Release 1.5
-----------

Release 1.5 is commit 7c39812, and its layout and views were built from
commit 5e5b64e. The commits between them changed documents, pictures,
recorded figures, the views, the proof of a mutant, the claim of the
REVISION bad proof and the REVISION trial's design file. CI (``.ci/run`` on a clean clone of 7c39812 with
an empty home folder) passed 32 of 32 steps in 17.2 minutes. Release 1.5 is a new
layout of release 1.4's function, built for power, with REVISION reading
0x15. The outline, pins, supply straps and port budgets are release 1.0's.

* The clock tree has sg13g2_buf_4 leaves of up to eight sinks within 150 um,
  an sg13g2_buf_8 root, clock gates at the centre of their flops and a skew
  bound of 0.15 ns, and the ECO stage balances `aclk`'s mean arrival to
  `clk`'s on the sign-off parasitics.
* Clock gates open only when their flops take a new value, and four new
  gates stop the scheduler's position and the frame size. A bound checker
  holds every changed gate to release 1.4's enable, and the RTL is proven
  equal to release 1.4's register by register.
* Every lane but the first sees its operands through 288 isolation cells
  while its disparity lies beyond the range.
* The tie stage keeps every constant load within 100 um of its tie.
* The power check times propagated clocks, and release 1.4 was measured
  again that way as the base (run r38).

At the typical corner the standard cells draw 19.813 mW at full load, 11.297
mW at half load and 1.653 mW at idle, 5.6%, 8.1% and 26.5% less than release
1.4 measured the same way.

======  ====================================================================
Run     Result
======  ====================================================================
r38     release 1.4 measured again: propagated power check, sign-off power
        engine at three loads, clock gate probe
r39     clock tree report of releases 1.4 and 1.3, and the cause of 1.4's
        clock rise
r40     five clock trees judged at three loads on release 1.4's netlist
r41     enables, isolation, the checker and the proof against release 1.4
r42     first clean build (a74bdf5): SIGNOFF PASS, but skew 0.347 ns and the
        clock means 0.055 ns apart; skew bound and ECO balance added
r43     clean checkout of commit 5e5b64e, ``make signoff
        SIGNOFF_ARGS=--record``, SIGNOFF PASS, 30 checks, every project
        check passed, figures recorded
r44     same checkout, hand-off checks, clock table, power engine, clock
        tree report, gate probe, tie and trunk reports, and the release run
r45     metal-only trial of REVISION 0x16 on the routed layout, signed off in
        full with its own configuration, not released
======  ====================================================================

Release 1.5 is rebuilt from its commit as follows, with the release run last::

    make THREADS=8 handoff
    make THREADS=8 release-views
    make THREADS=8 signoff SIGNOFF_ARGS=--record
    make check-handoff integration-timing integration-timing-bad
    make tie-report tie-report-bad trunk-report trunk-report-bad scan-order-bad revision-bad
    make gate-activity power-engine power-engine-bad clock-tree-report clock-tree-report-bad
    make revision-signoff SIGNOFF_ARGS=--record
    signoff run signoff/cutbank_asw.toml --release

Release 1.4
-----------

Release 1.4 is commit 746bd3e, and its layout and views were built from
commit 9e20c70. The commits between them changed documents, recorded
figures, a bad case of the tie report and the metal-only trial of REVISION
0x15. CI (``.ci/run`` on a clean clone of 746bd3e with an empty home folder)
passed 27 of 27 steps in 14.5 minutes. Release 1.4 is a new layout of release
1.3's function, made from one RTL and one testbench in which the patches of
releases 1.2 and 1.3 are written out by hand, with REVISION reading 0x14.
The outline, pins, supply straps and port budgets are release 1.0's, and the
pins are read from release 1.0's abstract.

* ``rtl/`` is proved equal to release 1.3's RTL, taken from commit 84c80f2,
  with REVISION's value set to 0x13 by one substitution (``make
  fold-equiv``, run r32). Each REVISION bit comes from a tie cell of its own
  behind the wrapper ``asw_revision``.
* ``tb/`` is release 1.3's patched testbench, with the expected release
  number alone in ``tb/asw_release_pkg.sv``.
* Every flip-flop is a scan flop on one of the eight chains, the five of
  releases 1.2 and 1.3 included: seven chains of 684 on `clk`, one of 242 on
  `aclk`.
* The clock trunk carries its double-width, double-spacing rule on Metal4
  and Metal5, 32 nets through routing, and the flip-flops' reset pins take
  their constant from 1,083 local tie cells in place of 1,043 buffers and
  inverters.
* The ECO stage gives the inputs 0.18 ns of hold beyond its margin, so that
  no input's hold requirement rises beyond release 1.0's slack of its
  interface (run r33).
* 585 spare cells stand in 39 new places, none in use.

======  ====================================================================
Run     Result
======  ====================================================================
r31     development build of the respin, sign-off's slack, electrical and
        clock checks
r32     folded testbench: bench, coverage and mutants on the folded RTL,
        its bad copies, and the proof against release 1.3's RTL
r33     first clean build of the respin (5fd155f): SIGNOFF PASS, but pins
        moved and idle power at 11.4%; release 1.0's pins and the inputs'
        hold margin judged in a development build
r34     clean checkout of commit 9e20c70, ``make signoff
        SIGNOFF_ARGS=--record``, SIGNOFF PASS, 30 checks, every project
        check passed, figures recorded; tie cells and trunk rule measured
r35     same checkout, ``make check-handoff``, ``integration-timing``, the
        scan order and the measurements with their bad cases, all passing
r36     release run of the sign-off command
r37     metal-only trial of REVISION 0x15 on the routed layout, signed off
        in full with its own configuration, not released
======  ====================================================================

Release 1.4 is rebuilt from its commit as follows, with the release run last::

    make signoff SIGNOFF_ARGS=--record
    make handoff
    make check-handoff integration-timing integration-timing-bad
    make tie-report tie-report-bad trunk-report trunk-report-bad scan-order-bad
    signoff run signoff/cutbank_asw.toml --release

The metal-only trial of REVISION 0x15 (run r37) is rebuilt from the same
commit with ``make revision-signoff``. It left main with release 1.5, which
reads 0x15 itself, and main's trial is now 0x16.

Release 1.3
-----------

Release 1.3 is commit 84c80f2, and its layout and views were built from
commit 73c4628. The commits between them changed documents, recorded
figures, the wording of the view trace and the target of the noise report.
Release 1.3 is release 1.2 with two changes made in metal only on release
1.2's layout. The clears of STATUS bits 2 (`sof_early`) and 3
(`sof_missing`) act on their first `clk` cycle only, and the read-only
register REVISION at 0x30 reads 0x13 (interface specification, sections
Status and Revision). The first change corrects the erratum of design review
finding F6, by which releases 1.0 to 1.2 lose an error flagged on the first
of the two `clk` cycles of the registered clear (integration notes, section
Errata). The design review lists the cases of release 1.3 as F6 to F12.

The RTL of release 1.3 is the RTL of release 1.1 with the patches of release
1.2 and then those of release 1.3 applied, and its testbench is the 1.1
testbench with the bench patches of both releases. At commit 84c80f2 the RTL
and testbench folders still build release 1.1.

The ECO stage (run r27) derives the patch against release 1.2's netlist,
keeps the 15 spares that release 1.2 wired up and wires 26 more. These are
two flip-flops on ungated `clk` leaves, 21 gates and three buffers for hold.
Sign-off's frozen check holds the base layers, placement, pins, pin order,
outline, ports and top metals to release 1.2's final layout. It reads 0
cells added, removed, resized or moved and 64 nets rerouted.

======  ====================================================================
Run     Result
======  ====================================================================
r27     ECO stage on release 1.2's layout, with the stage's changes for a
        second change, the patch, the spares used and the hold repair
r28     clean checkout of commit 73c4628, ``make eco13-layout`` built
        releases 1.1, 1.2 and 1.3, and ``make eco13-signoff
        SIGNOFF_ARGS=--record`` gave SIGNOFF PASS with 31 checks on the
        configuration of release 1.3, every project check passing
r29     same checkout, ``make check-rebuilt-releases``,
        ``eco13-check-handoff``, ``eco13-trace-views``, ``eco13-reach-bad``,
        ``eco13-bench-bad`` and the bad cases, all passing
r30     release run of the sign-off command, SIGNOFF PASS, 32 checks,
        nothing open (the kit's extra DRC rules left out for a design of
        over 10,000 cells, as they passed in run r28)
======  ====================================================================

A full sign-off of releases 1.1 and 1.2 was not run again for release 1.3.
Their databases and views rebuilt byte for byte equal to those of runs r23
and r24, and the sign-off command's rebuilt check passed on both (run r29).

The views of release 1.3 move beyond table noise against release 1.2 on
every interface, through the coupling of new wires onto released nets, the
new sinks on two `clk` leaves and the reused read decode. ``make
eco13-trace-views`` traces every move of a signal port to a net of the
change, and every move lies within release 1.0's port budgets (run r29). The
clock arcs of the views (1.7 ps at most) were traced outside make. The read
address setup needs up to 0.99 ns more than in release 1.2 at the slow
corner, 1.22 ns more than in release 1.0 and within the budget of 2.69 ns.

Spares used by release 1.3, of 39 groups, with release 1.2's 15 not counted:

=========  ====  =====  ======================================================
Function   Used  Left   Use
=========  ====  =====  ======================================================
flip-flop  2     34     `clear_early_taken` and `clear_missing_taken` (clk)
AND2       4     32     their data, REVISION's decode, `sof_early` next state
NAND2      6     70     REVISION's decode and bits 0, 1 and 4, next states
NOR2       5     70     next states of `sof_early` and `sof_missing`
inverter   5     72     REVISION's bits, next states
OR2        1     37     `sof_missing` data
buffer     3     73     hold in front of the two new flip-flops
MUX2       0     39
=========  ====  =====  ======================================================

Release 1.3 is rebuilt from commit 84c80f2 with the commands below.
``make eco13-layout`` builds release 1.1, then 1.2, then 1.3 in one build
folder, and the last command is the release run (run r30)::

    make eco13-layout
    make eco13-signoff SIGNOFF_ARGS=--record
    make check-rebuilt-releases
    make eco13-check-handoff
    make eco13-trace-views
    signoff run signoff/cutbank_asw_eco13.toml --release

Release 1.2
-----------

Release 1.2 is commit 1412600, and its layout and views were built from
commit 93e1dec. The commits between them changed recorded figures and the
bad case of the release 1.1 view comparison, besides documents. The release
run r26 was made at commit e71c8f9, between the two, and is recorded in
commit 312b868, which also completed the overview of release 1.2. The
overview at commit 1412600 still describes release 1.1, so the commands of
release 1.2 are taken from the overview at commit 312b868.

Release 1.2 is release 1.1 with STATUS bit 4 (`frame_done`) added in metal
only. The sticky bit is set on the `clk` edge on which `busy` falls and
cleared by writing 1 to it, for software that polls more slowly than frames
end (interface specification, section Status). The RTL of release 1.2 is the
RTL of release 1.1 with the release 1.2 RTL patch applied, and its testbench
is the 1.1 testbench with the model and bench patches of release 1.2. The
design review lists the cases of the new bit as F1 to F6.

The ECO stage (run r22) takes the cones of the four registers that the
change touches from the synthesis of the patched RTL, maps them onto the
spare cells' functions and wires them to spares of release 1.1's layout.
Only the spares' pins and the wires changed. Sign-off's frozen check holds
the base layers, placement, pins, pin order, outline, ports and top metals
to release 1.1's final layout. It reads 0 cells added, removed, resized or
moved and 42 nets rerouted.

======  ====================================================================
Run     Result
======  ====================================================================
r22     ECO stage on release 1.1's layout, with the patch, the spares used
        and the timing of the patched paths
r23     clean checkout of commit 93e1dec, ``make signoff
        SIGNOFF_ARGS=--record`` rebuilt release 1.1 with run r19's figures,
        SIGNOFF PASS, 30 checks, every project check passed
r24     same checkout, ``make eco-layout`` and ``make eco-signoff
        SIGNOFF_ARGS=--record``, SIGNOFF PASS, 31 checks with the frozen
        check, every project check passed, figures of ``cutbank_asw-eco``
        recorded
r25     ``make eco-check-handoff``, every check passed and every bad case
        was refused except the views against release 1.1 within table
        noise, a listed miss
r26     release run of the sign-off command, SIGNOFF PASS, 32 checks,
        nothing open (the kit's extra DRC rules left out for a design of
        over 10,000 cells, as they passed in run r24)
======  ====================================================================

The views of release 1.2 differ from release 1.1's beyond table noise
(0.5 ps) on more than the AXI4-Lite read arcs, by up to 198.8 ps on the hold
requirement of ``s_axi_wdata[4]``, whose new endpoint is the clear of
`frame_done` (run r25). Every change stays within release 1.0's port
budgets. The miss is listed in the pending items of the sign-off
configuration, and ``make eco-check-handoff`` includes the comparison that
failed in run r25.

Spares used, of 39 groups:

=========  ====  =====  ======================================================
Function   Used  Left   Use
=========  ====  =====  ======================================================
flip-flop  3     36     `status_clear[2]` (aclk), `clear_done_taken` and
                        `frame_done_seen` (clk)
AND2       3     36     clear data, STATUS read term, kept state
NOR2       3     75     next states of `frame_done_seen` and `status_clear[2]`
NAND2      2     76     strobe and data bit 4, clear on its first cycle
OR2        1     38     read data bit 4, released logic or the new term
inverter   1     77     clear not yet taken
buffer     2     76     hold in front of `clear_done_taken`
MUX2       0     39
=========  ====  =====  ======================================================

Release 1.2 is rebuilt from commit 1412600 with the commands below. ``make
signoff`` builds release 1.1, on whose build folder the ECO targets work,
and the last command is the release run (run r26)::

    make signoff SIGNOFF_ARGS=--record
    make eco-layout eco-signoff SIGNOFF_ARGS=--record
    make eco-check-handoff
    signoff run signoff/cutbank_asw_eco.toml --release

Release 1.1
-----------

Release 1.1 is commit 396bc34, and its layout was built from a clean
checkout of commit 73b31b2 (run r19). The commits between them changed the
tools document and recorded figures. Release 1.1 respins the layout of
release 1.0 from the same RTL, testbench, constraints, outline and pins. The
ECO stage repairs hold only at the endpoints under its margin of 0.12 ns
(run r17). The 39 groups of spare cells stand over the standard-cell band
and are placed after the clock tree. The paths between `clk` and `aclk` keep
the 0.18 ns tolerance between the clock pins, and the power check gives its
figures by cell group (run r18).

======  ====================================================================
Run     Result
======  ====================================================================
r19     clean checkout of commit 73b31b2, ``make signoff
        SIGNOFF_ARGS=--record``, SIGNOFF PASS, 30 checks, every project
        check passed, figures recorded
r20     ``make handoff`` and ``make check-handoff``, every check passed and
        every bad case was refused, the abstract's outline and pins equal
        release 1.0's and the views stay within its slacks
r21     release run of the sign-off command, SIGNOFF PASS, 31 checks,
        nothing open
======  ====================================================================

The hold cells fell by two thirds, and with them the hold slack that the
1.0 layout carried beyond the margin. Sign-off's hold is within 4 ps of the
bar of +0.10 ns on one SRAM address input. Setup, insertion delay, skew,
gating, the idle and half-load shares and utilization are no worse than in
release 1.0 by more than 1% of their limits. The abstract's pins are
unchanged, and the timing views changed within the slack of each interface
at release 1.0 (integration notes, section Changes in release 1.1).

Release 1.1 is rebuilt from commit 396bc34 as follows, with the release
run (run r21) last::

    make signoff SIGNOFF_ARGS=--record
    make handoff
    make check-handoff
    signoff run signoff/cutbank_asw.toml --release

Release 1.0
-----------

Release 1.0 is commit 4c915d7. Its layout, netlist and views are those that
``make signoff`` built from a clean clone of commit 83c234c (run r14), whose
build inputs are the same. The commits between them changed documents and
the recorded figures only. The RTL of releases 1.0 and 1.1 is frozen at
commit 6783ab7. Only the RTL assertions changed after it (commit ff53738),
and synthesis does not read them.

======  ====================================================================
Run     Result
======  ====================================================================
r14     ``make signoff SIGNOFF_ARGS=--record``, SIGNOFF PASS, 30 checks,
        every project check passed, figures recorded
r15     ``make handoff`` and ``make check-handoff``, the hand-off folder and
        all its checks, bad cases refused
r16     release run of the sign-off command, SIGNOFF PASS, 31 checks,
        nothing open
======  ====================================================================

Release 1.0 is rebuilt from commit 4c915d7 with the commands below. The
overview at that commit names ``make signoff`` and ``make handoff``. ``make
check-handoff`` is a target of the same commit and ran in run r15. The
last command is the release run (run r16)::

    make signoff SIGNOFF_ARGS=--record
    make handoff
    make check-handoff
    signoff run signoff/cutbank_asw.toml --release

Figures
-------

Power is given at the typical corner (1.20 V, 25 C) by the project's power
check, by cell group at full load. The sign-off workload row is the
sign-off command's figure, which times the testbench's workload run.

Release 1.0 (run r14) against release 1.1 (run r19):

========================================  ===========  ===========
Figure                                    1.0 (r14)    1.1 (r19)
========================================  ===========  ===========
setup, slow, func (ns)                    +1.324       +1.328
hold, fast, func (ns)                     +0.127       +0.104
hold, fast, shift (ns)                    +0.133       +0.120
cells, placed                             33,836       33,974
cell area, sign-off (um2)                 594,332      597,415
hold and delay cells                      701          232
hold and delay cell area (um2)            5,643        2,268
spare cells                               0            585 (6,298 um2)
wire length (um)                          1,531,250    1,530,512
power, full load, standard cells (mW)     20.967       20.946
clock tree buffers (mW)                   6.783        6.781
clock gates (mW)                          0.541        0.541
flip-flops (mW)                           10.539       10.540
hold and delay cells (mW)                 0.048        0.023
other logic (mW)                          3.056        3.060
power, full load, SRAMs (mW)              10.006       10.006
power, half load, standard cells (mW)     12.196       12.184
power, idle, standard cells (mW)          2.078        2.076
idle, of full load                        9.9%         9.9%
half load, of full load                   58.2%        58.2%
power, sign-off workload (mW)             51.648       51.619
static IR drop                            0.042%       0.042%
insertion delay clk / aclk (ns)           1.754 /      1.748 /
                                          1.732        1.731
skew, project clock check (ns)            0.174        0.173
skew, sign-off (ns)                       0.164        0.160
flops behind clock gates                  95.14%       95.14%
utilization, routed                       59.54%       59.71%
========================================  ===========  ===========

Release 1.1 (run r19, rebuilt equal in run r23) against releases 1.2 (run
r24) and 1.3 (run r28). The frozen check of each metal-only release counts
the nets rerouted against the release before it.

========================================  ===========  ===========  ===========
Figure                                    1.1 (r19)    1.2 (r24)    1.3 (r28)
========================================  ===========  ===========  ===========
setup, slow, func (ns)                    +1.328       +1.328       +1.328
hold, fast, func (ns)                     +0.104       +0.104       +0.104
hold, fast, shift (ns)                    +0.120       +0.120       +0.120
spares used                               0            15 of 585    41 of 585
nets rerouted (frozen check)              n/a          42           64
cells added, removed, resized, moved      n/a          0            0
wire length (um)                          1,530,512    1,533,711    1,538,014
power, full load, standard cells (mW)     20.946       20.958       20.968
clock tree buffers (mW)                   6.781        6.787        6.792
clock gates (mW)                          0.541        0.541        0.541
flip-flops (mW)                           10.540       10.540       10.540
hold and delay cells (mW)                 0.023        0.023        0.023
spare cells (mW)                          0.000        0.007        0.012
other logic (mW)                          3.060        3.061        3.061
power, full load, SRAMs (mW)              10.006       10.006       10.006
power, half load, standard cells (mW)     12.184       12.196       12.205
power, idle, standard cells (mW)          2.076        2.088        2.097
idle, of full load                        9.9%         10.0%        10.0%
half load, of full load                   58.2%        58.2%        58.2%
power, sign-off workload (mW)             51.619       51.641       51.659
static IR drop                            0.042%       0.042%       0.042%
insertion delay clk / aclk (ns)           1.748 /      1.748 /      1.748 /
                                          1.731        1.731        1.731
skew, project clock check (ns)            0.173        0.173        0.173
skew, sign-off (ns)                       0.160        0.160        0.160
flops behind clock gates                  95.14%       95.09%       95.05%
utilization, routed                       59.71%       59.71%       59.71%
========================================  ===========  ===========  ===========

Release 1.3 against release 1.4 is given in run r34 (section Against
release 1.3).

Every figure of releases 1.2 and 1.3 stays within 1% of its limit of the
release before it. The gating share counts the spare flip-flops in use
(three in release 1.2, five in release 1.3), which are ungated, and the
spare-cell power is that of the spares in use. The new flip-flops are on no
scan chain. The chains keep release 1.1's lengths (683 or 684 flops on
`clk`, 241 on `aclk`), the scan check shifts all eight intact, and scan
does not observe the spare flip-flops in use.
