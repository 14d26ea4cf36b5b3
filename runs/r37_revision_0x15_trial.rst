r37: metal-only trial of REVISION 0x15 on release 1.4's layout
===============================================================

The interface document (Revision) says that a later release number is set
in metal alone. This run tried it on the routed layout of run r34, in a
checkout of commit 745896c with a copy of run r34's build folder, whose
layout make took as up to date::

    make THREADS=4 revision-layout
    make THREADS=4 revision-bad
    make THREADS=4 revision-signoff SIGNOFF_ARGS=--record

The change is not a release, and no views were built from it.

Tie stage
---------

The RTL patch sets ``asw_revision``'s value to 8'h15 and the testbench patch
the expected release number, so only bit 0 turns from 0 to 1. The stage moved
the bit's two loads from its own low tie net to the high tie net of bit 2,
the nearest tie of the new value, and left bit 0's tie cell in place without
a load::

    REVISION in the layout 0x14, new value 0x15
    bit  load         from                     to                       distance (um)
    0    _47145_/B    u_regs.revision[0]       u_regs.revision[2]       10.6
    0    _24225_/B2   u_regs.revision[0]       u_regs.revision[2]       51.7
    nets routed again: u_regs.revision[0], u_regs.revision[2]
    cells unchanged: 81203, none added or removed
    func mode, slow and fast corners: worst setup slack 1.2724 ns, worst hold slack 0.1194 ns

The synthesis of the patched RTL, the stage, the final stage and the GDS
merge took 16 seconds. The bad case asks for 0x01, which turns bit 0 high
and both high bits low, and the stage stopped with ``error: REVISION bit 0
turns to 1, and no tie of that value is left to take its loads`` and wrote no
database.

Sign-off
--------

``signoff/cutbank_asw_rev15.toml`` includes the locked limits and holds the
change with [frozen] to release 1.4's final DEF. The full run gave SIGNOFF
PASS with 30 checks in about 40 minutes at four threads, and wrote the rows of
``cutbank_asw-rev15`` to ``runs/signoff.csv``::

    PASS  frozen       8 of 8 items passed, 614 s
    PASS  equiv        6 of 6 items passed, 595 s
    PASS  bench        16 of 16 items passed, 948 s
    PASS  lvs          12 of 12 items passed, 1393 s
    PASS  drc          3 of 3 items passed, 2111 s
    SIGNOFF PASS cutbank_asw-rev15: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counts 0 cells added, removed, resized or moved and no
change to the base layers, pins, pin order, outline, ports, TopMetal1 or
TopMetal2; it counts 9 nets rerouted, the two of the change and neighbours
that the router touched. The equivalence check proves the changed layout
equal to the synthesis of the patched RTL (5,030 of 5,030 registers), and
the bench ran the patched testbench, which expects 0x15, on the patched RTL.
Setup reads +1.292 ns at the slow corner and hold +0.117 ns (func) and
+0.120 ns (shift) at the fast corner, as on release 1.4. Structure, antenna,
timing in both modes and three corners, power and IR passed.

Not done
--------

* A bit that turns from 1 to 0 was not tried on the layout; the bad case
  only shows the stage's refusal when no tie of the new value is left.
* The record check is not applicable in a run that writes the rows; a later
  run of the configuration without --record would compare with them.
