===================================
Run 02: first whole sign-off run
===================================

The first pass from the trial netlist to GDS, with clock trees, routing on M1
to M7, fill and the GDS merge, and one whole ``signoff run`` in both modes at
the slow, typical and fast corners. It ran on the RTL before the bench fixes
recorded below and before ``TLB_ENTRIES`` was set (16 entries).

Verdict: SIGNOFF FAIL. Passed: lock, size, equiv, rtl, placement, macros,
grid, routing, lvs, corners, parasitics, clocks, electrical, sdc,
constrained, exceptions, goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS
     - +48 ps
   * - hold slack, func, FF
     - +8 ps
   * - hold slack, shift, FF
     - -37 ps (13 endpoints, scan_in to the first flop of a chain)
   * - clock latency, skew, port skew
     - 227 ps, 31 ps, 19 ps
   * - placed cells, utilization
     - 72,054, 54.9% of 45,417 um2
   * - router violations, DRC markers
     - 0, 64 (M6.W.2)

Failures, their causes and what followed:

* ``bench``, ``coverage``, ``power``, ``ir``: the ``power_virus`` run measured
  a bank duty of 0.916, because the virus put some misses second in their
  group, so the read that meets the tag write was of another set and waited.
  The bench now leads each group with its miss (0.994). ``core_reset`` failed
  because ``req_ready`` stayed high on the edge that starts a reset; it is now
  gated by the synchronized reset.
* ``gatesim``: from a random start the bench's L2 model counted fill credits
  before the reset had acted. The models now follow the links only after the
  power-on reset.
* ``design``: the reference model file was not yet committed.
* ``structure``: six unread address bits, now listed with the reason.
* ``crossings``: no entries yet; the reset, synchronizer, qualified and one
  scan-output entry now pass.
* ``slack``: hold in shift mode at scan inputs, for the layout flow.
* ``drc``: M6.W.2, power-grid shapes on M6 wider than 640 nm, for the grid.
* ``mutants``: the compiler was killed for lack of memory (see run 04).
* ``record``: no ``runs/signoff.csv`` yet.

.. code-block:: text

   fail   slack    hold/shift/FF: -0.037218 ns (at least 0), scan_in[9] to
                   u_l2_link.g_beat[4].beat_data[22]$_DFF_P_/SI; 14 of 30267
                   endpoints miss
   fail   drc      rule/M6.W.2: 64 of 'Max. vertical width of M6 : 640nm'
   error  mutants  c++: fatal error: Killed signal terminated program cc1plus
