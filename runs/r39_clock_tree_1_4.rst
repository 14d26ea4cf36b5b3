r39: clock tree power and structure of releases 1.3 and 1.4
============================================================

The new clock tree report was run on the routed layout of run r34 (release
1.4) with the fullload, halfload and idle activity of that run, and on
release 1.3's routed layout, whose own check reads 1.748 ns of `clk`
insertion as in run r28::

    make -j2 THREADS=4 clock-tree-report CLOCK_TREE_FLOW=/var/cache/cutbank_rel14/flow \
      CLOCK_TREE_SAIF_DIR=/var/cache/cutbank_rel14/checks/power/6_final \
      CLOCK_TREE_DIR=build/measure/clock_tree/release_1_4
    make -j2 THREADS=4 clock-tree-report CLOCK_TREE_FLOW=/var/cache/cutbank_r13/flow \
      CLOCK_TREE_SAIF_DIR=/var/cache/cutbank_rel14/checks/power/6_final \
      CLOCK_TREE_DIR=build/measure/clock_tree/release_1_3
    make THREADS=4 clock-tree-report-bad CLOCK_TREE_FLOW=/var/cache/cutbank_rel14/flow \
      CLOCK_TREE_SAIF_DIR=/var/cache/cutbank_rel14/checks/power/6_final

All six sessions closed on PASS, about 15 seconds each. The bad case
disconnected the output of the leaf ``clkbuf_leaf_0__00193_`` from its six
flops, and the report failed on each flop without a clock and on the buffer
in no part. It failed again on an activity folder without the idle load and
on a typical SPEF without the net of the `clk` port.

The report
----------

Each session reads the final database, the SPEF of the slow, typical and
fast corner into corners of their own, the functional SDC with its derates,
propagated clocks and one load's activity. It walks the clock network from
the `clk` and `aclk` ports through buffers and clock gates and puts every
clock buffer into one part:

=================================  ==============================================================
Part                               Rule
=================================  ==============================================================
above the gates                    behind no clock gate, with a gate in its fanout cone, or an
                                   SRAM clock tap; the taps and the ``clock_balance`` buffers
                                   are given apart
behind the gates                   behind a clock gate, with a clock pin in its cone
leaves of ungated flops            behind no gate, with flops but no gate in its cone
=================================  ==============================================================

The report fails on a buffer in no part, a flop or SRAM clock pin without a
clock, a clock net load that is neither a tree cell nor a clock pin, a clock
net without wire capacitance at some corner, and a clock pin whose activity
differs from that of its root, the port or the gate above it. Power is that
of ``report_power -instances`` at the typical corner. Levels count buffers
and gates from the port, and arrivals are late rising arrivals with the
SDC's 5% derate.

Release 1.3's activity
----------------------

Release 1.3's build keeps no activity, so its sessions read release 1.4's.
They annotate 63.2% of all pins but 99.2% of the flops' pins and every
clock gate output, and all 7,604 clock network pins agree with their root.
With ideal clocks, as the own check timed in run r34, 1.4's activity gives
release 1.3's clock tree buffers 6.781 mW at full load against the 6.792 mW
that run r34 quotes from 1.3's own activity. Release 1.3's figures
below are its structure and an estimate of its power.

Power by part
-------------

Typical corner, clocks propagated, mW:

==============================  ======  ======  ======  ======  ======  ======
Part                            Full            Half            Idle
------------------------------  --------------  --------------  --------------
\                               1.3     1.4     1.3     1.4     1.3     1.4
==============================  ======  ======  ======  ======  ======  ======
above the gates, tree           0.508   0.613   0.508   0.613   0.508   0.613
above the gates, balance        0.039   0.035   0.039   0.035   0.039   0.035
above the gates, SRAM taps      0.061   0.062   0.061   0.062   0.061   0.062
clock gates                     0.534   0.557   0.345   0.358   0.109   0.109
behind the gates                5.555   5.549   3.115   3.112   0.071   0.071
leaves of ungated flops         0.563   0.647   0.563   0.647   0.563   0.647
clock tree                      7.260   7.462   4.631   4.826   1.351   1.537
flip-flops behind a gate        9.804   9.797   5.262   5.261   0.088   0.088
flip-flops behind no gate       0.638   0.647   0.626   0.636   0.611   0.622
==============================  ======  ======  ======  ======  ======  ======

Release 1.4 has 32, 6, 6, 1,080 and 53 buffers in the five buffer parts,
release 1.3 31, 7, 6, 1,076 and 65. The gate ``u_cg_datapath.u_cg`` passes
61% of the clock edges at full load and sits above 142 gates and 3,447 of
the 5,030 flops; its own subtree takes 0.759 mW in release 1.4. At idle
the ungated part of the tree and the 249 ungated flops draw 1.27 mW, more
than half of release 1.4's idle standard-cell power of 2.276 mW.

Structure
---------

=================  ===============  ===============
Master             1.3 count, mW    1.4 count, mW
=================  ===============  ===============
sg13g2_buf_1       54, 0.096        61, 0.086
sg13g2_buf_2       287, 0.661       234, 0.653
sg13g2_buf_4       408, 1.992       286, 1.758
sg13g2_buf_8       393, 3.290       561, 3.616
sg13g2_buf_16      43, 0.687        35, 0.792
=================  ===============  ===============

Full load. The `clk` tree by level, with the wire of the nets that each
level drives and the mean arrival at its outputs at the slow corner:

=====  ==========  ==========  ==========  ==========  ========  =========
Level  Buffers, gates          Wire (um)               Mean arrival (ns)
-----  ----------------------  ----------------------  -------------------
\      1.3         1.4         1.3         1.4         1.3       1.4
=====  ==========  ==========  ==========  ==========  ========  =========
0      port        port        724         735         0         0
1      1, 0        1, 0        9           102         0.296     0.362
2      1, 1        1, 1        107         79          0.510     0.600
3      3, 0        2, 0        2,581       1,472       0.670     0.809
4      7, 0        8, 0        4,662       6,261       0.916     1.017
5      34, 2       24, 1       10,329      13,693      1.120     1.230
6      25, 127     39, 114     5,700       5,190       1.288     1.410
7      155, 47     132, 63     31,825      36,081      1.440     1.583
8      645, 20     688, 18     54,578      59,192      1.636     1.769
9      252, 1      212, 1      17,737      11,786      1.682     1.832
=====  ==========  ==========  ==========  ==========  ========  =========

All clock nets together carry 135,047 um of wire in release 1.3 and 141,521
um in release 1.4.

Leaves, release 1.4, typical corner. The 956 leaves drive 5.46 sinks on
average and 241 of them drive eight. 184 drive fewer than four, among them
the six SRAM taps and the root, and draw 0.694 mW at full load and 0.317 mW
at idle:

=============  ======  =====  ==========  ==========  ===========  ===========
Master         Leaves  Sinks  Load (fF)   Load max    Spread (um)  Internal
                                                                   (uW each)
=============  ======  =====  ==========  ==========  ===========  ===========
sg13g2_buf_1   55      2.29   10.6        21.6        19.9         0.60
sg13g2_buf_2   198     4.37   18.7        26.9        38.1         1.10
sg13g2_buf_4   239     6.94   31.7        61.9        69.8         2.71
sg13g2_buf_8   443     5.57   29.2        155.7       77.4         3.71
sg13g2_buf_16  21      4.90   85.8        171.1       345.3        11.95
=============  ======  =====  ==========  ==========  ===========  ===========

Load is pin and wire capacitance, spread the half-perimeter of a leaf and its
sinks. Release 1.3 has 941 leaves with 5.54 sinks on average, 312 of
sg13g2_buf_8 and 349 of sg13g2_buf_4.

Above the gates, 22 buffers of release 1.4 drive a single load (0.208 mW at
every load, release 1.3 23 and 0.175 mW). They are the six
``clock_balance`` buffers in series ahead of `aclk`, the six SRAM taps, the
`clk` trunk's second buffer ``clkbuf_1_0_0_clk``, the two sg13g2_buf_16
``clkbuf_3_0__f_clk`` and ``clkbuf_3_1__f_clk`` that each drive one
sg13g2_buf_16 leaf (63 uW together), and seven `aclk` and `clk` buffers
that drive one gate or one buffer.

The clock gates stand 10.1 um on average from the centre of their flops in
release 1.4 and 10.0 um in release 1.3, but 95.6 um from their driver
against 76.6 um.

Clock pin slews and arrivals
----------------------------

Flops, gates and SRAM clock pins. The sign-off command holds the slew to 150
ps at the typical corner.

======  =====  ==============  ==============  ==============  ==============
Corner  Clock  Slew, worst     Slew, worst     Arrival, mean   Arrival, mean
               1.3 (ps)        1.4 (ps)        / latest 1.3    / latest 1.4
                                               (ns)            (ns)
======  =====  ==============  ==============  ==============  ==============
slow    clk    105.6           158.6           1.660 / 1.748   1.788 / 1.887
slow    aclk   56.8            78.7            1.702 / 1.731   1.788 / 1.808
typ     clk    73.6            101.5           1.047 / 1.092   1.123 / 1.174
typ     aclk   35.4            52.0            1.066 / 1.086   1.119 / 1.127
fast    clk    55.3            68.3            0.690 / 0.719   0.732 / 0.776
fast    aclk   23.1            34.8            0.721 / 0.736   0.746 / 0.755
======  =====  ==============  ==============  ==============  ==============

The mean slew is 40.7 ps for `clk` at the typical corner in release 1.4.
The worst pin is a gate's clock pin in both releases (``u_winner.u_cg_24.u_cg``
in 1.4). Over the flops of both clocks the arrivals spread 0.178 ns at the
slow corner (0.173 ns in 1.3).

Cause of the rise against release 1.3
-------------------------------------

Inputs. All 161 pins of release 1.4 stand where release 1.3 has them, with
the same shapes, so the pins from release 1.0's abstract moved nothing
against 1.3. The netlist differs. The folded RTL of run r31 synthesizes to
28,741 cells against 28,687, with 5,030 flops against 5,025, and the two
placements differ from global placement on, before the tie stage runs:

====================  ==============================  ==============================
Stage                 Flops moved, 1.3 to 1.4         Clock gates moved
                      (median, mean, max um)          (median, mean, max um)
====================  ==============================  ==============================
floorplan             0, 0, 0                         0, 0, 0
global placement      44.7, 87.7, 575.7               63.5, 73.7, 267.4
detailed placement    44.3, 87.5, 576.1               61.2, 73.6, 266.5
clock tree            44.3, 87.5, 576.1               39.8, 92.4, 402.1
====================  ==============================  ==============================

The tree builder places the clock gates itself. After the clock tree stage no
tree cell changes master or fanout in either release, and none moves by more
than 3.9 um.

The top of the tree. The whole `clk` tree moved later, the earliest flop by
134 ps, the mean by 128 ps and the latest by 139 ps, and the move is made in
the first three levels:

===========================================  ====================  ====================
Slow corner, routed                          1.3                   1.4
===========================================  ====================  ====================
root buffer ``clkbuf_0_clk``                 sg13g2_buf_1          sg13g2_buf_1
its net, wire (um)                           9.3                   102.1
its delay, its output (ns)                   0.184, 0.296          0.247, 0.362
``u_cg_datapath.u_cg`` from the root (um)    5.0                   38.6
its delay, its output (ns)                   0.236, 0.533          0.269, 0.632
second trunk buffer ``clkbuf_1_0_0_clk``     sg13g2_buf_4,         sg13g2_buf_4,
                                             2 loads, 86.1 um      1 load, 55.2 um
third trunk level, output (ns)               sg13g2_buf_8 0.636,   sg13g2_buf_4 0.782
                                             sg13g2_buf_16 0.634
===========================================  ====================  ====================

The root buffer is the library's smallest in both releases. In 1.3 the
builder put it next to the datapath gate and the trunk's second buffer; in
1.4 they stand 39 and 62 um from it on either side, and the root stage takes
66 ps more. The datapath gate's clock pin then sees a slower edge, and its
output arrives 99 ps later; it clocks 69% of the flops, and the builder
balances the rest of the tree to it. On the latest path, through the
ungated trunk, the third level is 146 ps later than in 1.3. `aclk` rose by
77 ps because the balance buffers bring its mean arrival to that of `clk`
(1.788 ns for both in 1.4).

Tree and routing apart. The clock tree stage's own report, with placement
estimates, reads 1.740 ns for release 1.3 and 1.821 ns for release 1.4.
Release 1.4's clock tree stage was run again from its detailed placement,
and once from its scan-stitched placement with the tie stage left out of
detailed placement, in a build folder of its own, with a copy of the stage
script that lacks the line that sources the tie stage:

==============================  ======================  ======================  ======================
Clock tree stage, estimates     1.3                     1.4 without ties        1.4
==============================  ======================  ======================  ======================
latest, mean `clk` flop (ns)    1.740, 1.670            1.790, 1.730            1.821, 1.754
root buffer output (ns)         0.336                   0.378                   0.385
datapath gate output (ns)       0.571                   0.630                   0.640
buffers, size 16, 8, 4, 2, 1    43, 393, 408, 287, 54   43, 352, 425, 303, 71   35, 561, 286, 234, 61
power, full, idle (mW)          7.517, 1.385            7.357, 1.551            7.687, 1.540
==============================  ======================  ======================  ======================

The rerun from release 1.4's detailed placement gave its 1.821 ns again.
The tie stage moved 890 of the 5,030 flops, by 0.36 um on average over all
of them and by 15.3 um at most, and 22 gates by up to 7.6 um, yet the tree
came out 31 ps later and with 209 more sg13g2_buf_8. The power here is that
of the clock tree stage's database with placement estimates, propagated
clocks and 1.4's activity.

The 139 ps of the latest `clk` flop therefore divide as follows:

=====================================================  =========
Share                                                  ps
=====================================================  =========
tree built on 1.4's global placement, without ties     50
the tie stage's placement changes, as built            31
routing and extraction, of which the trunk rule 18     58
=====================================================  =========

Routing lowers release 1.3's root and gate outputs by 40 and 38 ps against
the estimates, release 1.4's by 23 and 8 ps, so 30 ps of the routing share
lie at the root and the datapath gate. The trunk rule's 18 ps are run r34's
measurement and were not measured again.

Power. Against release 1.3 the clock tree buffers draw 0.179 mW more at full
load and 0.185 mW more at idle with propagated clocks, and 0.184 and 0.187
mW with ideal clocks, all with 1.4's activity, where run r34 found 0.173 and
0.179 mW with each release's own activity. The gates add 0.023 mW at full
load. At idle nearly all of the rise lies in the part that no gate stops,
0.105 mW above the gates, where 1.4 has ten sg13g2_buf_16 against seven, and
0.084 mW in the leaves of the ungated flops, where 1.4 uses four sg13g2_buf_16 and
20 sg13g2_buf_8 against one and ten, with twelve buffers fewer. The tree
built without the tie stage shows the same idle rise (1.551 against 1.385 mW
at the clock tree stage), so it comes with the new global placement. At full
load that tree draws 0.330 mW less than release 1.4's, through its smaller
leaves.

The rise thus comes from the tree builder's answer to a placement that the
new netlist changed, and not from the pins. The builder answers small moves
with a different tree: sub-micron moves of the tie stage were worth 31 ps
and 0.33 mW at full load. The 50 and 31 ps are one draw each of that
response, not shares that another respin would repeat.

Openings
--------

Estimates from the figures above, not laid out:

* A root buffer of sg13g2_buf_8 or larger would make the first stage
  insensitive to the 9 to 102 um that the builder leaves there (66 ps in
  1.4), and fewer ``clock_balance`` buffers would follow on `aclk`.
* Leaves of sg13g2_buf_4 instead of sg13g2_buf_8 draw about 1 uW less
  internal power each, at a similar load (29.2 against 31.7 fF); over 443
  leaves that is about 0.44 mW at full load. The buf_8 and buf_16 leaves
  with loads up to 156 and 171 fF would have to be split first.
* 184 leaves with fewer than four sinks draw 0.694 mW at full load; 956
  leaves serve 5,239 sinks that 655 could serve at eight.
* The single loads above the gates draw 0.208 mW at every load, 0.063 mW of
  it in the two sg13g2_buf_16 of the `clk` trunk that each drive one
  sg13g2_buf_16.

Not done and open
-----------------

* The tree without the tie stage was not routed, so its share of the
  routing delay and its routed power are unknown. The netlist and the
  global placement were not separated; the pins are the same, so no other
  input to global placement changed.
* Why the builder chooses sg13g2_buf_1 for the root and sizes the ungated
  leaves up on the new placement was not traced inside the builder.
* Release 1.3's power rests on 1.4's activity, checked only through the
  ideal-clock total above.
* The per-stage figures of the cause come from sessions on the clock tree
  databases that are not part of the repository's targets.
