r26: release run of release 1.2
===============================

In the checkout of runs r23 to r25, at commit e71c8f9 (the recorded figures
of run r24 committed, no input of the build changed), ``signoff run
signoff/cutbank_asw_eco.toml -j 6 --release`` judged the layout of run r24
with the release bars. It ran beside run r25, during which the checkout moved
to commit 1412600, which changed only a bad case of the hand-off checks.

::

    PASS  frozen       8 of 8 items passed, 272 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cutbank_asw-eco: 32 passed; not applicable: levels, faults

Every check passed, the record check among them: each main figure lies
within 2% of the rows of ``cutbank_asw-eco`` in ``runs/signoff.csv``. Nothing
was open, since ``signoff/pending`` holds only a project row for the view
comparison of run r25, which the sign-off command does not judge. The
release left out the kit's extra DRC rules, as it does for a design of over
10,000 cells; they ran in run r24 and passed. Density was not checked.
