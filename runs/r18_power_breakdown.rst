r18: power by cell group, and the sign-off power gap
=====================================================

The own power check now splits the standard-cell power of every load into
cell groups and gives the SRAMs beside them. It was run on the release 1.0
layout (the r14 rebuild: final DEF, netlist and nominal SPEF) with the
activity of the fullload, halfload and idle runs of r14 and with a new
gate-level run of the testbench's workload test on the same routed netlist.
That run took 5 minutes 54 seconds on four threads and printed::

    FIGURE cycles_per_row 7224
    test workload: 1 frames, 6016 output words, 6016 input pixels, 119898 clk cycles
    BENCH PASS

The sign-off command's own run of the same test had 119,897 clk cycles.

Cell groups
-----------

A cell belongs to the first group whose rule it meets:

======================  =========================================================
Group                   Rule
======================  =========================================================
sram                    the five SRAM macros
spare cells             cells named ``spare_*`` (none in release 1.0)
clock gates             sg13g2_slgcp_1 and sg13g2_lgcp_1
flip-flops              the other registers (``all_registers -cells``)
hold and delay cells    cells named ``hold*``, and every sg13g2_dlygate*
clock tree buffers      a buffer or inverter whose output carries a clock, and
                        the cells of the clock tree stage (``clkbuf*``,
                        ``clock_balance*``, ``sram_clock_tap*``)
other                   everything else except the fill cells
======================  =========================================================

The two clock tree rules select the same 1,185 buffers on this layout. The
groups are summed from ``report_power -instances`` and must add up to the
standard-cell total of the group report within 0.1%, and the SRAMs to its
macro row. On this layout they agree to the printed digit. ``make
check-power-bad`` now also gives the check a copy of the cell library in
which the one-site fill cell leaks 1 uW, and the check fails::

    FAIL test=fullload: groups add up to 20.967 mW, standard cells 29.314 mW

Power by group
--------------

Typical corner, final SPEF, ideal clocks, as the own check has always timed.
Shares are of the standard-cell power.

========================  ======  ==========  ========  ========  ========  ========
Group                     Cells   Area (um2)  Full      Half      Idle      Workload
                                              (mW)      (mW)      (mW)      (mW)
========================  ======  ==========  ========  ========  ========  ========
clock tree buffers        1,185   20,138      6.783     4.323     1.253     8.735
clock gates               203     6,262       0.541     0.350     0.111     0.748
flip-flops                5,025   319,108     10.539    5.947     0.710     14.055
hold and delay cells      701     5,643       0.048     0.027     0.000     0.066
other logic               26,722  243,047     3.056     1.549     0.003     4.234
standard cells            33,836  594,197     20.967    12.196    2.078     27.838
SRAMs                     5       479,305     10.006    3.189     0.001     17.503
========================  ======  ==========  ========  ========  ========  ========

The flip-flops take half of the standard-cell power at every load but idle,
almost all of it internal power (9.440 of 10.539 mW at full load). At idle the clock tree takes 60%,
1.181 mW of it in the 109 buffers above the clock gates, which toggle at
every load.

Cause of the gap
----------------

Release 1.0 compared 20.967 mW (cells) and 10.006 mW (SRAMs) at full load
with the sign-off command's 34.109 mW and 17.539 mW on its workload run. The
workload activity was timed here through the own check beside the fullload
activity, and the sign-off command's ``power/instances.tsv`` was summed into
the same groups (columns instance, internal_w, switching_w, leakage_w and
total_w, matched by instance name; every grouped instance was found, and no
instance that draws power was left over).

====================  ==========  ==========  ==========  ==========  ==========
Group                 Full load,  Workload,   Workload,   Workload /  Sign-off /
                      own (mW)    own (mW)    sign-off    full load   own
                                              (mW)
====================  ==========  ==========  ==========  ==========  ==========
clock tree buffers    6.783       8.735       8.536       1.288       0.977
clock gates           0.541       0.748       0.752       1.383       1.005
flip-flops            10.539      14.055      20.517      1.334       1.460
hold and delay cells  0.048       0.066       0.065       1.375       0.985
other logic           3.056       4.234       4.239       1.385       1.001
standard cells        20.967      27.838      34.109      1.328       1.225
SRAMs                 10.006      17.503      17.539      1.749       1.002
====================  ==========  ==========  ==========  ==========  ==========

Stimulus. The workload run puts 16 rows into 119,898 cycles against 12 in
119,482, so 1.329 times as many rows per cycle. In the own check the
standard cells rise by 1.328, and the energy per row is the same in both runs
(1,740 nJ at full load, 1,739 nJ in the workload run). Without the idle
floor a workload row takes 1,609 nJ against 1,567 nJ (2.7% more, spread over
the flip-flops, the other logic and the clock gates). The stimulus therefore accounts for the
whole factor 1.33 in the standard cells, and it changes no activity per row.

Activity and annotation. The simulator's SAIF and the sign-off command's
counts agree pin by pin: of 123,747 pins, only 175 differ by more than 2%,
and those are the SRAM data outputs, to which the SAIF gives no activity
(up to 5 x 10^7 transitions a second at sign-off). This is 0.036 mW of
switching in the SRAM group. Both runs are zero-delay, so neither counts
glitches.

Power engine. The same activity gives the sign-off figures once the
engine's inputs are changed one at a time, on the workload run:

=================================================  =========  ==========  ==========
Session                                            Cells      Flip-flops  Clock tree
                                                   (mW)       (mW)        (mW)
=================================================  =========  ==========  ==========
own check (flow's SPEF, ideal clocks)              27.838     14.055      8.735
sign-off's typical SPEF instead                    27.635     14.036      8.606
same, clocks propagated                            27.432     13.912      8.536
own check's inputs, OpenROAD as the engine         34.163     20.280      8.735
sign-off command                                   34.109     20.517      8.536
=================================================  =========  ==========  ==========

The extraction takes 0.203 mW (switching, every group) and the real clock
slews another 0.203 mW. Both are small and of opposite sign to the gap. The
gap is the flip-flops' internal power, +6.605 mW, with +0.054 mW in the other
logic and +0.018 mW in the clock gates. OpenROAD, which the sign-off command
runs for its power, adds a pin's internal-power group that has no ``when``
condition at full weight on top of the state-dependent groups of the same
pin. The router's engine applies it only to the states that no condition
covers. sg13g2_sdfrbpq_1 has such a group on CLK, on Q (related to CLK) and
on D and SCD. One flip-flop (``g_lane[0].u_lane.g_col[14].tag[11]``) with
only its clock toggling, 2.4 x 10^8 transitions a second, and every other
pin at duty 0.5 reads 2.571 uW in the router's engine and 4.222 uW in
OpenROAD. Worked by hand from the Liberty tables, the two readings give 2.52
and 4.14 uW. The ratio follows the share of states that the conditions
cover, so the flip-flops read 1.46 times higher at sign-off.

SRAM energy model. Both engines take the SRAM's clock energy from
state-dependent groups (for the 512x64 macro 68.9 pJ a read edge when
``A_MEN & !A_WEN & A_REN``) and weight each state with the product of the
pins' duties, as if A_MEN, A_REN and A_WEN were independent. In the RTL the
enable is the OR of read and write, and read and write are never high
together (each port's enable duty is the sum of the other two to 0.001).
With the states taken as exclusive, by hand from the kit's Liberty, the
SRAM clock pins draw 16.316 mW at full load and 21.733 mW in the workload run
instead of 9.947 and 17.437 mW, and a row costs 1,354 and 1,357 nJ. The
third more SRAM energy per row at sign-off therefore comes from the
independence estimate, which undercounts full load by 39% and the workload
by 20%. The sign-off command's own SRAM views change its figure by 0.036 mW
only (the data outputs above).

============================================  ===========  ===========
Step, standard cells                          mW           factor
============================================  ===========  ===========
full load, own check                          20.967
rows per cycle (stimulus)                     27.838       1.328
extraction and clock slews                    27.432       0.985
flip-flop internal power, engine              34.037       1.241
other logic and clock gates, engine           34.109       1.002
============================================  ===========  ===========

============================================  ===========  ===========
Step, SRAMs                                   mW           factor
============================================  ===========  ===========
full load, own check                          10.006
rows per cycle (stimulus)                     13.30        1.329
duty-product estimate of the states           17.503       1.316
annotation of the data outputs                17.539       1.002
============================================  ===========  ===========

The make target ``check-power`` now also times the workload run and reports
it by group, held to no share. It adds one gate-level run of about six
minutes on four threads.

Layout waste
------------

Figures at full load from the own check, cell areas from the library.

=========================================  ======  ==========  ==========
Item                                       Cells   Area (um2)  Full load
                                                               (mW)
=========================================  ======  ==========  ==========
hold buffers and delay cells               701     5,643       0.048
repair buffers on data and control nets    1,899   13,209      0.183
(``rebuffer*``, ``fanout*``,
``load_slew*``)
repair buffers carrying the tie to         875     5,875       0.000
RESET_B
repair buffers of the scan_en tree         915     6,176       0.000
clock tree buffers                         1,185   20,138      6.783
of which above the clock gates             109     1,987       1.181
of which with a single load                53      722         0.230
of which sg13g2_buf_8 and _16 leaves       320     8,049       2.506
=========================================  ======  ==========  ==========

* Hold. 647 of the 697 ``hold*`` cells drive one load. The ECO's repair pads
  far past the margin (run r17). The power is small (0.066 mW in the workload
  run), the area 1% of the standard cells.
* Tie tree. One sg13g2_tiehi drives the asynchronous reset pins of 5,020
  flip-flops, which are never asserted, through 875 repair buffers and
  inverters, because the repair keeps every net within the library's fanout
  of eight. Local tie cells would remove them. They draw leakage only.
* The scan_en tree (915 cells for the 5,228 scan enables of the flip-flops
  and clock gates) is needed for shift timing and is not waste, although it
  is static in function.
* Repair buffers on data and control nets: 1,899 cells, 0.183 mW. 160 of
  them drive a single load.
* Clock tree. The leaves drive 5.6 sinks on average (5,143 sinks under 918
  leaves), where the same clock gates could be served by 730 leaves at the
  library's fanout limit of eight. 297 sg13g2_buf_8 leaves drive 6.4 sinks
  (33 fF) and draw 4.72 uW of internal power each, where the 348
  sg13g2_buf_4 leaves drive 6.3 sinks (28 fF) at 2.35 uW. Downsizing the
  buf_8 and buf_16 leaves to buf_4 would save about 0.78 mW of internal
  power at full load if the slew limits allow it, and fewer leaves more. The
  109 buffers above the clock gates draw 1.181 mW at every load, 57% of the
  idle standard-cell power, among them 11 sg13g2_buf_1 and 7
  ``clock_balance`` buffers in chains of one load each. These savings are
  estimates from the per-instance figures and were not laid out.

Open and unchecked
------------------

* Which reading of a group without ``when`` is right was not settled by a
  third engine or by simulation of the cell. The own check's figures and the
  sign-off figure differ by it alone, and the sign-off command's figure is
  the one the specification's IR-drop derivation takes.
* Under OpenROAD's engine the half load reads 59.7% of full load (limit 60%)
  and idle 10.9%. The check runs in the router, where the shares are 58.2%
  and 9.9%. In OpenROAD it also fails on its annotation count (73.7%), as it
  did before this change.
* The SRAM figures of both engines rest on the duty-product estimate. The
  exclusive-state figures above are by hand from the clock-pin groups of the
  kit's Liberty and leave out the address and data pins.
* The own check gives the SRAM data outputs no activity (0.036 mW in the
  workload run), which the 99.1% annotation figure does not show.
* Glitch power is in neither figure.
* The fullload, halfload and idle activity were those of r14, not simulated
  again. Nothing was laid out or signed off, and the waste figures are for
  the r14 layout.
