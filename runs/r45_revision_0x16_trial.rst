r45: metal-only trial of REVISION 0x16 on release 1.5's layout
================================================================

The trial turns REVISION from 0x15 to 0x16, bit 0 from 1 to 0 and bit 1 from
0 to 1, in metal alone on release 1.5's routed layout (run r43). It was
built and signed off in the checkout of runs r43 and r44, at commit 51242d4::

    make THREADS=6 revision-signoff SIGNOFF_ARGS=--record

The target applies ``eco_revision/rtl.patch`` and ``tb.patch`` to copies
under ``build/eco_revision/src``, synthesizes the patched RTL for the
equivalence check, runs the tie stage (``flow/eco_revision.tcl``) on
``build/flow/6_final.odb``, the final stage and the GDS merge, and then the
sign-off command with ``signoff/cutbank_asw_rev16.toml``, whose frozen
section starts from release 1.5's final DEF.

The tie stage moved each load of the two bits to the nearest tie of its new
value with room for it, and left both bits' own tie cells in place::

    REVISION in the layout 0x15, new value 0x16
    bit  load         from                     to                       distance (um)
    0    _26406_/B2   u_regs.revision[0]       spare_1_5_tie2_lo        49.7
    0    _24918_/A1   u_regs.revision[0]       u_regs.revision[3]       26.4
    1    _26422_/A2   u_regs.revision[1]       u_regs.revision[2]       45.4
    1    _24928_/A1   u_regs.revision[1]       u_regs.revision[2]       15.3
    nets routed again: spare_1_5_tie2_lo, u_regs.revision[0], u_regs.revision[1], u_regs.revision[2], u_regs.revision[3]
    cells unchanged: 81600, none added or removed
    func mode, slow and fast corners: worst setup slack 1.2794 ns, worst hold slack 0.1049 ns

Every moved load lies within 50 um of its new tie, inside the stage's bar of
100 um. Bit 0's loads went to bit 3's low tie and to a spare group's low
tie, and bit 1's to bit 2's high tie.

@TRIAL_RESULT@

``make revision-bad`` (run r44) refused the value 0x02, which turns bit 1
high with no high tie left, and 0x16 with a reach of 1 um, and wrote no
database either time. The trial is not released and builds no views.
