r28: releases 1.1, 1.2 and 1.3 built from one checkout, release 1.3 signed off
===============================================================================

The run was made in one clean checkout of commit 73c4628, with its build
folder under ``/var/cache``. ``make THREADS=8 eco13-layout eco-handoff
eco13-handoff handoff`` built release 1.1 from RTL to GDS, then release 1.2's
ECO layout on it and release 1.3's on that, with the hand-off folders of all
three, in 7.6 minutes. ``make THREADS=8 eco13-signoff SIGNOFF_ARGS=--record``
then ran the sign-off command on the configuration of release 1.3 and the
own checks on its layout.

Every database and view came out byte for byte equal to the ones that it
must equal: release 1.2's final DEF to the one that its ECO stage wrote
before the stage was extended for a second change (commit 312b868), release
1.3's final DEF to that of run r27's build, and the views of
releases 1.1, 1.2 and 1.3 to ``views/release_1.1``, ``views/release_1.2``
and ``views/``. So releases 1.1 and 1.2 were not signed off again. Their
rebuilt views were held to the committed ones by the sign-off command's
rebuilt check in run r29.

Sign-off of release 1.3
-----------------------

``signoff run signoff/cutbank_asw_eco13.toml`` gave SIGNOFF PASS with 31
checks, both modes and three corners, and wrote the rows of
``cutbank_asw-eco13`` to ``runs/signoff.csv``::

    PASS  frozen       8 of 8 items passed, 203 s
    PASS  equiv        6 of 6 items passed, 509 s
    PASS  antenna      1 of 1 items passed, 519 s
    PASS  lvs          12 of 12 items passed, 1031 s
    PASS  rtl          7 of 7 items passed, 1950 s
    PASS  mutants      2 of 2 items passed, 2231 s
    PASS  drc          3 of 3 items passed, 2565 s
    SIGNOFF PASS cutbank_asw-eco13: 31 passed; not applicable: levels, faults, record

The frozen check read 0 cells added, removed, resized or moved and 64 nets
rerouted against release 1.2's final DEF, with TopMetal1 and TopMetal2
unchanged. The equivalence check compared the layout with the synthesis of
the RTL with both patches, and the RTL check with that RTL (144 points on
random cycles, as before). The bench ran the release 1.3 testbench on that
RTL: 16 of 16 items, 7,224 cycles a row, lines 99.7% (763 of 765),
branches 98.9% (274 of 277), mutants 96.7% and 80% in control logic, with
the five survivors of release 1.1 (``tb/README.rst``, Mutants). Setup at the
slow corner reads +1.328 ns, hold at the fast corner +0.104 ns (func) and
+0.120 ns (shift), the sign-off skew 0.160 ns, static drop 0.042%, and 51.66
mW on the workload. DRC ran with the kit's extra rules, and density was not
checked.

Own checks of release 1.3
-------------------------

Every own check passed on the ECO layout: scan shift 8 of 8 chains (release
1.1's chain report), four-state on the release 1.3 RTL, utilization, gating,
clock, power with the workload, isolation and its bad case, and the split of
the spares' power with its bad case.

* Gating leaves out the 34 unused spare flip-flops and counts the five in
  use as ungated: 95.05%.
* The clock check counts 4,788 flops on `clk` and 242 on `aclk`, two more on
  `clk` than release 1.2, with the same insertion delays (1.748 and 1.731
  ns) and skew (0.173 ns).
* The 41 spares in use draw 0.012 mW at every load, the whole of the spare
  group.

========================================  ===========  ===========
Figure                                    1.2 (r24)    1.3 (r28)
========================================  ===========  ===========
setup, slow, func (ns)                    +1.328       +1.328
hold, fast, func / shift (ns)             +0.104 /     +0.104 /
                                          +0.120       +0.120
nets rerouted (frozen check)              42           64
wire length (um)                          1,533,711    1,538,014
power, full / half / idle, standard       20.958 /     20.968 /
cells (mW)                                12.196 /     12.205 /
                                          2.088        2.097
spare cells at full load (mW)             0.007        0.012
power, sign-off workload (mW)             51.641       51.659
flops behind clock gates                  95.09%       95.05%
========================================  ===========  ===========

Nothing failed in this run. Every bar of the release 1.3 configuration was
met, and every other figure is within 1% of its limit of release 1.2's.
