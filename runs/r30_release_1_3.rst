r30: release run of release 1.3
===============================

In the checkout of run r28, with its rows of ``runs/signoff.csv`` written,
``signoff run signoff/cutbank_asw_eco13.toml --release -j 8`` ran on the
layout of run r28 in 29 minutes. The checkout moved from commit 73c4628 to
58efa66 while it ran; those commits changed the README, the views document,
a run record, the layout picture, the view trace's wording and the target of
the noise report, none of which the sign-off command reads.

::

    PASS  frozen       8 of 8 items passed
    PASS  drc          3 of 3 items passed, 1292 s
    PASS  gatesim      24 of 24 items passed, 1602 s
    PASS  mutants      2 of 2 items passed, 1724 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cutbank_asw-eco13: 32 passed; not applicable: levels, faults

Nothing was open. The release bars left the kit's extra DRC rules out ("this
is a release of over 10,000 cells"); they ran and passed in run r28, and
density was not checked in either run. A first try with ``--release
--record`` in one run was refused by the command ("CI and releases compare
figures with the record; write it in a run of your own"), so the record was
written by run r28 first.
