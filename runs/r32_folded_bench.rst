r32: the folded bench and the proof of the fold
===============================================

With the RTL and testbench folded (commits b1d3e49 and a8d51f3), the bench
checks of the sign-off command ran on ``rtl/`` and ``tb/``::

    signoff run signoff/cutbank_asw.toml --only lock,design,bench,mutants,coverage -j 4 \
      --out build/signoff/fold_mutants

Lock, design, bench (16 of 16, 7,224 cycles a row), coverage and mutants
passed.

==================  ===================  ===================
Figure              release 1.3 (r28)    folded (r32)
==================  ===================  ===================
lines               99.7% (763 of 765)   99.7% (762 of 764)
branches            98.9% (274 of 277)   98.9% (274 of 277)
mutants, all        96.7%                96.7% (29 of 30)
mutants, control    80%                  80% (16 of 20)
==================  ===================  ===================

The survivors are the five of release 1.3, whose reasons are given in the
testbench's README; none is new.

``make bench-bad`` caught all ten bad RTL copies, each by its named run and
failure line. ``make bench-bad-revision`` ran a copy whose REVISION reads
0x13 through the sign-off command's bench, which failed ``core_reset``,
``axi_reset`` and ``regs`` on the revision reads alone (SIGNOFF FAIL, as the
target requires).

``make fold-equiv`` proved a synthesis of the folded RTL, with the
wrapper's value set to 0x13 by one sed line, equal to release 1.3's RTL
taken from commit 84c80f2 (EQUIVALENT, exit 0, 8 s of proof). The record
(``build/fold_equiv/record.txt``) shows that copy's whole diff against
``rtl/``, one line. The proof leaves registers free rather than paired one to
one and does not look for glitches on clocks and resets, and the five SRAMs
are compared at their pins. ``make fold-equiv-bad``, the same proof at 0x14,
ended NOT-EQUIVALENT on ``s_axi_rdata[0]`` to ``[2]``, as required.

CI on a clean clone of 4a2832e with an empty HOME passed 27 of 27 steps in
15 minutes.
