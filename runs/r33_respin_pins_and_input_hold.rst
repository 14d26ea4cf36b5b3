r33: respin, release 1.0's pins and the inputs' hold
====================================================

The first clean build of the respin, from commit 5fd155f in its own checkout
(``make THREADS=8 handoff``, then ``make THREADS=8 signoff
SIGNOFF_ARGS=--record``), gave SIGNOFF PASS with 30 checks and passed every
own check, but missed two bars of the release: idle power and the hand-off
check against release 1.0. Its recorded rows were not kept. Two changes
followed, each judged in a development build (``/var/cache/cutbank_dev14``)
before the layout was built again for run r34.

Pins
----

``make check-release-pins`` failed on 206 pin shapes. The pins stood in the
edge regions of release 1.0, but in another order::

    FAIL pin disp_out_data[10]: shapes not in the release: Metal3 RECT 1670.16 817.64 1670.88 817.84;
      released shapes missing: Metal3 RECT 1670.16 812.6 1670.88 812.8

The pin placer orders the pins of a region by the netlist, which the fold and
the tie cells changed. Releases 1.1 to 1.3 kept release 1.0's netlist or
layout, so the placer had given the same order. The floorplan now takes each
signal pin's layer and rectangle from release 1.0's abstract
(``PINS_FROM_ABSTRACT``) and stops on a pin without a port or a port without
a pin. It placed 159 pins, and the release pin check passed.

The pins also moved the clock tree. With them, the clock tree stage reads
1.821 ns of insertion delay and 0.140 ns of skew, against 1.904 ns and
0.202 ns with the moved pins.

Idle power
----------

The own power check read 11.4% of full load at idle, against the release's
bar of 11% (release 1.3: 10.0%). Full load had fallen to 20.600 mW, but
idle had risen from 2.097 to 2.348 mW, 0.248 mW of it in the clock tree
buffers. Release 1.3's layout was built again at its own commit (84c80f2,
``make THREADS=4 eco13-layout eco13-own-checks``) to compare the buffers that
toggle with every clock gate closed:

=================================  ==================  ==================
Idle, clock tree                   release 1.3         first respin
=================================  ==================  ==================
tree levels, toggling              30, 0.338 mW        30, 0.443 mW
leaves, toggling                   76, 0.821 mW        68, 0.958 mW
leaves of sg13g2_buf_16            5                   11
levels of sg13g2_buf_8             15                  23
=================================  ==================  ==================

The same count of buffers toggles, but the tree builder drove the clock gates
and the ungated flops with larger buffers. The trunk rule was not the cause:
with the rule set back to its old, ineffective form in the development
build, idle read 2.333 mW and 11.3%, 0.015 mW less. With release 1.0's pins
the tree came out smaller at idle:

=====================================  ========  =========  ========
Development build                      full      idle       half
=====================================  ========  =========  ========
first respin (moved pins)              20.600    2.348      12.115
                                                 (11.4%)    (58.8%)
trunk rule in its old form             20.576    2.333      12.095
                                                 (11.3%)    (58.8%)
release 1.0's pins                     21.158    2.276      12.393
                                                 (10.8%)    (58.6%)
=====================================  ========  =========  ========

Standard-cell power in mW, own power check, typical corner. Why the tree
builder sizes the idle part of the tree up with the moved pins was not
traced further.

Inputs' hold
------------

With release 1.0's pins, ``make compare-release-views`` still failed at the
fast corner::

    FAIL fast s_axi_* inputs, hold: 3816 points, largest change +228.47 ps at s_axi_wdata[24]
      aclk hold_rising fall_constraint related_pin_transition 0.3294, constrained_pin_transition 0.0966,
      limit +172.0 ps

The whole hold table of ``s_axi_wdata[24]`` rose by 228 ps against release
1.0's view, where that input had been padded well beyond its interface's
worst slack, while the AXI4-Lite inputs still met their budget by +0.122 ns in
the constraints' own conditions. The SoC closed hold at each input against
release 1.0's views, so the check holds every input's change to its
interface's slack there. The ECO stage's functional hold repair now sees the
pixel, disparity ready and AXI4-Lite inputs with a minimum input delay of
-0.18 ns (``PORT_HOLD_MARGIN``). It inserted 261 hold buffers in place of
195, the inputs' worst hold slack reads +0.30 ns or more, and the comparison
passed at both corners (11 of 11 groups each).

Not done
--------

* The cause of the larger idle tree with the moved pins, and of the longer
  tree that the builder reports against release 1.3, was not traced. The
  builder's `clk` latency spans 1.424 to 1.604 ns on release 1.3's layout,
  1.490 to 1.723 ns with the moved pins and 1.476 to 1.702 ns with release
  1.0's pins.
* The development builds ran the power check and the hand-off checks only.
