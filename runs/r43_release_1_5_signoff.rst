r43: release 1.5, make signoff from a clean checkout
=====================================================

The run was made in one clean checkout of commit 5e5b64e, with its build
folder under ``/var/cache``::

    make THREADS=8 handoff
    make THREADS=8 release-views
    make THREADS=8 signoff SIGNOFF_ARGS=--record

``make release-views`` gave the views that ``views/`` holds from commit
51242d4 on, and the recorded rows are those of ``runs/signoff.csv`` from the
same commit. The build repeats the development build of run r42's fixes
figure for figure.

Sign-off
--------

``signoff run signoff/cutbank_asw.toml`` gave SIGNOFF PASS with 30 checks,
both modes and three corners::

    PASS  equiv        6 of 6 items passed, 208 s
    PASS  lvs          12 of 12 items passed, 409 s
    PASS  slack        30 of 30 items passed, 583 s
    PASS  bench        16 of 16 items passed, 812 s
    PASS  coverage     3 of 3 items passed, 916 s
    PASS  mutants      2 of 2 items passed, 1157 s
    PASS  drc          3 of 3 items passed, 1308 s
    SIGNOFF PASS cutbank_asw: 30 passed; not applicable: frozen, levels, faults, record

Setup at the slow corner reads +1.324 ns, hold at the fast corner +0.113 ns
(func) and +0.120 ns (shift), the sign-off skew 0.167 ns, the worst register
clock-pin slew at the typical corner 76 ps, the static drop 0.045%, and the
workload 50.00 mW. The bench passed 16 of 16 items at 7,224 cycles a row,
with lines 99.7% and branches 98.6%, and mutants 93.3% and 85% in control
logic. The five survivors are given with their reasons in the testbench's
own document; one of them is new and is proven equal to release 1.4's RTL.

Own checks
----------

Every own check of ``make signoff`` passed::

    PASS scan shift: 8 of 8 chains intact
    PASS floorplan utilization 53.51% within 53% +- 1, placed 60.54%
    PASS 96.56% of flip-flops behind clock gates, at least 90%
    FIGURE clock_insertion_clk_ns 1.829
    FIGURE clock_skew_ns 0.233
    PASS power check: idle and half load within their shares of full load
    FIGURE isolation_lane1_front_beyond_range_toggle_rate 0.000162

Power by cell group, typical corner, clocks propagated, mW, with release
1.4's figures as measured again in run r38:

======================  ===============  ===============  ==============  ========
Group                   Full             Half             Idle            Workload
======================  ===============  ===============  ==============  ========
clock tree buffers      6.190 (6.905)    3.905 (4.469)    1.107 (1.427)   8.028
clock gates             0.552 (0.557)    0.355 (0.358)    0.113 (0.109)   0.758
flip-flops              9.801 (10.445)   5.380 (5.897)    0.430 (0.710)   13.209
hold and delay cells    0.024 (0.024)    0.014 (0.013)    0.000 (0.000)   0.033
other logic             3.247 (3.058)    1.644 (1.550)    0.003 (0.003)   4.497
standard cells          19.813 (20.988)  11.297 (12.287)  1.653 (2.250)   26.524
SRAMs                   10.006 (10.006)  3.189 (3.189)    0.001 (0.001)   17.503
======================  ===============  ===============  ==============  ========

The standard cells draw 5.6% less than release 1.4 at full load, 8.1% less at
half load and 26.5% less at idle. Half load is 57.0% and idle 8.3% of full
load. The clock tree buffers, clock gates and flip-flops together draw 16.543
mW at full load against 17.907 mW. The other logic rose by 0.189 mW, the
isolation cells and the enables' compares.

Bars
----

=======================================  ===========  ============  ============
Bar                                      Run r43      Bar           Release 1.4
=======================================  ===========  ============  ============
setup slack                              +1.324 ns    +1.20 ns      +1.292 ns
hold slack, func and shift               +0.113 ns    +0.10 ns      +0.117 ns
`clk` latest insertion, slow             1.829 ns     2.0 ns        1.886 ns
skew over both clocks, slow              0.233 ns     0.25 ns       0.178 ns
standard cells, full load                19.813 mW    19.939 mW     20.988 mW
standard cells, half load                11.297 mW    11.673 mW     12.287 mW
standard cells, idle                     1.653 mW     2.250 mW      2.250 mW
workload power, sign-off                 50.00 mW     50.3 mW       51.81 mW
flip-flops behind clock gates            96.56%       95%           95.05%
static IR drop                           0.045%       0.1%          0.043%
lines, branches                          99.7, 98.6%  99.5, 98.5%   99.7, 98.9%
=======================================  ===========  ============  ============

Every bar is met. The full-load bar by 0.126 mW, the workload bar by 0.30 mW
and the skew bar by 17 ps, with little room.

Not checked here
----------------

The clock table, the hand-off checks, the sign-off engine's power at three
loads, the clock tree report and the gate probe ran on the same build in run
r44. The DRC deck ran 862 of the kit's KLayout rules with no marker; the
layer density was not checked, as in every release (integration notes, Metal
fill and density).
