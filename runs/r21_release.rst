r21: release run of the sign-off command, release 1.1
=====================================================

In the clone of runs r19 and r20, at commit 396bc34, with the build of r19
and the hand-off folder of r20 in place, ``signoff run
signoff/cutbank_asw.toml -j 8 --release`` judged the release bars, under
which nothing may be open. It ended with::

    PASS  drc          3 of 3 items passed, 1041 s
    PASS  mutants      2 of 2 items passed, 1116 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_row=7224 synth_cells=28687 die_area_um2=1.8632e+06
      core_area_um2=1.8033e+06 cell_area_um2=5.9741e+05 wire_length_um=1.5305e+06
      power_mw=51.619 period_ns=8.333 setup_slack_ns=1.3278 hold_slack_ns=0.10408 ...
    SIGNOFF PASS cutbank_asw: 31 passed; not applicable: frozen, levels, faults

The record check held the run's main figures to those that run r19 wrote to
``runs/signoff.csv``, and the rebuilt check held the committed views to the
hand-off folder's. The figures equal those of run r19.

The release leaves out the kit's extra DRC rules for a design of over 10,000
cells. Those rules ran in the full sign-off of run r19 and found nothing. The
rtl check notes, as in release 1.0, that 137 of 16,072 compare points rest on
20,000 random cycles rather than a proof. The run took 19 minutes on eight
threads. Metal fill and the density rules were not run, as in every run of
this block.
