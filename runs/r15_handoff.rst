r15: hand-off folder and its checks
===================================

In the clone of run r14, brought to commit 4c915d7 (documents and the
recorded figures only, no input of the build changed), ``make THREADS=8
handoff`` copied the final layout into ``build/handoff`` and ``make
check-handoff`` ran every check of it with its bad cases. Nothing was built
again: the views and the abstract were those of run r14, equal to the
committed ``views/``.

=========================  ====================================================
File                       Contents
=========================  ====================================================
cutbank_asw.gds            final layout, cells and SRAMs merged, no fill
cutbank_asw.lef            abstract, with the antenna areas of every pin
cutbank_asw.v              final netlist
cutbank_asw.spef           nominal extraction (typical corner)
cutbank_asw_slow.spef      capacitance scaled by 1.12 (slow corner)
cutbank_asw_fast.spef      capacitance scaled by 0.88 (fast corner)
cutbank_asw_slow.lib       timing view at 1.08 V, 125 C
cutbank_asw_typ.lib        timing view at 1.20 V, 25 C
cutbank_asw_fast.lib       timing view at 1.32 V, -40 C
cutbank_asw.func.sdc       functional constraints, sourcing nothing
cutbank_asw.shift.sdc      scan shift constraints, sourcing nothing
=========================  ====================================================

The abstract check passed 14 of 14 items::

    pass 161 pins, every port of the layout and no other
    pass 159 signal pins with the layout's direction, edge (east 20, south 120, west 19), layers (Metal2 Metal3) and positions
    pass supply pin VDD: USE POWER, 33 straps on TopMetal1 as in the layout
    pass supply pin VSS: USE GROUND, 33 straps on TopMetal1 as in the layout
    pass obstruction on Metal1 covers the outline
    ...
    pass TopMetal2 and TopVia2 are unused in the layout
    pass gate and diffusion areas on every input, diffusion area on every output

The hand-off SDC check read each mode's SDC in a fresh OpenSTA session with
the hand-off netlist, the corner's SPEF and the kit's Liberty, with two
warnings explained (the reset pins end at the first synchronizer stages,
bounded by set_max_delay alone):

==========  ================  ===============
Mode        Setup, slow (ns)  Hold, fast (ns)
==========  ================  ===============
func        +1.331            +0.133
shift       +10.923           +0.133
==========  ================  ===============

These come from the flow's own extraction with sign-off's capacitance scale,
and lie within 8 ps of sign-off's figures of run r14 (+1.3235 ns setup,
+0.1275 ns and +0.1328 ns hold).

The view comparison gave the figures of run r13 to the tenth of a
picosecond, the largest differences being 5.7 ps (slow) and 5.9 ps (fast) on
the setup of the AXI4-Lite inputs::

    PASS view at the slow corner within 10.0 ps of the flat layout on 524 arcs
    PASS view at the fast corner within 10.0 ps of the flat layout on 524 arcs

Each bad case was refused for its planted faults: the abstract with a moved
pin and a TopMetal2 obstruction, the antenna step with a pin that the layout
does not have, the functional SDC with a renamed port and an outside helper,
the slow view against the fast layout, and a view without the pix_in_ready
arcs. ``make handoff`` took 42 seconds and ``make check-handoff`` under two
minutes.

The typical view and the shift mode were not compared with the layout. The
hand-off GDS, netlist and SPEF name the router in their headers. They are
not committed.
