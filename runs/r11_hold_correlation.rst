r11: fast-corner hold in the flow and at sign-off
=================================================

The flow repairs hold to a margin of 0.1 ns, yet the sign-off command read
+0.052 ns at the fast corner on the SRAM data inputs in runs r07 and r09,
while the flow's final report read +0.07 ns. Both figures were reproduced on
the current routed layout, built from commit 034e45e, which gives the sign-off
figures of r07 and r09. The same paths were then timed in sessions of the
flow's own set-up with one thing changed at a time.

Cause
-----

The corners, the views and the number of corners in a session were ruled
out. Both sides read the kit's SRAM views at -55 C and the cells' at -40 C.
With sign-off's parasitics read for each corner, a session with the slow and
fast corners gave exactly sign-off's +0.0524 ns, and with the flow's
parasitics the fast corner alone gave the same +0.0719 ns as two corners, with
the SPEF read once or once for each corner.

The parasitics differ in two ways:

* Sign-off scales the extracted capacitance by 0.88 at the fast corner and
  by 1.12 at the slow one, and keeps the resistance. The flow timed both
  corners on the nominal extraction, and its repairs on nominal estimates.
  At the fast corner the lower capacitance shortens the register clocks and
  the data paths more than the early SRAM clock taps, which takes about 20 ps
  from every SRAM data input.
* The platform's wire estimates set each via to a tenth of the kit's
  resistance (2 ohm for Via1 to Via4 against the technology LEF's 20) and
  write that into the database. The flow's final extraction then read those
  values, so that its wires had less resistance than sign-off's (551 against
  1,292 ohm on ``clknet_leaf_0_clk``, 1,290 with the kit's via values). On
  the SRAM inputs this nearly cancels, but on the scan inputs it made the
  flow read hold about 20 ps better than sign-off.

The worst endpoint, ``u_lb_ref.u_hi.u_ram/A_DIN[27]``, timed at the fast
corner alone on that layout:

==============================================  ==========
parasitics                                      hold (ns)
==============================================  ==========
flow's extraction (final report)                +0.0719
flow's extraction, kit via resistance           +0.0768
sign-off's extraction, nominal capacitance      +0.0732
sign-off's extraction, fast corner (x 0.88)     +0.0524
==============================================  ==========

From nominal to fast-corner capacitance on sign-off's extraction, the launch
clock arrived 26.0 ps earlier, the data path took 10.5 ps less, the SRAM clock
arrived 20.4 ps earlier and the SRAM's hold time grew by 3.0 ps. On the worst
scan input, ``u_disp_out.ro_count[5]$_DFFE_PP_/SCD``, the flow's extraction
read +0.113 ns, the same extraction with the kit's via resistance +0.080 ns
and sign-off's nominal extraction +0.081 ns.

The ECO stage already times the routed layout on sign-off's own parasitics,
and on that layout it had printed::

    setup slack 1.31 ns, hold slack 0.05 ns, limit violations 0
    nothing to repair

because it acted on negative slack only.

Fix
---

* The ECO stage counts hold under HOLD_SLACK_MARGIN as a violation, so the
  flow's hold repair runs on sign-off's parasitics whenever sign-off reads
  less than the margin.
* The final stage sets the kit's via resistance from the technology LEF
  before extraction, and reads a copy of the SPEF for each corner with the
  capacitance scaled as sign-off scales it (``6_final_slow.spef``,
  ``6_final_fast.spef``). The nominal ``6_final.spef`` is kept for the
  hand-off. The worst slacks in its report have three decimals.

The kit's via resistance was first also given to the estimates of every
stage. The clock tree then came out different (skew 0.361 ns against 0.216 ns
at the slow corner, the winner SRAM clocked 0.279 ns before the mean register
against 0.411 ns), and sign-off's setup slack fell to +1.2588 ns. The
estimates therefore keep the platform's values.

Results
-------

The flow ran from commit 034e45e with the two changed scripts. The layout up
to detailed routing came out the same as before, byte for byte, and the ECO
stage printed::

    setup slack 1.3105 ns, hold slack 0.0524 ns, limit violations 0
    nets routed again: 1071

Its repair added 568 hold cells and resized 50, which raised the design area
from 1,070,647 to 1,074,904 um2 (0.4%). The router left no violations and the
antenna check found none. The final report read::

    extracted in the flow, capacitance scaled by corner as in sign-off
    worst slack max 1.318
    worst slack min 0.133

and ``signoff run --only slack,electrical`` on the final layout::

    PASS  electrical   19 of 19 items passed, 161 s
    PASS  slack        30 of 30 items passed, 162 s
    figures: period_ns=8.333 setup_slack_ns=1.3112 hold_slack_ns=0.13366

============================================  ===========  ===========
Figure                                        before       after
============================================  ===========  ===========
hold, fast, func, flow's final report (ns)    +0.07        +0.133
hold, fast, func, sign-off (ns)               +0.0524      +0.1337
hold, fast, shift, sign-off (ns)              +0.0862      +0.1337
setup, slow, func, flow's final report (ns)   +1.33        +1.318
setup, slow, func, sign-off (ns)              +1.3112      +1.3112
setup, slow, shift, sign-off (ns)             +11.4185     +11.4172
fast-corner endpoints under 0.1 ns (func)     33           0
fast-corner endpoints under 0.1 ns (shift)    12           0
============================================  ===========  ===========

In the tables below, the flow's figures come from sessions set up as its
final report (both corners in one session), with the constraints of the
mode, read for each endpoint. Before the fix the flow read the SRAM inputs
14 to 22 ps better than sign-off, and after it they agree within 8 ps.

Ten worst hold endpoints before the fix at sign-off, fast corner, func mode:

=================================  =========  =========  =========  =========
endpoint                           flow       sign-off   flow       sign-off
                                   before     before     after      after
=================================  =========  =========  =========  =========
u_lb_ref.u_hi.u_ram/A_DIN[27]      +0.072     +0.052     +0.173     +0.169
u_lb_ref.u_hi.u_ram/A_DIN[16]      +0.095     +0.073     +0.277     +0.271
u_lb_tgt.u_hi.u_ram/A_DIN[13]      +0.088     +0.074     +0.185     +0.179
u_lb_tgt.u_hi.u_ram/A_DIN[5]       +0.089     +0.074     +0.185     +0.180
u_lb_ref.u_hi.u_ram/A_DIN[13]      +0.096     +0.077     +0.238     +0.235
u_lb_ref.u_lo.u_ram/A_ADDR[3]      +0.093     +0.077     +0.161     +0.157
u_lb_ref.u_hi.u_ram/A_DIN[5]       +0.097     +0.078     +0.239     +0.235
u_lb_tgt.u_hi.u_ram/A_DIN[17]      +0.095     +0.078     +0.152     +0.144
u_lb_ref.u_lo.u_ram/A_ADDR[0]      +0.096     +0.080     +0.154     +0.150
u_lb_ref.u_lo.u_ram/A_ADDR[4]      +0.097     +0.081     +0.154     +0.152
=================================  =========  =========  =========  =========

Ten worst hold endpoints before the fix at sign-off, fast corner, shift mode:

=========================================  =========  =========  =========  =========
endpoint                                   flow       sign-off   flow       sign-off
                                           before     before     after      after
=========================================  =========  =========  =========  =========
u_disp_out.ro_count[5]$_DFFE_PP_/SCD       +0.113     +0.086     +0.181     +0.181
u_sched.active$_DFFE_PP_/SCD               +0.113     +0.090     +0.217     +0.213
u_pix_in.wr_slot[1]$_DFF_P_/SCD            +0.101     +0.090     +0.215     +0.213
u_rst_core.u_sync.meta$_DFF_P_/SCD         +0.114     +0.092     +0.182     +0.180
u_pix_in.cfg_range[3]$_DFF_P_/SCD          +0.118     +0.093     +0.215     +0.212
u_pix_in.copying$_DFF_P_/SCD               +0.113     +0.094     +0.220     +0.217
u_pix_in.cfg_voffset[12]$_DFF_P_/SCD       +0.118     +0.096     +0.297     +0.295
u_winner.addr_a[1]$_DFF_P_/SCD             +0.125     +0.096     +0.209     +0.209
u_disp_out.out_row[6]$_DFFE_PP_/SCD        +0.126     +0.098     +0.216     +0.215
u_sched.cmd_col_ref[9]$_DFF_P_/SCD         +0.117     +0.099     +0.214     +0.212
=========================================  =========  =========  =========  =========

Ten worst hold endpoints after the fix at sign-off, fast corner. They are
the same in both modes, and the figures differ by under 0.1 ps:

=========================================  =========  =========  =========  =========
endpoint                                   flow       sign-off   flow       sign-off
                                           before     before     after      after
=========================================  =========  =========  =========  =========
u_lb_tgt.g_delay[3].pix[7]$_DFF_P_/D       +0.136     +0.136     +0.133     +0.134
u_lb_tgt.win_new[38]$_DFF_P_/D             +0.136     +0.135     +0.134     +0.134
u_lb_tgt.g_delay[3].mask[7]$_DFF_P_/D      +0.134     +0.136     +0.134     +0.135
u_lb_tgt.g_delay[0].mask[1]$_DFF_P_/D      +0.142     +0.138     +0.138     +0.135
u_lb_ref.win_mask[8]$_DFF_P_/D             +0.141     +0.136     +0.138     +0.137
u_lb_tgt.g_delay[3].pix[3]$_DFF_P_/D       +0.138     +0.137     +0.137     +0.137
u_lb_tgt.g_delay[3].mask[2]$_DFF_P_/D      +0.137     +0.137     +0.137     +0.137
u_lb_tgt.g_delay[3].mask[5]$_DFF_P_/D      +0.139     +0.138     +0.139     +0.138
u_lb_tgt.g_delay[3].pix[1]$_DFF_P_/D       +0.138     +0.138     +0.138     +0.138
u_weight_vref.out_tag[5]$_DFF_P_/D         +0.138     +0.139     +0.137     +0.138
=========================================  =========  =========  =========  =========

The same two scripts were also run on commit ff53738, which has the fixed
outline and the diodes at the input ports. There sign-off read +0.0609 ns of
hold (func) before the ECO and +0.1296 ns (func) and +0.1333 ns (shift) on the
final layout, setup stayed at +1.3135 ns, the repair added 578 hold cells and
the flow's final report read +0.133 ns.

Over the 8,407 func endpoints under 0.3 ns at sign-off, the flow now reads
hold 0.4 ps better on average (4.9 ps before). The whole flow took 5 minutes
39 seconds on four threads, of which the ECO's sign-off input took 162
seconds and the ECO itself 9.

Open and unchecked
------------------

* The repair pads far past the margin. 33 endpoints were under 0.1 ns, and
  the repair added 568 cells and left the worst at +0.134 ns. A trial repair
  on the same input that padded only the endpoints under the margin needed
  20 cells. It was neither routed nor signed off.
* On the clk output ports (``pix_in_ready`` and ``disp_out_*``) the flow
  reads hold up to 59 ps less than sign-off. The port budgets count from a
  different reference register in the two sessions (for ``pix_in_ready``,
  ``g_lane[0].u_lane.g_horz[0].cost[15]$_DFF_P_/CLK`` in the flow and
  ``u_weight_vref.out_tag[14]$_DFF_P_/CLK`` at sign-off). Why the choice
  differs was not settled. These ports stand at +0.24 ns and more at
  sign-off.
* Only the slack and electrical groups of the sign-off command ran on the
  final layout. DRC, LVS, antenna, power, IR drop, the clock checks and the
  full sign-off were not run, nor were the project's own checks or the
  equivalence check. The hold cells add power that was not measured.
* Hold at the typical and slow corners and setup at the fast corner were
  read from the same sign-off runs but not compared with the flow.
