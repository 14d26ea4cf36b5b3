r27: second metal-only ECO, on release 1.2's layout
===================================================

Release 1.3 corrects the clear of STATUS bits 2 and 3 (design review F6) and
adds REVISION at 0x30, again in metal only. This run built the ECO stage for
it (``make eco13-layout``) on release 1.2's final database as ``make``
rebuilds it, with the RTL patches of ``eco/`` and ``eco_1_3/``, and timed the
result with ``signoff run signoff/cutbank_asw_eco13.toml --only`` on every
check but the bench, coverage, mutant, gate simulation and rebuilt-view
checks (``build/signoff/eco13_dev``). The release's figures come from the
clean-checkout runs r28 to r30.

Stage changes
-------------

Release 1.2's stage assumed a start with every spare free, and flip-flops
named after their registers. A second change on 1.2's layout needed five
changes, each made so that release 1.2 still rebuilds with the same patch
and the same database (its ECO stage's output was compared byte for byte):

* A spare that drives a load is in use. It must be on the earlier change's
  list of spares in use, which the stage now writes, and the stage stops if
  the layout and the list disagree.
* The patch derivation pairs release 1.2's flip-flops (``spare_2_5_dfrbpq_0``
  and its kind) with their registers by the name of their output nets, and
  counts wired-up spares as logic. Without this it saw the three 1.2
  registers as new and rebuilt them.
* New nets take a prefix of the change (``eco13_``), since 1.2's nets, such
  as ``eco_d_u_regs_s_axi_rdata_4___DFF_P_``, are still in the layout.
* ``--split-registers``: the new synthesis merges REVISION into the read data
  mux, so the cones of ``s_axi_rdata[0]``, ``[1]`` and ``[4]`` ran back
  through the whole mux (77 gates in all). A changed register whose new data
  only adds ones to its released data now keeps the released net and ORs in
  the cheapest net of the new cone that makes up the difference, here the
  decode of 0x30. The cone fell to 13 gates.
* ``--fanout-limit``: the first assignment joined two patch inputs to
  ``fanout4852/X``, which then drove nine loads against the library's limit
  of eight, and the stage stopped on it. An equal net with room is now
  preferred.

Two faults of the first builds were found by sign-off's structure check:
the patch read the released outputs of ``sof_early`` and ``sof_missing``,
the hold terms of their next states, through new and undriven nets. A
changed register now lends its released output net to its patch, and the
stage stops when any input of a wired-up spare has no driver.

Patch
-----

Seven registers differ between release 1.2's netlist and the synthesis of
the RTL with both patches (16,384 random words, ``scan_en`` at 0):

=========================  =======  =====  ========================================
Register                   Kind     Clock  Patch
=========================  =======  =====  ========================================
clear_early_taken          new      clk    status_clear[0] and the core reset
clear_missing_taken        new      clk    status_clear[1] and the core reset
sof_early                  changed  clk    clear only while not yet taken
sof_missing                changed  clk    clear only while not yet taken
s_axi_rdata[0], [1], [4]   changed  aclk   released data OR the decode of 0x30
=========================  =======  =====  ========================================

Synthesis maps the 13 cone gates onto 21 spare gates (4 AND2, 6 NAND2, 5
NOR2, 5 inverters and 1 OR2). REVISION's decode is ``eco13__02_``, the
output of ``spare_0_0_nand2_1``, low while 0x30 is addressed. Each of bits
0, 1 and 4 inverts its released read data and NANDs it with that net
(``spare_1_6_inv_0`` and ``spare_1_6_nand2_1`` for bit 0, ``spare_1_5_inv_1``
and ``spare_1_5_nand2_1`` for bit 1, ``spare_1_6_inv_1`` and
``spare_1_6_nand2_0`` for bit 4), so a later change clears a bit by moving
its NAND's ``A`` pin to a high tie net (interface document, section
Revision).

Assignment
----------

From ``build/eco_1_3/flow/reports/eco_assignment.rpt``:

==================  ========  ==================================  ==================
Spare               Function  Net driven                          To loads (um)
==================  ========  ==================================  ==================
spare_3_4_dfrbpq_0  flop      u_pix_in.clear_early_taken          170.3
spare_1_4_dfrbpq_0  flop      u_pix_in.clear_missing_taken        22.8
spare_1_4_and2_0    and2      clear_missing_taken data            20.6
spare_2_4_and2_0    and2      clear_early_taken data              158.8
spare_0_0_and2_0    and2      decode of 0x30, first half          7.9
spare_0_0_nand2_1   nand2     decode of 0x30, low when addressed  406.4, 408.4, 511.1
spare_1_6_inv_0     inv       released s_axi_rdata[0], negated    5.0
spare_1_6_nand2_1   nand2     s_axi_rdata[0] data                 302.7
spare_1_6_inv_1     inv       released s_axi_rdata[4], negated    1.7
spare_1_6_nand2_0   nand2     s_axi_rdata[4] data                 351.4
spare_1_5_inv_1     inv       released s_axi_rdata[1], negated    3.6
spare_1_5_nand2_1   nand2     s_axi_rdata[1] data                 424.1
spare_2_4_inv_1     inv       sof_early next state                3.6
spare_2_4_nand2_1   nand2     sof_early next state                171.5
spare_3_4_and2_0    and2      sof_early next state                173.4
spare_2_4_nor2_0    nor2      sof_early next state                3.8
spare_2_4_nor2_1    nor2      sof_early data                      180.8
spare_1_4_nand2_1   nand2     sof_missing next state              1.9
spare_1_4_inv_1     inv       sof_missing next state              9.4
spare_1_4_nor2_1    nor2      sof_missing next state              3.8
spare_1_4_nor2_0    nor2      sof_missing next state              295.9
spare_2_5_nor2_0    nor2      sof_missing next state              75.6
spare_2_4_or2_0     or2       sof_missing data                    189.5
spare_3_4_buf_1     buf       hold, clear_early_taken             7.4
spare_1_4_buf_1     buf       hold, clear_missing_taken           7.4
spare_1_4_buf_0     buf       hold, clear_missing_taken           9.4
==================  ========  ==================================  ==================

The 15 spares of release 1.2 kept their pins and nets. No function ran short.
``clear_early_taken`` hangs on ``clknet_leaf_34_clk`` (49.6 um of clock wire,
5 sinks before) and ``clear_missing_taken`` on ``clknet_leaf_23_clk`` (137.5
um, 4 sinks before). Both leaves reach the `clk` port through buffers alone.
Each reset pin joins a net of the reset tie tree (``net879``, ``net611``).
Spares left: 32 AND2, 73 buffers, 34 flip-flops, 72 inverters, 39 MUX2, 70
NAND2, 70 NOR2 and 37 OR2.

Routing and timing
------------------

55 nets were touched and routed incrementally, with no violation and no
antenna fault. On the stage's own extraction the two new flip-flops stood at
+0.107 ns (``clear_early_taken``) and +0.082 ns (``clear_missing_taken``) of
hold, under the 0.12 ns margin. One spare buffer in front of the first and
two in front of the second took them to +0.146 and +0.156 ns. Every other
patched pin has at least +0.33 ns of hold and +2.9 ns of setup, and the
stage's worst slacks stayed at +1.332 ns (setup) and +0.108 ns and +0.116 ns
(hold, func and shift).

The read address paths pay for the decode's place. Its spare gates stand by
the AXI4-Lite pins, 400 to 510 um from the read data registers, and the
worst `s_axi_araddr` setup path now ends at ``s_axi_rdata[4]`` through the
new gates, 0.93 ns later than in release 1.2 at the slow corner (slack +3.38
ns against +4.31 ns in the views' session). A trial that joined each released
net at its pin nearest the patch cell, rather than at its driver, moved the
decode beside the read mux but left the setup move at 1.13 ns and added
moves of up to 7 ps on the `aclk` tree, and was dropped.

``signoff run signoff/cutbank_asw_eco13.toml --only`` on a build of this
stage passed size, placement,
structure, grid, antenna, crossings, parasitics, equivalence, electrical,
corners, slack, macros, exceptions, constraints, clocks, sdc, frozen,
routing, power, IR, RTL, LVS and DRC: setup +1.328 ns, hold +0.104 ns, 51.66
mW on the workload. The stage was rebuilt twice while that run read its
files (the join trial and its removal), so the run shows that the checks
pass on this flow, and its figures are not the release's.
