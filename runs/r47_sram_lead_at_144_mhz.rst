r47: SRAM lead at 144 MHz, ten layouts
======================================

Run r46 left one class of paths for the clock to close: the reads of the
512x64 line-buffer macros into their capture registers. Ten layouts were
built against the 144 MHz constraints, each from a development copy of the
tree with ``make THREADS=8 gds``, and judged at the ECO stage's input, where
the sign-off command times the routed layout (``build/signoff/eco_input``),
and by the ECO stage's own trim on the same parasitics. Every other class
kept at least +0.45 ns of setup slack at the slow corner from the first
layout on: the flow's repair, now at 6.944 ns, took the AXI4-Lite read
address into the read data's clock gate from -0.263 ns to over +0.4 ns.

The slack of a 512x64 read follows E(capture) - L(SRAM clock) + CRPR - 0.41
ns (specification, section Speed grades). The early arrival at the capture
registers is about 0.905 times their late arrival, so each nanosecond of lead
in late arrivals is worth less at the capture side, and the 0.6 ns span over
every register and SRAM clock pin caps the lead.

==========  ===================================================  ==============  ============  ==========
Layout      Change                                               Read slack,     After trim    Span after
                                                                 ECO input (ns)  (ns)          trim (ns)
==========  ===================================================  ==============  ============  ==========
a           taps 0.5 ns before the capture registers' mean,      -0.086          -0.084        0.572
            capture registers 0.08 ns after the mean register
b           capture registers at the latest other register       -0.087          -0.087        0.574
            less 0.03 ns (no buffer was needed at the clock
            tree stage's estimate)
c           at least one late buffer under every capture gate    -0.024          -0.024        0.593
d           late buffers only for the 512x64 macros' readers,    -0.038          -0.018        0.579
            one tap target for every SRAM, trim that also
            rewards a narrower span
e           each tap sized at the clock tree stage for its       -0.038          -0.019        0.589
            target, the faster macros 0.04 ns later, trim
            within 0.59 ns
==========  ===================================================  ==============  ============  ==========

Layout a's trim met a span of 0.598 ns at its start and spent its rounds
bringing it under 0.58 ns. In layout b the routed capture registers came
out 0.1 ns ahead of the latest register, which the estimate at the clock
tree stage had not shown. In layout c the winner's capture registers became
the latest registers of the block (1.807 ns) although the two-port macro's
read keeps +0.17 ns, and they set the span. Layouts d and e clock only the
512x64 macros' readers late. In both, the trim made the capture buffers
slower for +0.02 ns, and then no single resize of a tap or capture buffer
raised the worst read slack within the span: the 512x64 macros' taps stood
0.03 to 0.05 ns later than the 512x16 and two-port macros' taps at the first
of them, and the latest register is a pixel input register, not a capture
register.

Per-macro figures of layout d, on the flow's own slow-corner extraction
(capacitance times 1.12, about 0.04 ns more pessimistic than sign-off's), in
ns:

===================  ============  ===============
SRAM clock pin       Late arrival  Worst read slack
===================  ============  ===============
u_lb_ref.u_hi A_CLK  1.270         -0.056
u_lb_ref.u_lo A_CLK  1.219         +0.178
u_lb_tgt.u_hi A_CLK  1.267         -0.061
u_lb_tgt.u_lo A_CLK  1.236         +0.126
u_winner A_CLK       1.219         +0.104
===================  ============  ===============

The latest register arrives at 1.805 ns and the capture registers at 1.757
to 1.774 ns. With the 512x64 macros' pins 0.05 ns earlier, at the span's
bound, the derivation gives about +0.03 ns, so the last 0.02 to 0.05 ns lie
in the taps of the 512x64 macros, which the ECO stage's resizing cannot move
that far. Four more layouts tried to place the taps more finely:

==========  ===================================================  ==============  ============  ==========
Layout      Change from e                                        Read slack,     After trim    Span after
                                                                 ECO input (ns)  (ns)          trim (ns)
==========  ===================================================  ==============  ============  ==========
f           two-buffer tap chains from a net chosen for twice    -0.055          -0.055        0.892
            the delay, each chain sized for its target
g           as f, and each chain's input may move one net down   -0.083          -0.106        0.789
            or two up the tree
h           one tap, placed next to its tree net's driver        +0.070          -0.341        0.602
i           one tap, three quarters of the way from the driver   -0.032          -0.032        0.804
            to the pin, no buf_1 on taps
==========  ===================================================  ==============  ============  ==========

Each of them missed its aim after routing. In f the 512x16 and two-port
macros' chains landed 0.22 to 0.26 ns later than aimed, and in g the moved
chains 0.07 to 0.15 ns earlier. In h the read paths met setup by +0.070 ns,
but the routed taps came about 0.15 ns earlier than the clock tree stage's
estimate, so the span was 0.773 ns, and the trim, which brings the span
within its bound before it looks at slack, slowed the taps to buf_1 on their
long wires: -0.341 ns and two slew violations. In i the span was 0.858 ns.
The clock tree stage estimates a tap's arrival from placement only, and
once its wire is routed the arrival moves by -0.25 to +0.07 ns with the tap's
place, while the ECO stage's resizing reaches about 0.05 ns. A tenth layout, j,
aimed the 512x64 macros' taps 0.04 ns earlier (lead 0.60 ns, the faster
macros 0.08 ns later): their taps stayed on the same tree net at the same
size, since every size on that net lands at or after 1.202 ns by the
estimate and the net above comes about 0.2 ns earlier, and the layout came
out equal to e (-0.019 ns after the trim). No layout met setup within the
span, and the settings of layout e, whose taps stand at the
macro pins, where the estimate holds within 0.07 ns, are those of the
release build (run r48). The code of layouts f to i was not kept.
