r38: release 1.4's power measured again, as the base of release 1.5
====================================================================

Release 1.4's routed layout (run r34, built from commit 9e20c70) was measured
again before any change of release 1.5, with the activity of run r34's
gate-level runs. Three measurements were added for it: the power check now
times propagated clocks on the routed SPEF, the sign-off command's own power
engine was run at all three loads, and a probe counts for every clock gate the
cycles in which it is open against the cycles in which its flops take a new
value. The clock tree by part is in run r39. Commands, from a checkout of
commit 7128a8b and later with release 1.4's build folder at ``BASE``::

    make power-base BASE_BUILD=BASE
    signoff run signoff/cutbank_asw.toml -j 4 --only power -D flow=BASE/flow \
      -D layout=BASE/flow/6_final -D workload=test=LOAD --out OUT_LOAD
    python3 scripts/power_engine.py --groups build/measure/power_base/groups.tsv \
      --run fullload OUT_fullload --run halfload OUT_halfload --run idle OUT_idle
    make -j3 gate-activity GATE_ACTIVITY_NETLIST=BASE/flow/3_place.v CHECK_THREADS=3
    make gate-activity-bad GATE_ACTIVITY_NETLIST=BASE/flow/3_place.v CHECK_THREADS=3

``make power-engine`` runs the second and third lines for a build of its own.
Every command passed. The three sign-off runs gave SIGNOFF PARTIAL with their
power check passed and 100% of 123,459 pins annotated.

Power by cell group
-------------------

Typical corner, mW. The own check now propagates the clocks, and the ideal
clocks of run r34 are given beside it for the total. The engine column is the
sign-off command's ``power/instances.tsv`` summed into the same groups.

======================  ======  ======  ======  ========  ======  ======  ======
Group                   Own check, propagated clocks      Sign-off engine
----------------------  --------------------------------  ----------------------
\                       Full    Half    Idle    Workload  Full    Half    Idle
======================  ======  ======  ======  ========  ======  ======  ======
clock tree buffers      6.905   4.469   1.427   8.842     6.785   4.384   1.389
clock gates             0.557   0.358   0.109   0.769     0.553   0.356   0.109
flip-flops              10.445  5.897   0.710   13.927    15.669  9.300   1.426
hold and delay cells    0.024   0.013   0.000   0.033     0.024   0.013   0.000
other logic             3.058   1.550   0.003   4.238     3.066   1.556   0.003
standard cells          20.988  12.287  2.250   27.808    26.097  15.609  2.927
standard cells, r34     21.159  12.393  2.276   28.027
SRAMs                   10.006  3.189   0.001   17.503    10.030  3.201   0.001
======================  ======  ======  ======  ========  ======  ======  ======

Half load is 58.5% of full load in the own check and 59.8% under the
sign-off engine, idle 10.7% and 11.2%, against the specification's 60% and
15%. Propagated clocks lower the standard cells by 0.8% at full load, mostly
in the clock tree buffers (6.905 against 6.965 mW with ideal edges). The
engines differ in the flip-flops alone, by the factor of 1.50 that run r18
traced to the reading of the flip-flops' internal power. These figures are
the base of every power bar of release 1.5.

Clock gates
-----------

The probe samples each gate's enable at every rising edge of its clock, and
whether any of its flops then has D unlike Q. A gate behind another counts as
open only when both are. Totals over the 203 gates and their 4,781 flops, in
flop clock edges per `clk` cycle:

========  =======  =======  =======  ======
Run       Cycles   Open     Load     Wasted
========  =======  =======  =======  ======
fullload  119,457  2,262.6  1,844.4  418.1
halfload  143,454  1,270.7  987.1    283.6
idle      120,108  33.0     0.0      33.0
========  =======  =======  =======  ======

The gates that are open beyond need because of how their enables are
written, at full load:

==============================  ========  =====  ==================  =====  =====
Gate                            Unit      Flops  Enable              Open   Load
==============================  ========  =====  ==================  =====  =====
``u_regs.u_cg_read``            u_regs    32     s_axi_arready       1.000  0.000
``u_pix_in.u_cg_input``         u_pix_in  17     pix_in_ready        1.000  0.034
``u_lb_tgt.u_cg_e1``            u_lb_tgt  22     cmd_valid           0.611  0.017
``u_lb_tgt.u_cg_e2``            u_lb_tgt  22     valid[0]            0.611  0.017
``u_lb_tgt.u_cg_e3_side``       u_lb_tgt  18     valid[1]            0.611  0.017
==============================  ========  =====  ==================  =====  =====

The read data register of the register file follows the address on every
idle `aclk` edge, and the pixel input register on every cycle in which the
input is ready. These two are the whole of the idle figure (33 flop clock
edges a cycle) and are open the same way at every load. The target line
buffer's first three stages hold only fields that are constant over a row.
The lanes' operand, partial sum and window gates load in 40% to 80% of their
open cycles, because taps without weight and columns outside the frame give
repeated zeros.

The bad case tied the enable of ``u_winner.u_cg_24`` to 1 in a copy of the
netlist. The narrow run then showed it open in 25,629 of 25,629 cycles and
the measurement flagged it, and a missing counts file was refused.

Half load
---------

Half load reads 58.5% of full load, not the 55.4% of the mean of full load and
idle. The cause is the stimulus. The halfload run puts 8 rows into 143,454
cycles and the fullload run 12 rows into 119,457, because both end with the
same drain of about 23,400 cycles for the last rows after the last input row.
Half load therefore runs rows at 0.555 times the full-load rate, and the gate
probe gives the same ratio in flop clock edges (1,237.7 against 2,229.6 above
the idle floor). Only the two gates above are open in the seven line times of
the halfload run that carry no transfer, as at idle, so no gate is open beyond
need in the empty line times. Per row, the half-load run costs about 3.5% less
than the full-load run in the own check. By group the excess over the mean
lies in the flip-flops (+0.32 mW) and the clock tree buffers (+0.30 mW), the
groups that scale with rows.

Not done
--------

* The activity is run r34's. No gate-level run was made again.
* The probe counts clock edges, not power, and does not split the line times
  finer than windows of 100 cycles.
* The SRAM figures of both engines rest on the duty-product estimate of
  run r18.
