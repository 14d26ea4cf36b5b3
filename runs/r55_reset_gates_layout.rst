r55: layout of the reset-gated handshake outputs
================================================

The RTL of commit 62399bd gates each of the seven handshake outputs with its
domain's synchronized reset. It changes no register, but synthesis, placement
and the clock tree all came out differently from release 1.7's layout. Each
layout below was built from a clean build folder and judged on the flow's
final report and the ECO stage's log, at 144 MHz::

    make THREADS=7 gds
    signoff run signoff/cutbank_asw_144.toml -j 7 --only slack,electrical[,clocks] \
      -D flow=FOLDER/flow -D layout=FOLDER/flow/6_final --out FOLDER/signoff

The same commands on a worktree of release 1.7's commit 31c8a05 rebuilt
layout c of run r52: read slack 0.084 ns and span 0.603 ns at the ECO stage,
167 delay cells. Layout a was built once at THREADS=8 and once at THREADS=7,
and the two final DEFs are byte for byte equal.

Layouts
-------

======  ========================================  =========  =========  ======  ======  ======
Layout  Flow                                      Capture    Read       Span    Setup   Delay
                                                  registers  slack      (ECO)   144     cells
                                                  (ns)       (ns)       (ns)    (ns)
======  ========================================  =========  =========  ======  ======  ======
1.7     31c8a05 (release 1.7's RTL)               1.817      +0.084     0.603   +0.085  167
a       62399bd                                   1.924      -0.030     0.783   -0.021  not
                                                                                        counted
b       d961751, branch drivers upsized           1.778      +0.079     0.624   +0.088  122
b'      0c4ad7b, shift constraints (below)        1.778      +0.079     0.624   +0.088  122
======  ========================================  =========  =========  ======  ======  ======

Capture registers, read slack and span are the ECO stage's own figures at its
input; setup is the flow's final report. Layout b' was signed off first, and
run r56 adds an ECO step for the register skew on top of it.

Cause in layout a
-----------------

The worst paths were the winner buffer's reads (u_winner.u_ram.u_ram into
u_winner.stored[13], -0.021 ns). The ECO stage could not lead that macro's
clock, because the span was already 0.783 ns: the u_lb_ref capture registers
ended at 1.924 ns. Their branch buffer's clock pin stood at 1.345 ns against
the tree stage's 1.145 ns target. The tree stage takes a branch's driving net
from the nets on its macro's own clock path and ranks a net that the branch
slows past the slew aim (0.15 ns) last. With every candidate logged::

    branch candidate clknet_3_0__f_clk sg13g2_buf_16 for u_lb_ref.u_hi.u_ram: clock pin 1.3464 ns, driver slew 0.147 ns
    branch candidate clknet_2_0_0_clk sg13g2_buf_8 for u_lb_ref.u_hi.u_ram: clock pin 1.2160 ns, driver slew 0.178 ns
    branch candidate clknet_1_0_0_clk sg13g2_buf_8 for u_lb_ref.u_hi.u_ram: clock pin 1.0748 ns, driver slew 0.317 ns
    branch candidate clknet_2_1__f_clk sg13g2_buf_8 for u_lb_tgt.u_hi.u_ram: clock pin 1.1558 ns, driver slew 0.155 ns

The net near the root that gave the target was refused for its driver's
slew, a driver that the tree builder had sized for its own subtree alone.

Fix
---

Commit d961751 tries such a driver at the larger sizes of
SRAM_BRANCH_DRIVER_SIZES (sg13g2_buf_8, sg13g2_buf_16) before ranking the net::

    branch driver clkbuf_2_0_0_clk resized to sg13g2_buf_8
    branch sram_branch5598 (sg13g2_buf_8) for u_lb_ref.u_hi.u_ram from clknet_2_0_0_clk (slew 0.102 ns): ... clock pin 1.120 ns against 1.145 ns
    branch driver clkbuf_2_1__f_clk resized to sg13g2_buf_16
    branch sram_branch5601 (sg13g2_buf_8) for u_lb_tgt.u_hi.u_ram from clknet_2_1__f_clk (slew 0.090 ns): ... clock pin 1.149 ns against 1.145 ns

At the ECO stage::

    late branches: the capture registers at 1.778 ns are the latest, the others end at 1.740 ns
    sram lead: read slack 0.079 ns, span 0.624 ns, 16 taps and delay buffers

Shift mode
----------

Sign-off's slack check on layout b failed shift mode alone::

    fail output_setup/shift/slow_1p08V_125C: -2.0258 ns (at least 0), rst_n to pix_in_ready; 7 of 67 endpoints miss, by 12.26 ns in all

In scan_mode the reset pins gate the handshake outputs directly. The pins'
bound of one port budget (16 ns) also took in those paths, from which the
outputs' 16 ns external delay was then subtracted, leaving 0 ns. Commit
0c4ad7b gives the seven paths the shift period less one budget (24 ns), as
for any input that feeds an output. Layout b' is layout b rebuilt from the
shift hold stage on; its DEF differs from b's in 38 lines of routing. The
slack, electrical and clocks checks then passed at 144 MHz: setup +0.080 ns,
hold +0.121 ns.

Not checked here: the full sign-off and the own checks, which run r56 gives.
