r25: hand-off folder of release 1.2 and its checks
==================================================

In the checkout of runs r23 and r24, brought to commit 1412600 (the recorded
figures and a fix of one bad case, no input of the build changed), ``make
THREADS=8 eco-check-handoff`` ran release 1.1's hand-off checks on
``build/eco/handoff`` and compared its views with release 1.1's. The views
there are equal to the committed ``views/`` (rebuilt 4 of 4 in run r24).

Every check passed and every bad case was refused, except the comparison
with release 1.1 within table noise, which is a listed miss:

================================  ====================================================
Check                             Result
================================  ====================================================
abstract against the layout       14 of 14 items; bad case refused
antenna areas                     the abstract with a pin without a net refused
hand-off SDC, both modes          func +1.334 / +0.108 ns, shift +10.751 / +0.120 ns
                                  (setup slow / hold fast); bad case refused
views against the layout          within 6.3 ps on 524 arcs at the slow and fast
                                  corners; both bad cases refused
pins against release 1.0          173 passed, 0 failed (outline and all 161 pins);
                                  the moved `disp_out_ready` refused
views against release 1.0 budgets 11 of 11 groups at each corner; bad case refused
views against release 1.1, noise  failed: 22 groups at the slow corner, 19 typical,
                                  6 fast; its bad case refused on the one arc
================================  ====================================================

The first pass of this run stopped at the noise comparison's bad case. That
case shifted a write arc of the hand-off view itself, which already carries
release 1.2's real changes, so it failed on more than the shifted arc. The
case now shifts release 1.1's own view (commit 1412600), and passed.

Views against release 1.0's budgets
-----------------------------------

The largest changes of the AXI4-Lite inputs, new less released, at the
judged points: hold +112.5 ps at ``s_axi_wdata[4]`` (fast, limit +172 ps)
and setup +280.6 ps at ``s_axi_araddr[3]`` (slow, limit +2,687 ps). The
other groups moved as in release 1.1 (run r20).

Views against release 1.1
-------------------------

``make compare-release-noise`` holds every arc of the slow, typical and fast
views to release 1.1's within 0.5 ps, and every pin capacitance within 1%,
except the AXI4-Lite read address inputs and read data outputs, which are
reported only. Largest change of each group over the three corners:

========================  ============  ===========  ======  =================
Port group                Quantity      Change (ps)  Corner  Pin
========================  ============  ===========  ======  =================
s_axi_araddr* inputs      setup         +260.0       slow    s_axi_araddr[7]
(may move)                hold          -8.0         fast    s_axi_araddr[4]
s_axi_rdata* outputs      clock to out  -2.1         slow    s_axi_rdata[17]
(may move)
s_axi write inputs        hold          +198.8       slow    s_axi_wdata[4]
                          setup         +44.4        slow    s_axi_wstrb[0]
s_axi write outputs       clock to out  +0.8         slow    s_axi_wready
disp_out_ready            hold          -10.8        slow    disp_out_ready
disp_out_* outputs        clock to out  +1.3         slow    disp_out_data[0]
scan_*                    clock to out  +1.4         slow    scan_out[7]
clocks and resets         pulse width   +18.8        slow    aclk
                          period        +4.1         slow    aclk
                          clock tree    +1.6         fast    aclk
========================  ============  ===========  ======  =================

The causes, read from the paths and the layout:

* The clear of `frame_done` is written over the write channel, so
  `status_clear[2]` is a new endpoint of ``s_axi_wdata[4]``, ``s_axi_wstrb[0]``
  and the write address, two gates behind the input buffers. Its path is
  shorter than the released paths of ``s_axi_wdata[4]``, which run through
  the write merge into the settings registers. The pin's largest hold
  requirement in the slow view rises from 0.323 to 0.509 ns, still below
  those of ``s_axi_wdata[2]`` and ``[3]`` (0.564 and 0.687 ns), whose clears
  are built the same way. This follows from the function and cannot be
  avoided in metal.
* The three new flip-flops load ``clknet_leaf_27_clk`` and
  ``clknet_leaf_5_aclk`` and the branches above them. The views' clock tree
  figures moved by up to 1.6 ps, and the arcs of the disparity outputs, the
  AXI4-Lite handshake outputs and the last scan output by up to 1.4 ps.
  `disp_out_ready`'s hold requirement fell by up to 10.8 ps at the slow
  corner. Which registers sit behind the changed branches was not listed.
* The minimum pulse width and period of `aclk` rose by up to 18.8 and
  4.1 ps. The only new sink of `aclk` is ``spare_1_5_dfrbpq_0``, a plain
  flip-flop at the end of 128 um of clock wire. Which pin now sets the two
  figures was not traced.

Every change stays within the port budgets of release 1.0 (above) and
sign-off's timing of the layout (run r24). The SoC must time the block again
with the 1.2 views. Table noise was not widened to pass: the miss is listed
in the README and in ``signoff/pending``.
