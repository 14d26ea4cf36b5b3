r54: metal-only trial of REVISION 0x18, and the release runs
============================================================

The trial turns REVISION from 0x17 to 0x18 (bits 0, 1 and 2 from 1 to 0, bit
3 from 0 to 1) in metal alone on release 1.7's routed layout (run r52), in
the release build's checkout (commit 1b904da with the views of eff2069)::

    make -o build/flow/6_final.odb THREADS=2 revision-layout
    signoff run signoff/cutbank_asw_rev18.toml -j 2 -D flow=build/eco_revision/flow \
      -D layout=build/eco_revision/flow/6_final --record --out build/signoff/revision_full
    signoff run signoff/cutbank_asw_rev18_144.toml -j 2 -D flow=build/eco_revision/flow \
      -D layout=build/eco_revision/flow/6_final --record --out build/signoff/revision_full_144
    make -o build/flow/6_final.odb revision-bad revision-reach revision-reach-bad

The two sign-off runs are those of ``make revision-signoff``, side by side
and each from a checkout of its own, so that their rows did not race in
``runs/signoff.csv``. The base layout meets setup at 144 MHz, so the tie
stage ran at the layout's own period (6.944 ns), where run r50 had to take
the 120 MHz grade's.

On release 1.6's layout the change to 0x18 had stopped: bit 2's reader
_24818_/B1 lay 133.5 um from any low tie with room, over the 100 um reach.
Release 1.7's spare cell stage placed four free ties by the REVISION readers
(two of each value), and the stage moved every load within 35.5 um::

    REVISION in the layout 0x17, new value 0x18
    bit  load         from                     to                       distance (um)
    0    _26506_/A2   u_regs.revision[0]       revision_spare_lo_0_net  9.8
    0    _24963_/B1   u_regs.revision[0]       u_regs.revision[6]       14.8
    1    _26527_/A2   u_regs.revision[1]       revision_spare_lo_0_net  8.8
    1    _24953_/B1   u_regs.revision[1]       u_regs.revision[5]       13.4
    2    _26540_/B1   u_regs.revision[2]       revision_spare_lo_0_net  2.4
    2    _24818_/B1   u_regs.revision[2]       revision_spare_lo_2_net  4.7
    3    _26612_/A2   u_regs.revision[3]       revision_spare_hi_3_net  2.4
    3    _24920_/A2   u_regs.revision[3]       u_regs.revision[4]       35.5
    cells unchanged: 81083, none added or removed
    func mode, slow and fast corners: worst setup slack 0.0852 ns, worst hold slack 0.1121 ns

Both configurations gave SIGNOFF PASS with 30 checks on the changed layout,
the frozen check holding every cell of release 1.7's final layout and the
equivalence check proving the layout against the synthesis of the patched
RTL::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        30 of 30 items passed
    PASS  bench        16 of 16 items passed
    SIGNOFF PASS cutbank_asw-rev18: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cutbank_asw-rev18_144: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +1.473 ns at 120 MHz and +0.084 ns at 144 MHz, hold +0.120 ns, as on
the base layout, since the change moves tie connections alone. Both runs
wrote their rows with ``--record``; they were merged into
``runs/signoff.csv``, where the 0x17 trial's rows of release 1.6 no longer
stand. ``make revision-bad`` passed: the tie stage stopped with its message
and wrote no database on the copy without free ties (no high tie left for
0x08), with a reach of 1 um, and on a base value of 0x00. The trial is not
released.

Release runs
------------

Release 1.7's release runs, each from the checkout of its ``--record`` run
(run r52), on the release build::

    signoff run signoff/cutbank_asw.toml -j 5 --out build/signoff/release_120 --release
    signoff run signoff/cutbank_asw_144.toml -j 6 --out build/signoff/release_144 --release

gave::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS cutbank_asw: 31 passed; not applicable: frozen, levels, faults

    PASS  record       16 of 16 items passed
    SIGNOFF PASS cutbank_asw_144: 31 passed; not applicable: frozen, levels, faults
