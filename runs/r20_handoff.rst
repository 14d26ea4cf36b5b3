r20: hand-off folder and its checks, release 1.1
================================================

In the clone of run r19, brought to commit 396bc34 (the recorded figures and
the run record only, no input of the build changed), ``make THREADS=8
handoff`` copied the final layout into ``build/handoff`` and ``make
check-handoff`` ran every check of it with its bad cases. The views and the
abstract were those of run r19, equal to the committed ``views/``.

The abstract check against the layout passed 14 of 14 items, and its bad
case (a moved pin and a TopMetal2 obstruction) was refused. The antenna step
refused its abstract with a pin that has no net.

Pins against release 1.0
------------------------

``make check-release-pins`` compared the hand-off abstract with the release
1.0 abstract kept in ``views/release_1.0``::

    PASS SIZE 1670.88 BY 1115.1
    PASS 161 pins, the released names and no other
    173 passed, 0 failed, 13 information

Every pin has the released direction, use, edge, layer and shapes, the
supply straps included. The 13 information lines are pins whose antenna
areas changed with the routing inside. The bad case, a copy with
``disp_out_ready`` moved 72 um down the east edge, was refused for that pin
alone::

    FAIL pin disp_out_ready: shapes not in the release: Metal3 RECT 1670.16 700.28 1670.88 700.48;
      released shapes missing: Metal3 RECT 1670.16 772.28 1670.88 772.48

Views against release 1.0
-------------------------

``make compare-release-views`` compared the slow and fast views with those of
release 1.0 (159 pins and 304 arcs, all in both). Each row gives the largest
change, new less released, of a port group at the points judged: setup and
late clock-to-output at the slow corner, hold and early clock-to-output at
the fast corner, table points up to 0.3294 ns of transition. The limit is
the interface's worst slack at release 1.0 in the direction that eats it
(clock-to-output divided by the top's derate). All passed:

========================  ===========  ======  =============  ===========
Port group                Quantity     Corner  Largest (ps)   Limit (ps)
========================  ===========  ======  =============  ===========
pix_in_ready              late rise    slow    -13.83         +3737.1
pix_in_ready              late fall    slow    -12.59         +3737.1
pix_in_* inputs           setup        slow    -307.24        +2432.0
disp_out_ready            setup        slow    +68.98         +1576.0
disp_out_* outputs        late rise    slow    -120.47        +1952.4
disp_out_* outputs        late fall    slow    -150.85        +1952.4
s_axi_* inputs            setup        slow    -179.44        +2687.0
s_axi_* outputs           late rise    slow    -153.76        +6851.4
s_axi_* outputs           late fall    slow    -143.61        +6851.4
pix_in_ready              early rise   fast    -6.90          -235.8
pix_in_ready              early fall   fast    -6.54          -235.8
pix_in_* inputs           hold         fast    +118.72        +177.0
disp_out_ready            hold         fast    -4.31          +212.0
disp_out_* outputs        early rise   fast    -44.06         -234.7
disp_out_* outputs        early fall   fast    -46.05         -234.7
s_axi_* inputs            hold         fast    +55.03         +172.0
s_axi_* outputs           early rise   fast    -55.84         -182.1
s_axi_* outputs           early fall   fast    -53.73         -182.1
========================  ===========  ======  =============  ===========

The largest change is the largest in either direction; the limit applies
toward the budget only. The pixel inputs' hold requirement rose most, by
119 ps against a slack of 177 ps at release 1.0: the delay cell on
``pix_in_data[0]``'s path is sg13g2_dlygate4sd2_1 in release 1.1 against
sg13g2_dlygate4sd3_1 in release 1.0, both placed by the flow's hold repair. The points beyond 0.3294 ns of transition, the other corner of
each table, the scan, clock and reset pins and the pin capacitances were
reported and not judged; the largest of them is +278 ps on the pixel inputs'
hold at the slow corner. The bad case, a fast view whose ``pix_in_ready``
has lost its arcs, was refused for those arcs.

Constraints and views against the layout
----------------------------------------

The hand-off SDC check read each mode's SDC in a fresh OpenSTA session with
the hand-off netlist, the corner's SPEF and the kit's Liberty. Three warnings
are explained: the reset pins have no input delay, they end at the first
synchronizer stages bounded by set_max_delay alone, and the 39 spare flops'
clock pins are tied off.

==========  ================  ===============
Mode        Setup, slow (ns)  Hold, fast (ns)
==========  ================  ===============
func        +1.334            +0.108
shift       +10.879           +0.120
==========  ================  ===============

These come from the flow's own extraction with sign-off's capacitance scale,
within 7 ps of sign-off's figures of run r19 (+1.3278 ns setup, +0.1041 ns
and +0.1200 ns hold). Its bad case (a renamed port and an outside helper) was
refused.

The view comparison against the layout passed at both corners on 524 arcs.
The largest differences are again on the setup of the AXI4-Lite inputs,
5.7 ps (slow) and 6.3 ps (fast), pessimistic. Its bad cases (the slow view
against the fast layout, and a view without the ``pix_in_ready`` arcs) were
refused.

The whole target took 4 minutes. Not run: the typical view against the
layout or release 1.0, and the shift mode in the views.
