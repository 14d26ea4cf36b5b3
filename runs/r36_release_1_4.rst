r36: release 1.4, release run of the sign-off command
=====================================================

In the checkout of runs r34 and r35, moved to commit ff647d9, which adds the
recorded rows of run r34 and changes documents and a bad case only, the
release run read the layout of run r34 without rebuilding it::

    signoff run signoff/cutbank_asw.toml --release -j 8 --out build/signoff/release

It gave SIGNOFF PASS with 31 checks in 14 minutes. The record check held the
run's figures to the rows of ``runs/signoff.csv``, and the rebuilt check the
views in ``views/`` to the hand-off folder::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  drc          3 of 3 items passed, 489 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 711 s
    PASS  mutants      2 of 2 items passed, 826 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cutbank_asw: 31 passed; not applicable: frozen, levels, faults

The kit's extra DRC rules were left out for a design of over 10,000 cells,
as the command does for a release run; they ran and passed in run r34.
Nothing is listed in ``signoff/pending`` for release 1.4.
