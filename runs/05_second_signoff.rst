==================================
Run 05: second whole sign-off run
==================================

``make signoff`` rebuilt the slice from synthesis to GDS and ran the whole
sign-off in both modes at the SS, TT and FF corners. It used the RTL and
constraints of commit c44fef7 (every allocating miss through the reverse-map
sequence, ``TLB_ENTRIES`` = 15, reset and scan ports with launch clocks, the
crossing entries) and the flow scripts as committed in 8d8f5bc. The bench has
since gained one case (e4fc5e1).

Verdict: SIGNOFF FAIL, with every failing item on the pending list. Passed:
lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, power, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions, goals.
Not applicable: frozen, antenna (ASAP7 has no antenna rules), rebuilt,
levels, faults.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 05
   * - setup slack, func, SS
     - +48 ps
     - +81 ps
   * - hold slack, func, FF
     - +8 ps
     - +8 ps
   * - hold slack, shift, FF
     - -37 ps
     - +8 ps
   * - clock latency, skew, port skew
     - 227, 31, 19 ps
     - 220, 38, 18 ps
   * - clock slew at the typical corner
     -
     - 59.6 ps (limit 60)
   * - synthesized cells, placed cells
     - 57,131, 72,054
     - 56,969, 70,109
   * - utilization
     - 54.9%
     - 54.4%
   * - router violations, deck markers
     - 0, 64
     - 0, 64
   * - power at the power-virus workload
     - not run
     - 124.8 mW (90.0 mW in macros, 5.1 mW clock, 1.6 mW leakage)
   * - static IR drop, VDD and VSS
     - not run
     - 25.99% and 24.47% (limit 2.4%)

The flow's own report after the finish stage gave setup WNS +72 ps and hold
+9.5 ps, with core_clk insertion of 205 ps and skew of 26 ps at SS and
l2_clk 217 ps and 38 ps; global routing ended with no overflow after five
passes, and detailed routing with no violation.

Open items and their causes:

* ``ir``: the drop is 26% at the workload's own power, ten times the limit,
  at 124.8 mW over 0.045 mm2 (2.75 W/mm2). Each rail has one 1.6 um M9
  strap a bump column, fed at one point a bump, with the rail's bumps 100 um
  apart along the strap. Read from the voltage and current files of the run,
  80 to 130 mV of the drop lies along that strap between two bumps, M8 adds
  up to 20 mV and M5 about 10. The next grid needs much more M9 and M8 metal
  a rail (they carry no signals) and every strap under a bump's pad as a
  feed point.
* ``drc``: 64 M6.W.2 markers at the M5-to-M8 via stacks under the 1.6 um M8
  straps. Their M6 landing pads join the M6 straps into shapes taller than
  640 nm. The stacks need fewer cut rows or the M6 straps need to avoid the
  M8 strap rows.
* ``mutants``: the compiler was killed for lack of memory, as in run 04.
* ``record``: this run was made without ``--record``.

.. code-block:: text

   fail   ir     drop/VDD: 25.992 % (at most 2.4), 182 mV at sram_clock_leaf_8 (15.552, 249.75)
                 drop/VSS: 24.468 % (at most 2.4), 171 mV at u_miss_fifo.u_sram.u_macro (8.068, 234.72)
   fail   drc    rule/M6.W.2: 64 of 'Max. vertical width of M6 : 640nm' at (137.46, 130.52) ...
   pass   slack  setup_slack_func_SS_ns 0.081427, hold_slack_func_FF_ns 0.007932,
                 hold_slack_shift_FF_ns 0.007932
