r29: hand-off of release 1.3 and the trace of its views against release 1.2
===========================================================================

In the checkout of run r28, ``make -k THREADS=4 check-rebuilt-releases
eco13-check-handoff eco13-noise-report eco13-trace-views
eco13-trace-views-bad eco13-reach-bad eco13-bench-bad`` ran with exit 0.
The trace and the noise report were run again after two commits that
changed only the trace's wording and order of causes and the report's
hand-off folder (commits 81911d8 and 58efa66); their figures below
are from those runs. Nothing in the layout or the views changed.

Rebuilt releases
----------------

The sign-off command's rebuilt check passed 4 of 4 on each of
``signoff/cutbank_asw.toml`` (``views/release_1.1`` against
``build/handoff``) and ``signoff/cutbank_asw_eco.toml``
(``views/release_1.2`` against ``build/eco/handoff``). Every file is also
byte for byte equal to the committed one.

Hand-off checks
---------------

Every check of ``make eco13-check-handoff`` passed, and each of its bad
cases was refused: the abstract against the layout, the antenna step, the
hand-off constraints in fresh sessions, the views against the layout, the
pins against release 1.0 and the views against release 1.0's port budgets.
The largest moves against release 1.0 at the slow corner:

=========================  ==============================  ========  =======
Interface                  Arc                             Move      Budget
=========================  ==============================  ========  =======
AXI4-Lite inputs, setup    ``s_axi_araddr[6]``             +1217 ps  2687 ps
AXI4-Lite inputs, hold     ``s_axi_wdata[4]`` (fast)       +104 ps   172 ps
pixel inputs, setup        ``pix_in_data[0]``              -307 ps   within
disparity ready, setup     ``disp_out_ready``              +67 ps    within
=========================  ==============================  ========  =======

``make eco13-bench-bad`` caught all ten bad copies of the release 1.3 RTL,
each with its own error line (align: clear on both cycles, clear beating
the event, clear on the second cycle; regs: a held first-cycle flag,
REVISION's value and SLVERR; core_reset: the reset's edge one late and bit
2 kept; axi_reset: bit 3 cleared by aresetn; backpressure: busy one cycle
late). ``make eco13-reach-bad`` stopped with "no free spare of
sg13g2_dfrbpq_1 within 5 um of (919.9, 282.7) for patch cell
u_pix_in.clear_early_taken".

Views against release 1.2
-------------------------

The comparison within table noise (``make eco13-noise-report``) fails on
every interface but the pixel input: 24, 20 and 8 port groups at the slow,
typical and fast corners. The largest moves at the slow corner are +993.5
ps of setup on ``s_axi_araddr[6]`` (a read arc, which may move), +92.1 ps of
setup on ``s_axi_wdata[22]``, -44.1 ps of hold on ``s_axi_awaddr[3]``,
-29.0 ps of setup on `rst_n`, +4.7 ps on `s_axi_wready`, and 1.7 ps or less
on the disparity, scan and clock arcs.

``make eco13-trace-views`` wrote the worst path of every signal port, both
checks, at each corner of releases 1.2 and 1.3, and traced every slack move
beyond 0.5 ps to a net of the change: 210 port checks at the slow corner,
129 at the typical and 64 at the fast one, none untraced. By cause, with the
largest move of each at the slow corner:

=====================================  =====  ====================================================
Cause                                  Moves  Largest, and the net
=====================================  =====  ====================================================
reused net with new pins               6      ``s_axi_araddr[2]`` setup -934 ps: ``_23612_``, the
                                              released decode of read address bits 7, 6, 3 and 2,
                                              which REVISION's decode now also reads
net added by the patch                 2      ``s_axi_araddr[5]`` setup -526 ps:
                                              ``eco13_d_u_regs_s_axi_rdata_4___DFF_P_``, bit 4's
                                              new data net, 351 um long
coupling to new or moved wires         180    ``s_axi_wdata[22]`` and ``[23]`` setup -93 ps:
                                              ``_01058_`` (+7.3 fF), a write decode net beside the
                                              new wires; ``s_axi_wdata[16]`` +37 ps (``_00970_``,
                                              -4.9 fF); the disparity and scan arcs by up to 1 ps
                                              through ``clknet_2_0_0_clk`` (+0.8 fF)
slew from an earlier stage             20     ``s_axi_wstrb[0]`` setup -10 ps, behind the nets
                                              above
edge of the worst path turned          1      `rst_n` setup +4.4 ps (fall to rise)
clock leaf with a new sink             1      `rst_n` setup +3.4 ps at the typical corner: the
                                              synchronizer's clock slew +14.0 ps on
                                              ``clknet_leaf_23_clk``, which took
                                              `clear_missing_taken` with 138 um of wire
worst path moved to another endpoint   1      ``s_axi_araddr[4]`` hold +50 ps (typical), now into
                                              REVISION's read data
=====================================  =====  ====================================================

The port trace does not cover the clock arcs of the views (clock tree path,
pulse width and minimum period, at most 1.7 ps). They were traced by hand,
in sessions outside ``make``: the latency to the latest and earliest `clk`
sinks moved by 0.1 to 1.1 ps with the same clock nets, and the worst
internal `aclk` path by -1.3 ps, which the trace script puts down to
coupling on ``clknet_0_aclk`` (+0.2 fF).

``make eco13-trace-views-bad`` refuses a copy of release 1.2's paths whose
``s_axi_wvalid`` setup slack alone is 10 ps less: "FAIL slow s_axi_wvalid
setup slack -10.0 ps: untraced".

Every move stays within release 1.0's port budgets, and none is untraced,
so no item of release 1.3 is listed in ``signoff/pending``. Release 1.2's
item against release 1.1 stays listed as it was.
