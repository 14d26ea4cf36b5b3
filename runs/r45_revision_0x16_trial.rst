r45: metal-only trial of REVISION 0x16 on release 1.5's layout
================================================================

The trial turns REVISION from 0x15 to 0x16, bit 0 from 1 to 0 and bit 1 from
0 to 1, in metal alone on release 1.5's routed layout (run r43). It was
built and signed off in the checkout of runs r43 and r44, at commit 51242d4
and again at e00c500::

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

The first sign-off run failed in its design, bench, RTL and power checks,
because the trial's design file did not list the isolation wrapper, and the
RTL copy did not elaborate. With the wrapper listed (commit e00c500) the
full run of ``signoff/cutbank_asw_rev16.toml`` at ten threads gave SIGNOFF
PASS with 30 checks and recorded the rows of ``cutbank_asw-rev16``::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  mutants      2 of 2 items passed, 814 s
    PASS  drc          3 of 3 items passed, 1334 s
    SIGNOFF PASS cutbank_asw-rev16: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counted no change to the base layers, placement, pins,
outline, ports or TopMetal layers. Equivalence proved all 5,030 registers
and 61 outputs against the synthesis of the patched RTL. Setup reads +1.324
ns and hold +0.113 ns, as on release 1.5, and the workload 50.00 mW.

``make revision-bad`` (run r44) refused the value 0x02, which turns bit 1
high with no high tie left, and 0x16 with a reach of 1 um, and wrote no
database either time. The trial is not released and builds no views.
