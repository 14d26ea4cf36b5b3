r41: clock gate enables, operand isolation and their proofs
============================================================

Release 1.5's RTL changes were made and judged in development builds under
``/var/cache``, one change at a time, on the clock tree of run r40. Each
build ran ``make THREADS=8 gds`` and the power check on its final layout, as
in run r40, and the RTL was proven against release 1.4's before each layout.

Operand isolation
-----------------

Lane 1 sees its six operand inputs through 288 sg13g2_and2_1 cells behind
``asw_isolate``, on the select `active` for the vertical operands and
`active` or `h_window_valid` for the horizontal ones. The timing repair
folded three of the cells into the gates behind them, so the floorplan stage
now keeps every cell as it is. On the placed netlist of the development
build the isolation check read::

    FIGURE isolation_lane1_front_beyond_range_toggle_rate 0.000254   (0.168016 before)
    FIGURE isolation_lane1_front_isolated_toggle_rate 0.000103       (0.003277 before)

The rest comes from the compares of the frame flag (``in_frame``), which are
not isolated. The new bar of 0.01 toggles a net and cycle was seen to fail
on a copy of the netlist with the cells' enables tied high (``make
check-isolation-front-bad``: 0.173377 on lane 1, none on lane 0). Placed
setup slack stayed at +0.968 ns (+0.966 before), and lane 1's vertical
operands lost 58 ps of their 1.389 ns.

Enables
-------

The gate probe of run r38 named the gates that open beyond need. Each new
enable is release 1.4's enable and a condition that holds whenever one of the
gate's flops would take a new value. A compare of the next value with the
present one serves where the value seldom changes; a structural condition
serves the lanes, whose operands are zero out of the frame and for taps
without weight.

====================================  =============================================
Gates                                 New enable
====================================  =============================================
``u_regs.u_cg_read``                  `s_axi_arready` and a changed read value
``u_pix_in.u_cg_input``               `pix_in_ready` and a changed input
target line buffer E1, E2, E3 side    valid and a changed field (the tag left out)
lane vertical and horizontal weight   work and, in the frame, a tap with weight, or
                                      a register not yet zero
lane vertical and horizontal partial  valid and a weight, partial sum or weight sum
sums                                  not yet zero
later lanes' candidate flags          valid and a changed flag
====================================  =============================================

Three groups of registers that had no gate got one, because the record of
run r39 puts the ungated flops and their leaves at 1.3 mW at every load: the
scheduler's column, pass and row position (behind three gates that open at
an issue, a pass's end and a row's end), and the frame size in u_pix_in,
which loads on a settings copy. Each of these gates stays open during reset
and at a frame's start, so that the synchronous resets behind it act.

The winner's read capture (15 flops, open beyond need in 37% of its open
cycles) was left as it is: its data come straight from the SRAM outputs, on
the paths that set the clock, and a compare there would stand between the
SRAM and the gate's enable.

Power of the development builds
-------------------------------

Standard cells in mW, typical corner, propagated clocks:

=======================================  ======  ======  =====  ==============
Build                                    Full    Half    Idle   `clk` mean,
                                                                latest (ns)
=======================================  ======  ======  =====  ==============
release 1.4 (run r38)                    20.988  12.287  2.250  1.754, 1.821
tree of run r40, span 150 um, isolation  20.891  12.114  2.006  1.700, 1.766
and the enables of the table             20.000  11.479  1.824  1.721, 1.807
and the later lanes' flags               20.067  11.525  1.845  1.730, 1.839
and the new gates (kept)                 19.768  11.272  1.654  1.724, 1.889
same with a slew aim of 0.20 ns          19.874  11.377  1.751  1.953, 2.148
=======================================  ======  ======  =====  ==============

Arrivals are the clock tree stage's, with placement estimates. The slew aim
of 0.20 ns made fuller leaves but moved the mean `clk` arrival 0.2 ns later
than release 1.4's, over the 0.10 ns bar, and was dropped. The other logic
rose from 3.058 mW at full load to 3.249 mW, 0.08 mW of it in the isolation
cells and the rest in the enables' compares.

Proofs and checks
-----------------

``make fold-equiv`` proves the RTL against release 1.4's, taken from commit
746bd3e, with REVISION's value set aside. The job compared registers in
mode replace until run r41; with the isolation it stopped without an answer
after 463 s, 72 points undecided, because it compared the operand
registers' data pins alone. It now pairs the registers one to one, takes
each library clock gate as its flops' enable and holds scan_en low, and the
proof passes in 11 to 14 seconds. The REVISION bad case is refused as not
equal, and a copy whose horizontal isolation select drops `h_window_valid`
is not proven (no answer, naming a lane register's data), so the option
does not pass a wrong design (``make fold-equiv-bad-open``).

The first form of the target line buffer's compares held its tag, which is
tied low and read by nothing. Synthesis of release 1.4 removes those
registers, and the proof found them without a partner. The compares leave
the tag out, and the checker asserts that the tag never changes.

The checker ``tb/asw_gate_checks.sv`` is bound into the register file, the
pixel input, the line buffers, the scheduler and the lanes. It passed every
one of the twelve bench runs on the RTL, and each of its fourteen bad copies
failed with the expected message (``make check-gate-checks
check-gate-checks-bad``). The sign-off command refuses a bench that reaches
inside the design (its item ``bench/inside``), so the checker is not one of
design.json's bench files and runs under these make targets. The sign-off
command's bench passed 16 of 16 items at 7,224 cycles a row on this RTL.

Not done
--------

* The sign-off command's mutants do not run the checker, so a mutant in an
  enable that changes no port can survive there.
* The development figures come from one layout each; the tree builder moves
  the full-load figure by about 0.1 mW between placements that differ
  slightly (run r39).
