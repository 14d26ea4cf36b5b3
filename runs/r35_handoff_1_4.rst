r35: release 1.4, hand-off checks and timing for the integration notes
=======================================================================

In the checkout of run r34, at commit 9e20c70 and while its sign-off ran, one
command ran every hand-off check, the timing figures of the integration
notes, the scan order and the measurements of the tie cells and the trunk
rule, with their bad cases::

    make -k THREADS=2 CHECK_THREADS=2 check-handoff integration-timing integration-timing-bad \
      tie-report tie-report-bad trunk-report trunk-report-bad scan-order-bad

Every target passed except
``tie-report-bad``, whose bad case put its buffer behind ``tie_hi_0``, a
tie cell that the repair had removed from this layout. The bad case was
corrected (5bfe256), and ``make THREADS=2 tie-report-bad`` passed at ff647d9
in the same checkout. Every other bad case was refused for the faults it
carries.

Hand-off checks
---------------

* The abstract matches the final layout, and the release pin check holds it
  to release 1.0: 161 pins, the released names and no other, each with its
  direction, use, shapes and edge.
* The hand-off SDC of each mode reads cleanly in a fresh timing session:
  func setup +1.273 ns (slow) and hold +0.120 ns (fast), shift setup
  +10.011 ns and hold +0.120 ns.
* The timing views agree with the flat layout within 10 ps on 524 arcs at
  both corners (largest 9.7 ps on the AXI4-Lite setup).
* Against release 1.0's views, 11 of 11 port groups pass at each corner, 37
  are reported only. The closest move toward a budget::

      PASS fast s_axi_* inputs, hold: 3816 points, largest change -192.55 ps at s_axi_arvalid ...
        toward the budget +146.08 ps at s_axi_araddr[4] aclk hold_rising fall_constraint
        related_pin_transition 0.3294, constrained_pin_transition 0.3294, limit +172.0 ps

Timing for the integration notes
--------------------------------

``make integration-timing`` timed the hand-off netlist with the SPEF of each
corner in its own session. All figures are in ns.

=======  ========  ==========  =========  ===========  =====
Corner   clk mean  clk latest  aclk mean  aclk latest  skew
=======  ========  ==========  =========  ===========  =====
slow     1.788     1.886       1.788      1.807        0.178
typical  1.123     1.173       1.119      1.127        0.109
fast     0.732     0.776       0.746      0.755        0.091
=======  ========  ==========  =========  ===========  =====

Hold between the clocks at the fast corner reads +0.205 ns (`clk` to
`aclk`) and +0.203 ns (`aclk` to `clk`), beyond the 0.18 ns pin tolerance.
The bad case drives `aclk` 0.2 ns late, and the check fails on `clk` to
`aclk` at +0.005 ns. The interfaces' worst slacks are in the integration
notes (Port budgets); every one is positive.

Scan order
----------

``make handoff`` wrote ``cutbank_asw.scan_chains``: 5,030 flops on eight
chains, seven of 684 on `clk` and one of 242 on `aclk`, traced from each
``scan_in`` to its ``scan_out``. Chains 0 and 2 pass two pairs of
inverters each. The bad case ties one scan-data pin low and is refused with
three errors and no file.

Not done
--------

* The typical-corner view and the shift mode were not compared with the
  layout, as in earlier releases.
* The clock arcs of the views, which the SoC's tree builder reads, were
  compared with release 1.0's only as reported figures.
