r57: the AXI4-Lite input views against flat timing
==================================================

On the layout built from commit 343add2 (run r56), ``make compare-views``
failed at the slow corner on two groups, and passed every other group within
4.3 ps::

    setup of s_axi_* inputs            106      3.088      3.088      +33.9  s_axi_araddr[3] fall
    hold of s_axi_* inputs             106      0.351      0.351      +48.2  s_axi_awaddr[2] rise
    FAIL setup of s_axi_* inputs differs by +33.9 ps at s_axi_araddr[3] fall, beyond 10.0 ps
    FAIL hold of s_axi_* inputs differs by +48.2 ps at s_axi_awaddr[2] rise, beyond 10.0 ps

Per arc, 22 arcs lay more than 5 ps off at the slow corner and 14 at the fast
one, all setup of s_axi_araddr[2..7] or hold of s_axi_awaddr[2], [4],
s_axi_wdata and s_axi_wstrb bits, always with the view above flat timing.

What was ruled out, each in a session of the router on the final database and
the slow extraction:

* The constraints. The view written from the comparison's own constraints
  (every port delay 0, no uncertainty), without derates, or without the
  reference pins of the port delays gave the same 0.21564 ns for the hold of
  s_axi_awaddr[2] rise.
* Other inputs' slews. With every other input at its 2.507 ns limit, the flat
  hold of that arc moved by 0.06 ps.
* A missed endpoint. All 2,062 path ends from s_axi_awaddr[2] rise and the
  199 endpoints in the cone that carries the difference are reported in the
  flat session, and none has a margin of 0.2156 ns there.
* The table. The flat hold of the arc at the view's nine data slews and two
  clock slews lies exactly 48.2 ps under the view's table at every point, so
  the view carries another path's margin, not another lookup.

Disabling single timing arcs in the writer's session traced the view's margin
to one path: s_axi_awaddr[2] through _26279_ (nor2b), _26286_, _26307_,
rebuffer5790/5791, _26692_, _26693_, _26694_ and _26735_ (a21oi, B1) into
_26736_ (a21o, B1) and u_regs.reg_voffset[18]. _26694_ drives both _26736_/A1
and, through _26735_, _26736_/B1. The router times the inputs of a gate that
carry one signal as switching together by default, and its view writer
applied that on this reconvergent path while the flat session did not.
With the router told to time such inputs one by one, the writer and the flat
session agreed on every failing arc to the picosecond (0.12838 ns for the
hold of s_axi_awaddr[2] rise, 2.26746 ns for the setup of s_axi_araddr[3]
fall), and the flat figure then matched the open timer's 0.12829 ns.

Commits d94c5bd (tool hook) and 84b5d4c (the view writer and the comparison's
flat session source it) make that the timing of the views and of their flat
figures. On the head's layout of run r56 ``make compare-views`` then passed at
both corners on 524 arcs, with the s_axi_* groups at 0.0 ps and the other
groups unchanged. On the layout of run r58 ``make check-handoff`` passed with
its bad cases::

    PASS view at the slow corner within 10.0 ps of the flat layout on 524 arcs
    PASS view at the fast corner within 10.0 ps of the flat layout on 524 arcs

The views' arcs of the affected inputs are now lower than those released
from run r56: on the layout of run r58 the slow view's hold of
s_axi_awaddr[2] rise is 0.12831 ns (run r56's view: 0.21564 ns) and its setup
of s_axi_araddr[3] fall 2.26755 ns. ``make compare-release-views``, which
holds every arc within release 1.0's port budgets, passed.
