r50: metal-only trial of REVISION 0x17, and the release runs
============================================================

The trial turns REVISION from 0x16 to 0x17, bit 0 from 0 to 1, in metal
alone on release 1.6's routed layout (run r48), in a checkout of commit
1003587::

    make -o build/flow/6_final.odb CLK_PERIOD_NS=8.333 THREADS=3 revision-layout
    signoff run signoff/cutbank_asw_rev17.toml -j 3 -D flow=build/eco_revision/flow \
      -D layout=build/eco_revision/flow/6_final --record --out build/signoff/revision_full
    signoff run signoff/cutbank_asw_rev17_144.toml -j 3 -D flow=build/eco_revision/flow \
      -D layout=build/eco_revision/flow/6_final --record --out build/signoff/revision_full_144
    make -o build/flow/6_final.odb CLK_PERIOD_NS=8.333 revision-bad

The two sign-off runs are those of ``make revision-signoff``, side by side
and each from a checkout of its own, so that their rows did not race in
``runs/signoff.csv``. The tie stage's own timing gate stops on a negative
slack, and at 6.944 ns the base layout's SRAM reads already miss (run r48):
its first run stopped with ``error: setup or hold slack is negative through
the functional mode``, so the stage was run with the 120 MHz grade's period.
``-o`` keeps make from rebuilding the base layout for the changed setting.

The stage moved both loads of bit 0 to bit 1's high tie and left the bits'
own ties in place::

    REVISION in the layout 0x16, new value 0x17
    bit  load         from                     to                       distance (um)
    0    _26367_/B2   u_regs.revision[0]       u_regs.revision[1]       30.8
    0    _24664_/A2   u_regs.revision[0]       u_regs.revision[1]       8.5
    nets routed again: u_regs.revision[0], u_regs.revision[1]
    cells unchanged: 80995, none added or removed
    func mode, slow and fast corners: worst setup slack 1.3243 ns, worst hold slack 0.1062 ns

Every moved load lies within 31 um of its new tie. The 120 MHz configuration
gave SIGNOFF PASS with 30 checks, and the 144 MHz configuration failed on the
same setup item as the base layout, every other check passing::

    PASS  frozen       8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    SIGNOFF PASS cutbank_asw-rev17: 30 passed; not applicable: rebuilt, levels, faults, record
    fail setup/func/slow_1p08V_125C: -0.020437 ns (at least 0), u_lb_tgt.u_hi.u_ram/A_DOUT[10] to u_lb_tgt.capture_a[10]$_DFF_P_/D; 103 of 10667 endpoints miss, by 0.6295 ns in all
    SIGNOFF FAIL cutbank_asw-rev17_144 (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record

The frozen check counted no change to the base layers, placement, pins,
outline, ports or TopMetal layers, and equivalence proved the layout against
the synthesis of the patched RTL. Setup reads +1.369 ns at 120 MHz and
-0.020 ns at 144 MHz, hold +0.119 ns, and the workload 50.02 and 60.03 mW, as
on the base. Both runs recorded their rows. The 144 MHz run ended in FAIL,
not OPEN, because the trial's configuration had no pending row when it ran;
the row stands in ``signoff/pending`` now. ``make revision-bad`` refused the
value 0x01, which needs a high tie on bit 0 with none left, 0x17 with a reach
of 1 um, and a base value of 0x00, and wrote no database each time. The trial
is not released and builds no views.

Release runs
------------

On the same build, from the checkouts of run r48::

    signoff run signoff/cutbank_asw.toml -j 4 --release --out build/signoff/release
    signoff run signoff/cutbank_asw_144.toml -j 4 --release --out build/signoff/release_144

gave::

    SIGNOFF PASS cutbank_asw: 31 passed; not applicable: frozen, levels, faults
    SIGNOFF FAIL cutbank_asw_144 (not signed off): 30 passed; failed: slack; not applicable: frozen, levels, faults

The release bars leave nothing open, so the 144 MHz grade's pending setup
miss on the SRAM reads fails its release run, and every other check passed.
