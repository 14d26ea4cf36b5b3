r14: make signoff from a clean checkout, recorded
=================================================

A fresh clone of commit 83c234c ran ``make THREADS=8 signoff
SIGNOFF_ARGS=--record``: synthesis, floorplan, scan, grid, placement, clock
trees, port diodes, routing, the ECO on sign-off's parasitics, the final
views and GDS, the released views of the hand-off folder, then the full
sign-off command and the project's own checks on the routed design. The ECO
repaired hold to the margin::

    setup slack 1.3106 ns, hold slack 0.0609 ns, limit violations 0
    [INFO RSZ-0032] Inserted 578 hold buffers.

The sign-off command ended with::

    PASS  drc          3 of 3 items passed, 2571 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_cycles_per_row=7224 synth_cells=28687 die_area_um2=1.8632e+06
      core_area_um2=1.8033e+06 cell_area_um2=5.9433e+05 wire_length_um=1.5312e+06
      power_mw=51.648 period_ns=8.333 setup_slack_ns=1.3235 hold_slack_ns=0.12749 ...
    SIGNOFF PASS cutbank_asw: 30 passed; not applicable: frozen, levels, faults, record

and wrote those figures to ``runs/signoff.csv`` (record is not judged in the
run that writes it). The own checks printed::

    PASS scan shift: 8 of 8 chains intact
    PASS x propagation: no control output unknown after reset, 1841 cycles, 512 words
    FIGURE die_area_um2 1863198
    PASS floorplan utilization 52.95% within 53% +- 1, placed 59.54%
    PASS 95.14% of flip-flops behind clock gates, at least 90%
    FIGURE clock_insertion_clk_ns 1.754
    FIGURE clock_insertion_aclk_ns 1.732
    FIGURE clock_skew_ns 0.174
    PASS clock check: insertion delay and skew within limits at the slow corner
    test=fullload: 99.1% of pins annotated, standard cells 20.967 mW, macros 10.006 mW
    test=halfload: 99.1% of pins annotated, standard cells 12.196 mW, macros 3.189 mW
    test=idle: 99.1% of pins annotated, standard cells 2.078 mW, macros 0.001 mW
    PASS power check: idle and half load within their shares of full load
    FIGURE isolation_lane0_working_toggle_rate 0.212165
    FIGURE isolation_lane0_isolated_toggle_rate 0.000000
    FIGURE isolation_lane1_working_toggle_rate 0.212153
    FIGURE isolation_lane1_isolated_toggle_rate 0.000000
    PASS isolation: no operand or later net of the 2 lanes toggles while isolated
    FAIL lane 1: 703294 toggles on 1362 nets while isolated, 188030 of them on operand nets
    the isolation check refuses lane 1 with its operand gates always enabled

The last two lines are the isolation check's bad case, which must fail. The
whole target took 60 minutes on eight threads, the DRC decks 43 of them. A
first attempt of this run, on the same layout, was stopped while its DRC ran,
because another make call had rewritten the flow's files in its build folder
(run r13); this run started again from a fresh clone. Its final layout, netlist
and SPEFs are byte for byte those of commit e182b02, and its released views
those committed in ``views/``.

=====================================  ===========  ===========
Figure                                 r09          r14
=====================================  ===========  ===========
setup, slow, func (ns)                 +1.3112      +1.3235
hold, fast, func (ns)                  +0.0524      +0.1275
hold, fast, shift (ns)                 +0.0862      +0.1328
skew, sign-off (ns)                    0.251        0.164
insertion delay clk / aclk (ns)        1.789 /      1.754 /
                                       1.683        1.732
die (um2)                              1,863,198    1,863,198
cell area, sign-off (um2)              591,342      594,332
wire length (um)                       not kept     1,531,250
workload power, sign-off (mW)          51.97        51.65
IR drop (%)                            0.057        0.042
standard-cell power, full load (mW)    21.236       20.967
idle, of full load                     10.4%        9.9%
half load, of full load                58.4%        58.2%
utilization, routed                    59.37%       59.54%
=====================================  ===========  ===========

Not run here: the hand-off folder's own checks (run r15) and the release bars
(run r16). Metal fill and the density rules were not run, as before.
