r13: hand-off views against the final layout
============================================

The slow and fast timing views that ``make handoff`` built from commit
e182b02, whose layout equals that of run r14, were compared with its final layout
by ``scripts/compare_views.tcl``, the script behind ``make compare-views``
(``scripts/views.mk``). Each view was written from its corner's SPEF, which
is the nominal extraction with the capacitance scaled by 1.12 at the slow
corner and 0.88 at the fast one, and each comparison read the same SPEF.

The flat figures come from the router's session with one corner's libraries
and parasitics, the final database and the view's constraints. Every port
delay of these constraints is set to 0 on the port's own clock and the clock
uncertainty is removed. Clock-to-output is then the arrival at the port,
setup is the period less the slack and hold is the negative hold slack. The
view was timed in OpenSTA as the one cell of a small top, with the same
constraints, clocks, derates (0.95 early, 1.05 late) and port delays, no
loads and no driving cells. The tolerance is 10 ps on every arc, and no group
is listed as explained. Both corners passed::

    PASS view at the slow corner within 10.0 ps of the flat layout on 524 arcs
    PASS view at the fast corner within 10.0 ps of the flat layout on 524 arcs

======  ===============================  ====  =====  ===========  ==========  ================
Corner  Arcs                             Arcs  Flat   View at top  Difference  Earlier
                                               (ns)   (ns)         (ps)        comparison (ps)
======  ===============================  ====  =====  ===========  ==========  ================
slow    clock to disp_out_*, late        38    3.705  3.706        +4.5        +3.2
slow    clock to disp_out_*, early       38    1.981  1.981        -0.1        0.0
slow    clock to pix_in_ready, late      2     2.287  2.289        +2.4        +1.7
slow    clock to pix_in_ready, early     2     2.031  2.031        0.0         0.0
slow    setup of pix_in_*                36    0.801  0.801        0.0         0.0
slow    hold of pix_in_*                 36    0.836  0.836        0.0         0.0
slow    setup of s_axi_* inputs          106   3.767  3.767        +5.7        +6.2
slow    hold of s_axi_* inputs           106   0.964  0.964        0.0         0.0
slow    clock to s_axi_* outputs, late   78    2.463  2.463        +2.3        not compared
slow    clock to s_axi_* outputs, early  78    1.957  1.957        0.0         not compared
slow    setup of disp_out_ready          2     1.211  1.211        0.0         not compared
slow    hold of disp_out_ready           2     0.758  0.758        0.0         not compared
fast    clock to disp_out_*, late        38    1.450  1.451        +2.3        +2.1
fast    clock to disp_out_*, early       38    0.833  0.833        0.0         0.0
fast    clock to pix_in_ready, late      2     0.937  0.938        +0.6        +1.3
fast    clock to pix_in_ready, early     2     0.836  0.836        0.0         0.0
fast    setup of pix_in_*                36    0.268  0.268        0.0         0.0
fast    hold of pix_in_*                 36    0.366  0.366        0.0         0.0
fast    setup of s_axi_* inputs          106   1.412  1.413        +5.9        +5.2
fast    hold of s_axi_* inputs           106   0.416  0.416        0.0         0.0
fast    clock to s_axi_* outputs, late   78    1.003  1.003        +0.9        not compared
fast    clock to s_axi_* outputs, early  78    0.827  0.827        0.0         not compared
fast    setup of disp_out_ready          2     0.414  0.414        0.0         not compared
fast    hold of disp_out_ready           2     0.345  0.345        0.0         not compared
======  ===============================  ====  =====  ===========  ==========  ================

The flat and view columns give the worst arc of the group (the latest
arrival, largest setup or hold, or for an early group the earliest
arrival). The difference is the view less the flat figure at the arc where
the two differ most. The earlier comparison was made on the layout of 13:10
with the nominal SPEF at both corners, by scripts that are not in the
repository. Arcs count rising and falling data separately. The byte offsets
s_axi_araddr[1:0] and s_axi_awaddr[1:0] are not read, and s_axi_rresp is tied
to OKAY, so these ports have no arc in either session (16 input and 8 output
arcs). The script lists them with these reasons and fails if one of them
gains an arc.

The view remains more pessimistic than the flat layout on the setup of the
AXI inputs, by up to 5.7 ps (s_axi_wvalid, falling) at the slow corner and
5.9 ps (s_axi_araddr[3], rising) at the fast one. The cause was not traced.
The late clock-to-output arcs are up to 4.5 ps slower in the view. Every
other arc agrees within 0.1 ps.

``make compare-views-bad`` refuses two bad cases. The slow view against the
fast flat figures failed all 12 groups, by +412.6 ps (hold of
disp_out_ready) to +2,354.8 ps (setup of s_axi_awaddr[6], falling)::

    FAIL clock to disp_out_*, late differs by +2256.6 ps at disp_out_eol rise, beyond 10.0 ps
    FAIL top session at the fast corner: 12 problems

The fast view with the timing groups of pix_in_ready removed
(``tests/cases/compare_views_no_arc.sed``) failed on those arcs alone::

    FAIL clock to pix_in_ready, late: pix_in_ready rise has no arc (view missing, flat 0.93723)
    FAIL top session at the fast corner: 6 problems

The hand-off SDC check read each mode's hand-off SDC with the hand-off
netlist, the corner's hand-off SPEF and the flow's Liberty of that corner in
OpenSTA. All four runs passed, with the two explained warnings of the
asynchronous resets and 17 drivers without a load:

==========  ================  ===============
Mode        Setup, slow (ns)  Hold, fast (ns)
==========  ================  ===============
func        +1.331            +0.133
shift       +10.923           +0.133
==========  ================  ===============

These figures now use the corner's scaled SPEF, as sign-off does, and
come from the flow's own Liberty and extraction rather than sign-off's.

The figures above come from the recipes of ``scripts/views.mk`` and of
``check-handoff-sdc`` run with explicit paths. A make call of
``compare-views-bad`` with ``BUILD_DIR`` on that build recomputed the flow's
stage sums with other paths and rebuilt the stages from synthesis to the
final layout there, byte for byte the same, while a sign-off of that build
was running. That sign-off was stopped, and run r14 started again from a
fresh clone. Run r15 repeats both checks by make on the layout of run r14.

Not compared: the typical view, the shift mode, the rst_n and aresetn arcs
(bounded by set_max_delay without clock latency), the scan ports, minimum
pulse width and period, output transitions, pin capacitances and limits, and
every table entry past the first (clock and data slew 0, no external load).
The clock-to-output tables were not compared with the derate removed.
