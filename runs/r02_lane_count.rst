r02: lane count
===============

The plan sets LANES within 2 to 3 from the first synthesis, to come nearest
the estimate of 32,000 cells. The same sources were synthesized with
LANES = 3 under the same script and settings.

=======  ======  ================
LANES    Cells   Area (um2)
=======  ======  ================
2        28,521  952,122
3        35,895  1,058,446
=======  ======  ================

LANES = 2 is 3,479 cells from the estimate and LANES = 3 is 3,895, so the
design keeps LANES = 2. A third lane would cost about 7,400 cells and shorten
a row from about 6,490 to about 4,590 cycles, which the line budget does not
need. Only synthesis was run for LANES = 3.
