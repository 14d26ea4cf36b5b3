Runs
====

Each row is one run of the flow from a committed state. WNS and TNS are setup
slack at the slow corner, hold the worst hold slack at the fast corner, both in
ns. Area is the design area (cells and macros) in square micrometres. Until the
clock tree exists, clocks are ideal. A run that decided something has a record
of its own, titled with the run's name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - r01
     - 74f5cfd
     - detailed placement
     - +0.966
     - 0
     - -0.165
     - 0
     - not run
     - 1,044,026
   * - r02
     - 74f5cfd
     - synthesis, LANES = 3
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,058,446
