r22: metal-only ECO on the spare cells
======================================

Release 1.2 adds STATUS bit 4, `frame_done`, to the layout of release 1.1
without touching its base layers. This run built the ECO stage (``make
eco-layout``) on release 1.1's final database as ``make`` rebuilds it (the
build of run r19), with the RTL patch in ``eco/rtl.patch``, and timed the
result with ``signoff run signoff/cutbank_asw_eco.toml --only`` on the
equivalence, structure, crossing, frozen and timing checks. The figures of
the release come from the clean-checkout runs that follow it.

Patch
-----

The synthesis of the patched RTL has 28,615 cells against 28,687 for release
1.1, so a new netlist cannot replace the released one. ``scripts/eco_patch.py``
simulates both netlists on 16,384 common random words, with the ports and the
registers of equal name as the sources and ``scan_en`` at 0, as the
equivalence check holds it. Four registers differ:

================================  =======  =====  ================================
Register                          Kind     Clock  Cone taken from the new netlist
================================  =======  =====  ================================
u_regs.status_clear[2]            new      aclk   write decode, strobe and data bit
u_pix_in.clear_done_taken         new      clk    reset and status_clear[2]
u_pix_in.frame_done_seen          new      clk    event, clear, reset, own state
u_regs.s_axi_rdata[4]             changed  aclk   old data net or STATUS read term
================================  =======  =====  ================================

Each cone is followed back to the first nets whose words equal those of a
released net, the equivalence points (8 here). The read data bit is the only
hard one: in the new netlist it is one NAND4 whose three other inputs were
built anew, so the cone would have taken eight gates. Where the other inputs
of a wide AND or OR together equal a released net, the stage keeps that net,
so the bit gets its old data net and one new term. Synthesis then maps the
patch onto the spare functions alone (``tools/eco_map.tcl``): 3 AND2, 3 NOR2,
2 NAND2, 1 OR2 and 1 inverter, beside the 3 flip-flops.

Two faults of the first builds are worth keeping:

* With ``scan_mode`` also held at 0, the reset point was the synchronizer's
  flop rather than the scan-mode bypass behind it. The equivalence check, which
  holds only ``scan_en``, then failed on ``clear_done_taken``. The patch now
  holds only what that check holds.
* The equivalence check could not pair the spare flip-flops with the new
  registers (``no partner``), and failed on ``s_axi_rdata[4]``, which reads
  one of them. The output net of each new flip-flop now takes the register's
  name from the patched synthesis (``u_pix_in.frame_done_seen``), and the
  check pairs them by it.

Placement on spares
-------------------

Each patch cell takes the free spare of its function nearest the point
between the released cells it reads or feeds and the patch cells beside it.
A flip-flop also counts the way to the nearest ungated leaf of its clock with
fewer than eight sinks, four times over. From
``build/eco/flow/reports/eco_assignment.rpt`` of the final stage:

==================  ========  =================================  ==============
Spare               Function  Net driven                         To loads (um)
==================  ========  =================================  ==============
spare_2_4_dfrbpq_0  flop      u_pix_in.clear_done_taken          50.4
spare_2_5_dfrbpq_0  flop      u_pix_in.frame_done_seen           20.6, 234.7
spare_1_5_dfrbpq_0  flop      u_regs.status_clear[2]             179.3, 20.6
spare_2_5_inv_0     inv       clear not yet taken                5.0
spare_2_5_nand2_1   nand2     clear on its first cycle, negated  7.9
spare_2_5_and2_0    and2      state kept unless cleared          197.0
spare_3_5_nor2_0    nor2      next state before reset, negated   99.8
spare_3_6_nor2_1    nor2      frame_done_seen data               276.2
spare_0_0_nand2_0   nand2     strobe 0 and data bit 4, negated   402.6
spare_1_6_nor2_0    nor2      status_clear[2] data               78.0
spare_1_6_and2_0    and2      STATUS read of frame_done          2.4
spare_1_6_or2_0     or2       s_axi_rdata[4] data                339.2
spare_1_5_and2_0    and2      clear_done_taken data              214.1
spare_2_4_buf_1     buf       hold, clear_done_taken             7.4
spare_2_4_buf_0     buf       hold, clear_done_taken             9.4
==================  ========  =================================  ==============

No function ran short, so no cell took another form. Both `clk` flip-flops
hang on ``clknet_leaf_27_clk`` (24 and 108 um of clock wire, 6 sinks before,
8 after), the `aclk` one on ``clknet_leaf_5_aclk`` (128 um, 4 sinks before).
Both leaves reach their ports through buffers alone, so no clock gate stands
in front of a new flip-flop and no enable can miss the set or the clear. Each
reset pin joins a net of the reset tie tree that the design's flip-flops use
(``net642``, ``net764``, ``net816``), each traced to a tie-high cell through
buffers. Spares left: 36 AND2, 76 buffers, 36 flip-flops, 77 inverters, 39
MUX2, 76 NAND2, 75 NOR2 and 38 OR2.

A first placement counted the clock wire once and took 382 um of clock wire
in all (233 um on the `aclk` leaf). Routing every touched net anew, clock
leaves included, then moved the arrival of the leaves' other sinks, and the
shift-mode hold of ``u_pix_in.taken_hold``, on a changed leaf, fell from
+0.120 to +0.115 ns at sign-off. The final stage counts the clock wire four
times (260 um in all) and keeps the wires of every net that only gains a pin
(clock leaves, reset tie nets and the released data nets that the patch
reads): the router adds the branch to the new pin. Only the nets that lose a
pin, the spares' tie nets and the old data net of `s_axi_rdata[4]`, are
routed anew.

Routing and timing
------------------

37 nets were touched and routed by incremental global and detailed routing,
with no violation left and no antenna fault after the router's own cure. The
stage then extracts as the final stage does and times the four patched data
pins in both modes, with the clock pin tolerance on hold between the clocks
as in the release's own repair. The path from ``status_clear[2]`` into
``clear_done_taken`` stood at +0.069 ns against the 0.12 ns margin, and two
spare buffers in front of it took it to +0.106 and then +0.145 ns. Every other
patched pin had at least +0.20 ns of hold and +4.3 ns of setup, and the
stage's worst slacks over the whole layout stayed at +1.332 ns (setup) and
+0.108 ns (hold, func) and +0.116 ns (hold, shift).

Sign-off's checks on an earlier build of this stage (``--only`` runs into
``build/signoff/eco_try_timing`` and ``eco_try_route``) passed equivalence,
structure, crossings, frozen, parasitics, electrical, slack, corners, clocks,
constraints, exceptions, routing and antenna; the RTL check passed in a
separate run. The final figures are those of runs r23 and r24.

The stage stops with a message when a function has no free spare within
reach: ``make eco-reach-bad`` runs it with a reach of 5 um and it ends with
``error: no free spare of sg13g2_dfrbpq_1 within 5 um of (1021.0, 300.2)``,
writing no database.
