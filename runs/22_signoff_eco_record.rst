=====================================================
Run 22: first whole sign-off run of the ECO's layout
=====================================================

The ECO's configuration, ``signoff/tl1_slice_eco.toml``, had no rows in
``runs/signoff.csv``, so its first whole run was made with ``--record``. It
ran at 8 threads on commit 86d40e6's sources (the bench patch of that commit
applied to the copy in the build folder), on the ECO layout of run 21, with
``signoff run -j 8 signoff/tl1_slice_eco.toml --record``. It took 55 minutes, with a CI trial and the swapped-phase run beside it for part of the time.

Verdict
=======

::

   SIGNOFF PASS tl1_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

The record check had nothing to compare with and wrote the configuration's 18
rows into ``runs/signoff.csv``, which was then committed. The configuration
includes the locked ``signoff/tl1_slice_eco.limits.toml``, and the lock check
passed on it.

Frozen check
============

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item or figure
     - Run 22
   * - ports, pins, pin order, outline
     - 0 changes
   * - placement, base layers (fill included), clock tree
     - 0 changes
   * - wires and vias on V7, M8, V8, M9
     - 0 changes
   * - cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - nets rerouted
     - 5

Figures
=======

.. list-table:: Release 1.1 (run 18) against the ECO (run 22)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1
     - 1.2
   * - setup slack at SS, ``func`` / ``shift``
     - +56.9 / +89.2 ps
     - +56.9 / +89.2 ps
   * - hold slack at FF
     - +6.9 ps
     - +6.9 ps
   * - power at the power virus (sign-off)
     - 116.61 mW
     - 116.63 mW
   * - static drop, VDD / VSS
     - 6.77 / 14.6 mV
     - 6.77 / 14.6 mV (0.97% / 2.09%)
   * - clock latency, skew, slew (sign-off)
     - 252 ps, 40 ps, 36.1 ps
     - the same
   * - synthesized cells
     - 51,831
     - 51,476 (the patched RTL synthesized afresh)
   * - wire length
     - 867,119 um
     - 867,153 um
   * - lines, branches
     - 99.43%, 99.25%
     - 99.43%, 99.25%
   * - mutants, all / control
     - 90% / 70% (100% / 100% with the new bench, run 20)
     - 100% / 100%
   * - bench figures
     - 128 GB/s, 4 cycles, 0.994, 0.981, 0.309
     - 128 GB/s, 4 cycles, 0.995, 0.982, 0.309
   * - simulation of the twelve runs
     - 10.5 s (run 20)
     - 9.7 s

The power virus's bank duty and fill rate rose by 0.001 because the patched
bench sends ``SET_ENABLE`` 1 after the power-on reset, which shifts the
traffic by a few cycles. The gate-level check ran the patched bench on the
routed ECO netlist, and the fault check planted the finding-17 fault in the
committed RTL, remade the patched copy with ``make eco-src`` and saw the
``l2_reset`` run fail, as it must.

ECO targets
===========

``make eco-checks`` then judged the ECO's own targets. The swapped bump
phase came from ``signoff run signoff/tl1_slice_eco.toml -D
feed=signoff/power_sources_swapped.toml --only power,ir``, which took 20
minutes::

   eco-check: eco_cells: met, 0 added, 0 removed, 0 moved or resized of 172768 instances
   eco-check: spares used spare_28_ao, 559 of 560 left
   eco-check: eco_nets_rerouted: met, 5 nets rerouted: 4 of the patch (_051563_ eco_u_cfg_alloc_enable_next net37654 spare_28_low), 1 neighbours within 10 um (_011096_), 0 farther
   eco-check: eco_setup_slack: met, +56.9 ps at SS in func against at least +50 ps
   eco-check: eco_hold_slack: met, +6.9 ps in func, +6.9 ps in shift at FF
   eco-check: eco_ir_drop: met, 2.09% at the even phase (pass), 1.95% at the swapped phase (pass) against 2.4%
   eco-check: eco_scan_chains: met, 20 of 20 chains returned the pattern with their length and polarity, 382 of 382 clock gates opened by scan_en, 61 s; chains as in the release's
   eco-check: 6 of 6 targets met

The first call of the check read the sign-off report's own figures as
tables, found no slack and listed the setup and hold targets as missed; the
reader was mended and the check run again.

Not run
=======

The hand-off views of the ECO layout and the release 1.1 configuration's
whole run are left to run 23, ``make signoff`` from a fresh clone.
