r44: release 1.5's hand-off checks, clock table, power engine and release run
==============================================================================

The same checkout and build as run r43 (commit 5e5b64e, later pulled to
51242d4, which changes no input of the layout)::

    make -k THREADS=4 CHECK_THREADS=4 integration-timing integration-timing-bad check-handoff \
      tie-report tie-report-bad trunk-report trunk-report-bad scan-order-bad revision-bad
    make -j3 gate-activity CHECK_THREADS=3
    make power-engine power-engine-bad
    make -j3 THREADS=4 clock-tree-report
    make THREADS=4 clock-tree-report-bad
    signoff run signoff/cutbank_asw.toml --release -j 6 --out build/signoff/release

Every make target passed, each bad case was refused, and the release run
gave SIGNOFF PASS with 31 checks.

Clock table
-----------

``make integration-timing``, hand-off netlist and SPEF, one session a corner,
mean and latest register arrival in ns, release 1.4's (run r35) in brackets:

=======  ==============  ==============  ==============  ==============  ==============
Corner   clk mean        clk latest      aclk mean       aclk latest     skew, both
=======  ==============  ==============  ==============  ==============  ==============
slow     1.706 (1.788)   1.830 (1.886)   1.713 (1.788)   1.771 (1.807)   0.233 (0.178)
typical  1.063 (1.123)   1.124 (1.173)   1.064 (1.119)   1.099 (1.127)   0.140 (0.109)
fast     0.696 (0.732)   0.733 (0.776)   0.708 (0.746)   0.730 (0.755)   0.102 (0.091)
=======  ==============  ==============  ==============  ==============  ==============

The means lie 0.007, 0.001 and 0.012 ns apart, within the 0.05 ns bar, and
no mean comes later than release 1.4's: they move by -0.082 and -0.075 ns at
the slow corner, -0.060 and -0.055 ns at the typical and -0.036 and -0.038
ns at the fast corner. The hold between the clocks at the fast corner is
+0.224 ns (`clk` to `aclk`) and +0.193 ns (`aclk` to `clk`), beyond the
0.18 ns tolerance. The SRAM clock pins lead the `clk` mean by 0.42 to 0.46 ns
at the slow corner (0.34 to 0.48 ns in release 1.4). The bad case, `aclk` 0.2 ns late, failed on the hold, the
means' distance and the move of `aclk`.

Power engine
------------

The sign-off command's power check on the fullload, halfload and idle runs,
summed into the power check's groups, standard cells in mW, with release
1.4's (run r38) in brackets:

====================  ===============  ===============  ==============
Group                 Full             Half             Idle
====================  ===============  ===============  ==============
clock tree buffers    6.081 (6.785)    3.831 (4.384)    1.076 (1.389)
clock gates           0.552 (0.553)    0.355 (0.356)    0.113 (0.109)
flip-flops            14.528 (15.669)  8.357 (9.300)    0.863 (1.426)
other logic           3.261 (3.066)    1.652 (1.556)    0.003 (0.003)
standard cells        24.446 (26.097)  14.208 (15.609)  2.055 (2.927)
====================  ===============  ===============  ==============

Half load is 58.1% (59.8%) and idle 8.4% (11.2%) of full load, within the
specification's 60% and 15%.

Clock tree and gates
--------------------

The clock tree report puts 0.634 mW above the gates, 5.083 mW behind them
and 0.473 mW in the leaves of the ungated flops at full load. 1,003 leaves
drive 5.20 sinks on average, and 19 buffers above the gates drive a single
load (0.150 mW), the five balance buffers, the six SRAM taps and eight that
the builder placed for balance. The worst clock-pin slew at the typical
corner is 160.6 ps, at the clock pin of the gate
``u_weight_vref.u_cg_index``, over the 150 ps to which the sign-off command
holds register clock pins; the sign-off check counts registers alone, whose
worst is 76 ps (run r43).

The gate probe on the placed netlist counts 207 gates with 4,857 flops
behind them. In flop clock edges per `clk` cycle:

========  ====================  ====================
Run       Open (release 1.4)    Wasted (release 1.4)
========  ====================  ====================
fullload  2,079.8 (2,262.6)     229.2 (418.1)
halfload  1,142.8 (1,270.7)     152.2 (283.6)
idle      0.026 (33.0)          0.025 (33.0)
========  ====================  ====================

Tie cells and trunk
-------------------

Every local constant load lies within 100 um of its tie, 17.2 um on average
and 91.2 um at most, with 35.3 um at the 95th percentile; release 1.4's farthest load
stood 494 um away. The local ties take 4,030 um2 more than the 1,054 buffers
that they replace. The trunk rule covers 37 nets, read back from the wires at
0.400 um on Metal4 and Metal5.

Release run
-----------

``signoff run signoff/cutbank_asw.toml --release`` held the build to the
release bars, with nothing open, and the rows that run r43 recorded::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        30 of 30 items passed, 479 s
    PASS  mutants      2 of 2 items passed, 1039 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cutbank_asw: 31 passed; not applicable: frozen, levels, faults

Its DRC deck ran 590 of the kit's KLayout rules, without the extra rules
that run r43 ran (862 rules, no marker). It ran at six threads beside the
REVISION trial of run r45 and took 18 minutes.
