r17: hold repair to the margin
==============================

The ECO stage of run r14 found 21 fast-corner endpoints under the hold margin
of 0.1 ns on sign-off's parasitics, and its repair inserted 606 hold buffers
and resized 36 cells for them. The final layout then stood at +0.1275 ns
(func) and +0.1328 ns (shift) at sign-off, a third over the margin. The same
input was repaired again here: the routed layout of r14 (``5_2_route``, the
flow of commit 83c234c) with the parasitics that sign-off wrote for it, in
sessions set up as the ECO stage.

Cause
-----

The paths that received cells were compared before and after the repair. Of
the 1,004 endpoints whose hold slack changed, 983 already met the margin
before it, most of them between +0.1 and +0.25 ns on the scan inputs and the
register inputs behind the SRAM reads. The cells sat on nets of every fanout,
and setup did not move (+1.3231 ns before and after), so neither
setup-critical nor high-fanout nets were the reason. The corner and the
parasitics were sign-off's own (r11).

The router's hold repair keeps slack in hand by default: it also pads
endpoints that meet the margin narrowly. With an option that limits it to
the endpoints under the margin, the same input took 13 buffers for the same
21 endpoints and reached +0.1001 ns in the session. Raising or lowering the
amount aimed past the margin changed nothing, so the padding does not come
from that setting.

Fix
---

* The ECO stage repairs only the endpoints under its margin, through a hook
  that sets the option, first in the
  functional mode and then in the shift mode. The shift constraints are read
  over the functional ones in the same session, since they set every clock,
  port delay, driver and case value again.
* The ECO's margin is a setting of its own, ECO_HOLD_MARGIN. At 0.11 ns
  sign-off read the layout at +0.1008 ns, because the nets that the ECO
  changes are routed again after its timing: the new hold cell in front of
  ``u_lb_ref.u_lo.u_ram/A_ADDR[3]`` drove a wire whose routed slew raised the
  SRAM's hold time. It is therefore 0.12 ns, 20 ps over sign-off's bar.

The stages before the ECO keep the repair's default on estimates (69 hold
buffers after the clock tree, 10 at global route in r14), where the extra
slack is a guard for the parasitics to come.

Results
-------

Each column is the ECO stage on the same input, routed, finished and timed
by ``signoff run --only slack,electrical``:

===========================================  =============  ==============  ==============
Figure                                       r14 (default)  margin 0.11 ns  margin 0.12 ns
===========================================  =============  ==============  ==============
endpoints under the margin, func             21             75              174
hold buffers inserted, func + shift          606            52 + 10         124 + 14
cells resized                                36             19              31
cell area added (um2)                        4,467          495             1,089
nets routed again                            1,137          not counted     335
hold, fast, func, sign-off (ns)              +0.1275        +0.1008         +0.1068
hold, fast, shift, sign-off (ns)             +0.1328        +0.1107         +0.1189
setup, slow, func, sign-off (ns)             +1.3235        +1.3234         +1.3234
===========================================  =============  ==============  ==============

Before the ECO, sign-off read +0.0515 ns (func) and +0.0858 ns (shift). The
r14 column's area is that of the same repair rerun in a session, with the
same 606 buffers and 36 resized cells.

The sign-off report lists the five worst hold endpoints of each clock at the
fast corner. Functional mode, before the ECO and after it at 0.12 ns:

=====================================  =========  =====================================  =========
before                                 slack      after                                  slack
=====================================  =========  =====================================  =========
u_lb_tgt.u_hi.u_ram/A_DIN[25]          +0.0515    u_winner.u_ram.u_ram/B_ADDR[3]         +0.1068
u_lb_tgt.u_hi.u_ram/A_DIN[10]          +0.0599    u_lb_ref.tag_e1[14]$_DFF_P_/D          +0.1189
u_lb_tgt.u_hi.u_ram/A_DIN[18]          +0.0611    u_winner.u_ram.u_ram/B_ADDR[8]         +0.1205
u_lb_ref.u_lo.u_ram/A_ADDR[1]          +0.0666    u_weight_href.out_weight[34]/SCD       +0.1208
u_lb_ref.u_lo.u_ram/A_ADDR[8]          +0.0773    u_pix_in.g_entry[6].value[5]/SCD       +0.1211
u_regs.s_axi_arready/D (aclk)          +0.1251    u_regs.write_ready/D (aclk)            +0.1289
u_regs.write_ready/D (aclk)            +0.1291    u_regs.s_axi_bvalid/D (aclk)           +0.1354
u_regs.s_axi_bvalid/D (aclk)           +0.1343    u_regs.s_axi_rvalid/D (aclk)           +0.1467
s_axi_rdata[29] (aclk)                 +0.1351    u_regs.reg_commit/D (aclk)             +0.1474
s_axi_rdata[23] (aclk)                 +0.1366    s_axi_rdata[14] (aclk)                 +0.1515
=====================================  =========  =====================================  =========

Shift mode, before: ``u_weight_vref.index_tag[15]/SCD`` +0.0858,
``u_lb_tgt.frame_mask_e1[8]/SCD`` +0.0941, ``u_lb_ref.g_delay[0].mask[8]/D``
+0.0971, ``u_pix_in.cfg_voffset[3]/SCD`` +0.1000 and
``u_lb_tgt.g_delay[4].mask[3]/SCD`` +0.1007 on clk. After:
``u_lb_ref.tag_e1[14]/D`` +0.1189, then four scan inputs from +0.1208 to
+0.1213.

Open and unchecked
------------------

* The shift-mode repair acted on ten AXI4-Lite output ports that the flow's
  session reads about 30 ps below sign-off (the output-port reference
  difference listed in the README); those ten buffers were not needed at
  sign-off.
* The two trial layouts were timed by the slack and electrical checks only.
  The full sign-off of the ECO at 0.12 ns is the release 1.1 run.
