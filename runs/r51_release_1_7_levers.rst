r51: three levers on the SRAM read path at 144 MHz
==================================================

Release 1.6 misses the 144 MHz grade on the reads of the 512x64 line-buffer
macros (run r48). The read path's slack follows the specification's equation
(section Speed grades)::

    slack = E(capture) - L(SRAM clock) + CRPR - t(clock to output) - t(setup) - 0.25 ns

Three levers were built as layouts of their own from the release 1.6 flow,
each with ``make THREADS=5 build/signoff/eco_input/report.json`` in a copy of
the tree with the lever's settings on make's command line, and judged at the
ECO stage's input on the sign-off command's parasitics of the 144 MHz grade
with ``make lever-figures`` (paths by class and the clock table at three
corners) and ``make check-power`` on the same layout and parasitics
(``CHECK_POWER_NETLIST``, ``CHECK_POWER_DEF`` and ``CHECK_POWER_SPEF`` set to
the ECO input's files). Release 1.6's own layout (run r48's build) was measured
the same way as the base. Layouts a and c use release 1.6's RTL, the b
layouts the RTL of lever b.

Derived gains
-------------

* a, span at both ends. With the capture registers at the latest register
  and the 512x16 and two-port macros' pins after the 512x64 macros' pins, the
  lead can take the whole span. Release 1.6 already spent 0.57 of its 0.59 ns
  of span as lead at the ECO input, so the derivation leaves about 0.01 to
  0.02 ns, and an earlier tree about 0.01 ns more for each 0.1 ns.
* b, common clock path. With the capture gates and the macro's tap on one
  branch buffer, the common path runs to that buffer, about 1.0 ns of late
  arrival in place of 0.275 ns, and the credit grows from 0.026 ns to about
  0.095 ns: +0.07 ns.
* c, SRAM clock slew. Release 1.6's 512x64 clock pins see 0.044 ns of slew
  (run r48's worst path), not the 0.095 ns that was assumed, and the macro's
  output load is 11 to 14 fF. The kit's table gives 6.452 ns at 0.044 ns and
  6.448 ns at its smallest slew (0.008 ns) for that load, so a sharper edge
  is worth at most 0.004 ns (0.005 ns derated). The load term is larger: 5 fF
  in place of 14 fF would give about 0.025 ns, but the flops stand outside the
  macros' 40 um placement halo, 48 um from their pins on average.

Layouts
-------

Figures at the ECO stage's input, 144 MHz, slow corner for setup and the clock
table, fast corner for hold; power by the project's power check at 120 MHz,
typical corner, standard cells:

==========  ==========================================  =========  ======  ===========  ======  =====  =================
Layout      Change                                      Read (ns)  Span    clk mean /   Hold    Delay  Full / idle (mW)
                                                                   (ns)    latest (ns)  (ns)    cells
==========  ==========================================  =========  ======  ===========  ======  =====  =================
base        release 1.6 (run r48's build)               -0.038     0.589   1.637/1.767  +0.026  66     19.650 / 1.564
a           capture registers 0.005 ns after the        -0.034     0.578   1.633/1.764  +0.049  65     20.096 / 1.657
            latest other register, the faster macros
            0.08 ns later, leaves within 0.05 ns of
            the latest register upsized at the tree
            stage
c           512x64 taps of buf_16 at their pins, aimed  -0.055     0.576   1.642/1.765  +0.020  67     19.677 / 1.588
            by the tree net they hang from
b0          lever b's RTL, release 1.6's flow           -0.093     0.695   1.803/2.038  +0.041  ..     not run
b           lever b: capture gates and taps on one      +0.080     0.699   1.837/1.964  +0.055  50     not run
            branch buffer, gates at the root during
            the tree build
b2          as b, the capture gates under the datapath  +0.100     0.640   1.693/1.831  +0.047  51     19.431 / 1.539
            gate during the tree build
==========  ==========================================  =========  ======  ===========  ======  =====  =================

Layout a gained 0.004 ns. The routed capture registers did not become the
latest sinks, because the latest registers of the routed tree lie about 0.1 ns
after the tree stage's estimate (1.761 ns estimated against 1.831 to 1.964 ns
routed in the b layouts, 1.702 against 1.803 ns in release 1.6), while the
capture registers land within 0.02 ns of theirs. The 30 leaves that the tree
stage upsized for the latest registers moved them by 0.003 ns after routing
and cost 0.45 mW at full load and 0.09 mW idle, over the idle bar, so the
tree-stage pull-in is not used.

Layout c gained 0.003 ns of clock-to-output (6.779 ns against 6.782 ns
derated, slew 0.042 against 0.044 ns), as derived, and lost 0.02 ns of lead
because a fixed tap size leaves only the tree net to aim it: the taps landed
1.230 and 1.242 ns, 0.06 to 0.07 ns after the aim.

Lever b gained 0.12 to 0.14 ns of read slack, more than derived, because the
credit now covers 1.03 ns of common path (0.098 ns in b2's worst path) and the
branch buffer's own delay is common too. In layout b the capture gates were
sinks of the root during the tree build, and the builder's trunk came out 0.17
ns later everywhere (every clock mean 0.13 to 0.20 ns after release 1.6's), its
branch buffers loading a buf_4 trunk buffer to 0.38 ns of slew. Layout b2
hangs the capture gates from the datapath gate during the build, where release
1.6's RTL had them, and moves them to their branches afterwards: the tree is
release 1.6's again (clk mean 1.693 ns) and the branch points sit on
clknet_3_1__f_clk at about 0.79 ns. The idle power fell by 0.025 mW against
the base although the four capture gates now see every clk edge (clock gates
0.119 mW idle against 0.113 mW), because the tree came out smaller.

Lever b is the release's lever. Its span, 0.640 ns, is over the bound: the
lead had become 0.60 ns, and the capture registers and a few ordinary branches
(the winner's read address under u_winner.u_cg_addr, behind a buf_2 leaf of
284 um) set the late end. The release layouts (run r52) therefore combine b with
c's slew sizes for the taps, a's capture sizing, and a smaller lead, and leave
the span to the ECO stage.

Not tried
---------

The capture flops' output load (11 to 14 fF, mostly the wire across the 40 um
halo) was not reduced: moving them into the halo under the macros' pins would
crowd the pins' access.

Code
----

The lever code is kept in commit f1b8cbd (``flow/cts.tcl``): lever a is the
tree stage's pull-in (``CLOCK_PULL_IN``, off in the release) with
``SRAM_CLOCK_OTHER_LATER`` and ``SRAM_CAPTURE_MARGIN``, lever b the capture
branch step (``SRAM_CAPTURE_BRANCH``) with the RTL of commit 02c37c7, and
lever c the slew-sized taps (``SRAM_TAP_SLEW_SIZES``). The layouts above were
built with these settings on make's command line: layout a
``SRAM_CAPTURE_BRANCH=0 SRAM_TAP_SLEW_SIZES= SRAM_CLOCK_OTHER_LATER=0.08
SRAM_CAPTURE_MARGIN=-0.005 CLOCK_PULL_IN=0.05`` and layout c
``SRAM_CAPTURE_BRANCH=0 SRAM_CAPTURE_FINE=0
SRAM_TAP_SLEW_SIZES=sg13g2_buf_16``, both with release 1.6's RTL, and layout
b2 ``SRAM_TAP_SLEW_SIZES= SRAM_CAPTURE_FINE=0``. They ran on the tree stage
as it stood before f1b8cbd, which had no sizing of the last clock balance
buffer (``CLOCK_BALANCE_AIM``) and took a buf_4 branch buffer; layouts b0 and
b ran the flow of commit 02c37c7 (b0) and an earlier state of the branch
step that took the capture gates at the root (b). A rebuild on f1b8cbd with
the same settings therefore gives a tree of the same design but not the same
figures, and the figures above are those of the runs as made.
