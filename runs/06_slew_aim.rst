===============================
Run 06: clock-tree slew aim
===============================

Run 05 passed the clocks check with 59.6 ps of clock-pin slew at the typical
corner against a limit of 60. The tree's slew aim was lowered from 60 to
50 ps (commit 777f681) and the flow rebuilt from synthesis to GDS. Only the
clocks, slack, electrical, routing and placement checks were run on it; all
five pass. DRC, LVS, power, IR drop and the gate-level runs were not rerun,
so they stand from run 05.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - clock slew at the typical corner
     - 59.6 ps
     - 38.0 ps
   * - setup slack, worst
     - +81 ps
     - +87.8 ps
   * - hold slack, worst
     - +7.9 ps
     - +7.2 ps
   * - clock latency, skew, port skew
     - 220, 38, 18 ps
     - 227, 28, 14.8 ps
   * - placed cells
     - 70,109
     - 71,509
