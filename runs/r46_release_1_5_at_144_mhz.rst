r46: release 1.5's layout timed at 144 MHz
==========================================

Release 1.5's routed layout (run r43, commit 5e5b64e) was timed against the
144 MHz grade's constraints before any change, on the sign-off command's own
parasitics of that layout. Two runs were made at commit b6a06da, where the
functional constraints first take clk's period from the grade::

    signoff run signoff/cutbank_asw_144.toml -j 8 --only timing \
      -D flow=RELEASE_1_5/flow -D layout=RELEASE_1_5/flow/6_final --out OUT
    make grade-paths GRADE_NETLIST=RELEASE_1_5/flow/6_final.v \
      GRADE_PARASITICS=RELEASE_1_5/signoff/full/parasitics

``RELEASE_1_5`` stands for the build folder of run r43. The second command
runs ``scripts/grade_paths.tcl`` once for each mode, corner and check, sorts
every timed endpoint into a class by its start and end, counts the endpoints
under 0 and under +0.15 ns, and splits the worst path of each class into the
launch clock, cells, wires and capture clock (for a port, the cells include
the external delay).

Setup at the slow corner
------------------------

The sign-off command read a worst slack of -0.263 ns and 130 of 10,667
endpoints under 0, by 5.749 ns in all::

    FAIL  slack        29 of 30 items passed, 51 s
            fail setup/func/slow_1p08V_125C: -0.26278 ns (at least 0), s_axi_araddr[5] to u_regs.u_cg_read.u_cg/GATE; 130 of 10667 endpoints miss, by 5.749 ns in all

===================================  ========  ==========  ==========  ===========================================
Class                                Under 0   Under 0.15  Worst (ns)  Worst path: launch, cells, wires, capture
===================================  ========  ==========  ==========  ===========================================
SRAM read capture                    128       28          -0.065      1.225, 6.783, 0.000, 1.549
SRAM inputs (with macro setup)       0         0           +3.613      1.661, 1.981, 0.028, 1.095
line-buffer read fan-out             0         0           +0.460      1.643, 5.788, 0.017, 1.517
weight generators                    0         0           +0.819      1.736, 5.271, 0.043, 1.490
lane arithmetic                      0         4           +0.012      1.671, 6.231, 0.021, 1.507
dividers                             0         0           +1.495      1.682, 4.775, 0.011, 1.509
winner read-modify-write             0         0           +2.143      1.705, 3.925, 0.025, 1.563
read-out                             0         0           +2.213      1.704, 3.933, 0.026, 1.509
AXI4-Lite registers                  0         0           +11.770     1.634, 1.515, 0.004, 1.477
between clk and aclk                 0         0           +4.135      1.634, 2.056, 0.023, 1.495
gate enables from the scheduler      0         0           +0.820      1.725, 4.958, 0.017, 1.042
other gate enables                   0         0           +1.490      1.687, 4.186, 0.045, 0.893
lane 1 behind the isolation cells    0         0           +0.675      1.720, 5.408, 0.046, 1.512
ports against the grade's budgets    2         1           -0.263      0.000, 14.670, 0.046, 1.019
other                                0         0           +0.762      1.704, 5.406, 0.053, 1.526
===================================  ========  ==========  ==========  ===========================================

Two classes fail. Every read of a 512x64 line-buffer macro misses: the
macro's clock-to-output, 6.783 ns with the late derate, and the capture
flip-flop's setup of 0.323 ns leave 0.39 ns to be found in the clock, and
the SRAM clock pins led their capture registers by 0.32 to 0.34 ns. The
AXI4-Lite read address reaches the read data's clock gate through the
read multiplexer and the compare that opens the gate only on a new value,
and that gate's clock pin sits 0.5 ns ahead of the registers. Lane 1's
operands behind the isolation cells keep +0.675 ns, and the scheduler's gate
enables +0.820 ns. The shift mode at 40 ns has +11.556 ns.

Hold
----

At the fast corner the worst hold slack is +0.113 ns, on an SRAM address
input, with 48 SRAM inputs under +0.15 ns. At the slow corner the SRAM inputs
keep +0.321 ns. The layout has 93 delay cells (1,451.5 um2), which pad the
SRAM inputs against the macros' input hold.

Plan
----

==============================  =====================================================================
Class                           Fix and reason
==============================  =====================================================================
SRAM read capture               Clock: the lead is designed against the capture registers, and those
                                registers are clocked late as useful skew, within the 0.6 ns span.
                                No placement or sizing reaches a path from a macro pin to a flip-flop.
AXI4-Lite read address          Sizing and buffering: the layout is built against the 144 MHz
                                constraints, so that repair sees the 0.263 ns miss.
lane arithmetic (+0.012 ns)     Sizing, by the same constraints.
SRAM input hold                 Follows the lead: an earlier SRAM clock gives the inputs more hold,
                                and the hold repair pads only what is missing.
==============================  =====================================================================

No class called for a change of the RTL. The results of the layouts built on
this plan are in run r47.
