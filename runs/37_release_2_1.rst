======================================================
Run 37: release 2.1, the derivative from a fresh clone
======================================================

A fresh clone of commit c6601e5, placed beside the locked limits so that the
lock check applies, with its build folder an empty folder of its own, ran::

    make signoff-wide WIDE_SIGNOFF_FLAGS=--release

at the default of 8 threads. The call built the derivative's layout from the
RTL to GDS, ran the whole sign-off run of ``tl1_slice_wide`` with the release
bars, then the power of three workloads, the project's own checks and the
hand-off views. It ended with exit 0 after 5,722 s (1 hour 35 minutes).

.. list-table:: Step times
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layout to GDS
     - 441 s
     - passed
   * - ``signoff run`` of ``tl1_slice_wide`` with ``--release``
     - 3,273 s
     - passed
   * - power of three workloads
     - 424 s
     - passed
   * - own checks
     - 198 s
     - passed
   * - views
     - 1,384 s
     - passed

The clone's ``3_place.def`` and ``6_final.def`` equal those of run 36's layout
byte for byte, and ``6_final.odb`` has the SHA-256 that starts with
``e4ece0ff``, the layout fingerprint of the derivative's views.

Verdict
=======

::

    SIGNOFF PASS tl1_slice_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: bench_hit_gbps=128 bench_hit_latency_cycles=4 bench_bank_duty=0.995
    bench_fill_beats_per_l2_cycle=0.982 bench_l2_requests_per_ns=0.309 synth_cells=52637
    die_area_um2=47304 core_area_um2=45417 cell_area_um2=10031 wire_length_um=8.4903e+05
    power_mw=119.09 period_ns=1 setup_slack_ns=0.092652 hold_slack_ns=0.00258
    timed_endpoints=61572 exceptions=16 excepted_endpoints=13052 max_delays_ns=2.333

The lock check passed, and the record check passed 20 of 20 items against
run 36's row of ``runs/signoff.csv``; every figure equals run 36's. The bench
of this commit holds the new ``inv_race`` sequence, and the mutant check
caught 29 of 30 with mutant 20 the survivor (run 35).

Power, checks and views
=======================

The power of three workloads on the routed layout at the typical corner, in
mW:

.. list-table::
   :header-rows: 1

   * - Workload
     - Clock network
     - Registers
     - Combinational
     - Macros
     - Leakage
     - Total
   * - power virus
     - 4.20
     - 7.74
     - 16.76
     - 26.04
     - 1.11
     - 55.85
   * - sustained hits
     - 3.60
     - 6.31
     - 13.39
     - 25.63
     - 1.11
     - 50.05
   * - idle
     - 2.88
     - 1.75
     - 0.01
     - 24.21
     - 1.12
     - 29.97

With sign-off's addition to the macros the power virus comes to 119.85 mW,
0.64% over sign-off's 119.09 mW. Leakage at TT is 1.11 mW against release
2.0's 1.66 mW (run 31), 0.55 mW less, of which the four macros that the
derivative drops account for 0.52 mW.

``make checks`` on the layout passed, with the derivative's one row of
``signoff/pending`` asked for and listed: ``core_clk`` latest at 253.3 ps
against the plan's 250 ps (mean 235.8 ps, skew 43.3 ps), ``l2_clk`` latest
at 246.5 ps (skew 41.9 ps), port registers within -20.0 to +7.2 and -23.3 to
+18.5 ps of the mean, the SRAMs clocked from 36.3 ps before to 1.5 ps after
the mean; SLVT 4.1% of 59,634 cells; 59,642 placed instances, 51.7% at
placement and 52.7% routed; the scan shift simulation returned the pattern
through 20 of 20 chains with 383 of 383 clock gates opened by ``scan_en``
(16,343 of 67,211 instances simulated, 61 s); the four-state simulation found
no unknown output in 127 core and 152 L2 cycles; release 1.1's recovery
targets are all met (965 hold buffers, 2,308 placement repair buffers, 90.6%
of flops gated, idle standard cells 4.73 mW, sustained hits 50.05 mW, setup
+92.7 ps). The narrowest port paths at SS are ``rsp_ready`` (+107.8 ps),
``rsp_valid`` (+131.5 ps) and ``rsp_data`` (+154.3 ps).

The views step wrote 20 views of the layout, listed with their hashes in
``tl1_slice.manifest``: the GDS, the abstract LEF and pin list, the routed
netlist, a Liberty model and a SPEF for each of the slow, typical and fast
corners, the SDC of ``func`` and ``shift``, the power-virus activity, the
power report and the IR report with its four drop maps. Each timing model
matched the flat design's port paths within 0.65 ps (5,964 figures of 1,491
ports at each corner), and the slow model against the fast corner's paths
failed as it must, with 5,815 figures apart.

IR drop at both bump phases
===========================

.. list-table:: Worst static drop at the power virus (119.0 mW), limit 2.4%, and 3% at 1.25 times
   :header-rows: 1

   * - Phase
     - VDD
     - VSS
     - At 1.25 times
     - Release 2.0 at 1.0 GHz (run 31)
   * - the integration guide's (sign-off)
     - 7.5 mV, 1.08%
     - 14.7 mV, 2.10%
     - 1.35% / 2.62%
     - 9.1 / 14.7 mV
   * - swapped
     - 13.6 mV, 1.95%
     - 7.6 mV, 1.09%
     - 2.43% / 1.36%
     - 13.7 / 9.4 mV

In each phase the worst place of the rail that the phase feeds worse is the
miss FIFO macro in the north-west corner (14.7 mV on VSS in the guide's
phase, 13.6 mV on VDD in the swapped one), then the SRAM clock leaf beside
it. The other rail's worst places lie in the east strip and the channel, at
a BUFx24 of a gated branch and at the leaf ``clkbuf_leaf_0_core_clk``. The
ten worst places of each rail and phase stand in the views' IR report,
``tl1_slice_ir.rst``, and in ``37_ir_hotspots_table_phase.csv`` and
``37_ir_hotspots_swapped_phase.csv`` (written by ``scripts/ir_hotspots.py``
in the views step, generated). The grid and the clock buffers are release 2.0's, so
no before-and-after record of the grid applies.
