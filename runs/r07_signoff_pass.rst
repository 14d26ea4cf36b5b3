r07: sign-off pass on the current RTL
=====================================

The RTL changed after r06: the frame size gained a reset value, sof and eol
are qualified by valid, and a unit gate stops the datapath clock between rows
(commit 6783ab7). The flow rebuilt the level from synthesis to GDS and the
full sign-off command passed every check::

    SIGNOFF PASS cutbank_asw: 29 passed; not applicable: frozen, rebuilt,
    levels, faults, record

=========================  ============  ============
Figure                     r06           r07
=========================  ============  ============
setup slack, slow (ns)     +1.405        +1.311
hold slack, fast (ns)      +0.031        +0.052
power, typical (mW)        50.25         51.97
clock skew (ns)            0.212         0.251
IR drop (%)                0.05          0.057
DRC markers                0             0
=========================  ============  ============

The worst setup paths are SRAM reads into their capture registers. The worst
hold paths end on SRAM data inputs at the fast corner. The decks ran with the
extra rules on; density was not checked. The IR-drop figure feeds every
TopMetal1 pin shape as an ideal supply, so it does not test the grid between
the SoC's real feed points, which are not known yet.
