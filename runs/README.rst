====
Runs
====

One row for each run that decided something. Slack is the worst over the
slow and fast corners of the mode named; area is the standard-cell area
reported by the flow, macros included. The record of each run is the file
named in the first column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS / TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - ``01_trial_placement``
     - 25415ff
     - detailed placement
     - +14.4 / 0 (core_clk), +163.6 / 0 (l2_clk)
     - not run
     - not run
     - not run
     - 24,260, 53%
   * - ``02_first_signoff``
     - before 1de67d7
     - whole sign-off, FAIL
     - +48 / 0 (func)
     - +8 (func), -37 (shift)
     - 0
     - 0 router, 64 deck (M6.W.2)
     - 24,681, 54.9%
   * - ``03_tlb_entries``
     - 7ebaaf4
     - scan stitching
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - ``04_mutants``
     - fc8ff22
     - own mutant check
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``05_second_signoff``
     - c44fef7
     - whole sign-off, FAIL
     - +81 / 0 (func), +163 / 0 (shift)
     - +8 (func and shift)
     - 0
     - 0 router, 64 deck (M6.W.2)
     - 24,483, 54.4%
   * - ``06_slew_aim`` (partial: clocks, slack, electrical, routing, placement)
     - 777f681
     - routed, five checks, all pass
     - +87.8 / 0 (worst over modes)
     - +7.2
     - 0
     - 0 router; deck not run
     - 24,784, 55%
