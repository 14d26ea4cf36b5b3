r16: release run of the sign-off command
========================================

In the clone of runs r14 and r15, at commit 4c915d7, with the build of r14
and the hand-off folder of r15 in place, ``signoff run
signoff/cutbank_asw.toml --release -j 8`` judged the release bars, under
which nothing may be open. It ended with::

    PASS  drc          3 of 3 items passed, 878 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_row=7224 synth_cells=28687 die_area_um2=1.8632e+06
      core_area_um2=1.8033e+06 cell_area_um2=5.9433e+05 wire_length_um=1.5312e+06
      power_mw=51.648 period_ns=8.333 setup_slack_ns=1.3235 hold_slack_ns=0.12749 ...
    SIGNOFF PASS cutbank_asw: 31 passed; not applicable: frozen, levels, faults

The record check held the run's main figures to those that run r14 wrote to
``runs/signoff.csv``, and the rebuilt check held the committed views to the
hand-off folder's. The figures equal those of run r14.

The release leaves out the kit's extra DRC rules for a design of over 10,000
cells. Those rules ran in the full sign-off of run r14 and found nothing. The
run took 16 minutes on eight threads. Metal fill and the density rules were
not run, as in every run of this block.
