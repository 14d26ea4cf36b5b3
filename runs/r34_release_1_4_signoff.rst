r34: release 1.4, make signoff from a clean checkout
====================================================

The run was made in one clean checkout of commit 9e20c70, with its build
folder under ``/var/cache``::

    make THREADS=8 handoff
    make THREADS=8 release-views
    make THREADS=8 signoff SIGNOFF_ARGS=--record

The first two commands were run at ebff31c, whose layout inputs 9e20c70
keeps. ``make release-views`` gave the views that commit 9e20c70 holds in
``views/``, and a development build from the same inputs had given the same
abstract, timing views and netlist byte for byte. The layout took 2.4 minutes
at eight threads, the sign-off command 21 minutes and the own checks about 8.

Sign-off
--------

``signoff run signoff/cutbank_asw.toml`` gave SIGNOFF PASS with 30 checks,
both modes and three corners, and wrote the rows of ``cutbank_asw`` to
``runs/signoff.csv``::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  lvs          12 of 12 items passed, 319 s
    PASS  antenna      1 of 1 items passed, 506 s
    PASS  slack        30 of 30 items passed, 811 s
    PASS  routing      6 of 6 items passed, 870 s
    PASS  ir           2 of 2 items passed, 935 s
    PASS  rtl          7 of 7 items passed, 980 s
    PASS  mutants      2 of 2 items passed, 1127 s
    PASS  drc          3 of 3 items passed, 1232 s
    SIGNOFF PASS cutbank_asw: 30 passed; not applicable: frozen, levels, faults, record

Setup at the slow corner reads +1.292 ns, hold at the fast corner +0.117 ns
(func) and +0.120 ns (shift), the sign-off skew 0.142 ns, the static drop
0.043%, and the workload 51.81 mW. The bench passed 16 of 16 at 7,224 cycles
a row, with lines 99.7% and branches 98.9%, and mutants 96.7% and 80% in
control logic with the five survivors of ``tb/README.rst``. The RTL check
rested 135 of 16,087 points on random cycles, as before. The routing check
notes that nets under a non-default rule were held to the LEF's spacing, not
to the rule's. DRC ran with the kit's extra rules, and density was not
checked.

Own checks
----------

Every own check passed: scan shift 8 of 8 chains (seven of 684 flops on
`clk`, one of 242 on `aclk`), four-state, utilization (52.96% at the
floorplan, 59.98% placed), gating 95.05%, clock (insertion 1.886 ns on `clk`
and 1.808 ns on `aclk`, skew 0.178 ns), power with the workload, and
isolation with its bad case.

Tie cells and trunk rule
------------------------

``make tie-report trunk-report`` ran in the same checkout, within the batch
of run r35, and both passed. The tie stage took 1,043 buffers and
inverters (7,128.8 um2) off the constant nets and put their 5,098 loads on
1,083 local tie cells (1,021 high, 62 low), 4.7 loads a tie on average and
eight at most::

    kind          loads   mean um    p95 um    max um    >20 um
    local          5098     17.62     35.72    494.30      1606

The local ties cover 7,860 um2, 731 um2 more than the buffers they replace,
so no area was recovered. The leakage recovered is 43.5 nW at the typical
corner and 499 nW at the slow corner (removed buffers less the local ties,
cell_leakage_power of each corner's Liberty). The same stage's repair placed
463 ties of its own, one for each constant SRAM pin, about 48 um from them.
REVISION's eight ties keep their masters and their two loads each, from 2.2
to 52.4 um away. Only the two dont_touch port buffers of ``s_axi_rresp`` sit
on a constant net.

The trunk report found 32 nets under the rule, every trunk net of the trees,
with the rule's width on both of its layers::

    rule clock_trunk Metal4    width 0.400 um spacing 0.420 um, layer default width 0.200 um
    rule clock_trunk Metal5    width 0.400 um spacing 0.420 um, layer default width 0.200 um
    Metal4    rule    106 segments    2735.73 um, widths 0.400 um x106
    Metal5    rule     79 segments    5509.92 um, widths 0.400 um x79
    example segment: net clknet_3_2__f_clk, Metal5 from (167.520 606.060) to (867.840 606.060),
      700.320 um long, width 0.400 um

A 0.21 um stretch of Metal4 at a pin is drawn at the default width.

The rule's effect was measured in a development build from the same inputs
with the rule given in its old form, a layer range that the database does not
take, so that the trunk carries default widths as in releases 1.0 to 1.3
(``CTS_TRUNK_LAYER_NAMES = Metal4-Metal5``, ``make THREADS=2 gds
check-clock check-power``):

==========================================  ===============  ===============
Figure                                      without rule     with rule (r34)
==========================================  ===============  ===============
insertion clk / aclk, own check (ns)        1.868 / 1.802    1.886 / 1.808
skew, own check (ns)                        0.160            0.178
setup, flow's final report (ns)             +1.293           +1.272
clock tree buffers, full / idle (mW)        6.940 / 1.415    6.965 / 1.439
standard cells, full / idle (mW)            21.134 / 2.252   21.159 / 2.276
wire length (um)                            1,518,720        1,518,193
vias                                        245,893          246,070
==========================================  ===============  ===============

The wider trunk adds 18 ps to the latest `clk` arrival and to the skew and
0.025 mW to the clock tree, and routing takes it without a violation. The
rest of the rise against release 1.3 (138 ps of `clk` insertion, 0.173 mW of
clock tree power at full load) comes with the respin's placement and tree,
and was not traced further.

Against release 1.3
-------------------

==========================================  ===============  ===============
Figure                                      1.3 (r28)        1.4 (r34)
==========================================  ===============  ===============
setup, slow, func (ns)                      +1.328           +1.292
hold, fast, func / shift (ns)               +0.104 / +0.120  +0.117 / +0.120
insertion clk / aclk, own check (ns)        1.748 / 1.731    1.886 / 1.808
skew, own check / sign-off (ns)             0.173 / 0.160    0.178 / 0.142
cells, placed                               33,974           34,292
cell area, sign-off (um2)                   597,415          602,254
wire length (um)                            1,538,014        1,518,193
power, full / half / idle, standard         20.968 /         21.159 /
cells (mW)                                  12.205 /         12.393 /
                                            2.097            2.276
clock tree buffers, full load (mW)          6.792            6.965
idle / half of full load                    10.0% / 58.2%    10.8% / 58.6%
power, sign-off workload (mW)               51.659           51.810
static IR drop                              0.042%           0.043%
flops behind clock gates                    95.05%           95.05%
flops on scan chains                        5,025 of 5,030   5,030 of 5,030
utilization, routed                         59.71%           59.98%
==========================================  ===============  ===============

Full load is 0.91% above release 1.3's, within the 2% that the release
allows, idle 10.8% (at most 11%) and half load 58.6% (at most 59%). The
insertion delay rose by 138 ps on `clk` and 77 ps on `aclk`, within 2.0 ns,
and the skew stays under 0.25 ns. The trunk rule's share is given above.

Not done
--------

* The kit's density rules were not run.
* The clock figures' rise against release 1.3 was not traced to its cause
  beyond the trunk rule's share.
