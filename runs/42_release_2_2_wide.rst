====================================================================
Run 42: release 2.2, the derivative ``tl1_slice_wide`` from a fresh clone
====================================================================

A fresh clone of commit 80c6550 (commit 4d842be with run 40's record),
placed beside the locked limits so that the lock check applies, with its
build folder an empty folder of its own, ran::

    make signoff-wide THREADS=8 WIDE_SIGNOFF_FLAGS=--release

after run 41 had ended, so that one whole sign-off run ran at a time. The
call built the derivative's layout under the 800 ps crossing bound from the
RTL to GDS, ran the whole sign-off run of ``tl1_slice_wide`` with the release
bars, then the power of three workloads, the project's own checks and the
hand-off views. It ended with exit 0 after 3,250 s (54 minutes).

.. list-table:: Step times (``build/wide/signoff_times.txt``)
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layout to GDS
     - 208 s
     - passed
   * - ``signoff run`` of ``tl1_slice_wide`` with ``--release``
     - 1,949 s
     - passed
   * - power of three workloads
     - 231 s
     - passed
   * - own checks
     - 119 s
     - passed
   * - views
     - 742 s
     - passed

The clone's ``3_place.def`` and ``6_final.def`` equal those of the checkout's
build of run 40 byte for byte, and ``6_final.odb`` has the SHA-256 that
starts with ``55d23c16``, run 39's layout.

Verdict
=======

::

    SIGNOFF PASS tl1_slice_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check passed, and the record check passed 20 of 20 items against
run 39's row; the figures equal run 39's: setup at SS +77.8 ps in ``func``
and +116.3 ps in ``shift`` (the worst crossing path, against 800 ps); hold
at FF +3.9 ps, ``u_rmap.compare_select[34]`` to the scan input of
``u_tag_probe.g_set_state[38].valid_bits[9]``; power 119.78 mW at TT with
1.11 mW of leakage; static drop VDD / VSS 8.9 / 14.8 mV (1.27 / 2.11%, 1.59
/ 2.64% at 1.25 times); bench 128 GB/s, 4 cycles, bank duty 0.995, 0.982
fill beats per L2 cycle; coverage 100% of 720 lines and 285 branches;
mutants 96.7% / 100% (mutant 20 survives); 52,544 synthesized cells, 60,626
placed cells, 10,020 um2 of cells, 851,990 um of wire on M2 to M7; DRC
markers only of the 13 stock rules; the sign-off clock check with 232.0 ps of
latency, 30.1 ps of skew, 34.7 ps of clock slew at TT and every port register
within 19.9 ps of the mean.

Power, checks and views
=======================

Power of three workloads at TT: power virus 56.57 mW without the macros'
stated power, 120.57 mW with it (+0.66% over sign-off's 119.78 mW); idle
29.98 mW.

Own checks (``make checks``), all passed: ``core_clk`` at SS 213.2 to
243.3 ps, mean 229.3 ps, skew 30.0 ps; ``l2_clk`` 205.6 to 238.2 ps, mean
227.1 ps, skew 32.6 ps; the nine macro clock pins of the ``core_clk`` tree
16.6 to 34.7 ps before the mean; port registers -13.6 to +9.2 ps and -21.4
to +6.4 ps of the mean; SLVT 3.8% of 60,066 cells, 60,074 placed instances,
utilization 51.7% placed and 52.7% routed; 20 of 20 chains shifted and 383
clock gates open (16,369 of 67,643 instances simulated); 0 unknown outputs
in 127 core and 152 L2 cycles; recovery targets met (869 hold buffers,
90.6% of flops gated, idle standard cells 4.74 mW); no pending row asked
for. Narrowest port paths at SS from ``make port-registers``: ``rsp_ready``
+118.4 ps, ``rsp_data`` +128.9 ps, ``l2_fill_data`` +151.4 ps.

Views (``make PRODUCT=tl1_slice_wide views``): 20 views of layout
``55d23c16``. Each model agrees with the routed design's port paths within
0.69 ps at SS, 0.43 ps at TT and 0.32 ps at FF, except ``req_valid``'s hold
for a falling edge, which the check lists as known and on the safe side
(run 40): 5.83 ps at SS, 3.61 ps at TT, and 2.61 ps at FF, inside the
tolerance there. The check fails, as it must, on the slow model against the
fast corner's paths (5,748 figures differ). The IR report takes the
derivative's sign-off run for the table's phase, and the views step's power
and IR checks for the swapped phase: VDD / VSS 13.7 / 9.3 mV (1.96 / 1.33%;
2.45 / 1.66% at 1.25 times). The ten worst places of each rail and phase are
in ``42_ir_hotspots_table_phase.csv`` and
``42_ir_hotspots_swapped_phase.csv``, copied from the views (written by
``scripts/ir_hotspots.py``).

In the checkout, on the same layout, ``make PRODUCT=tl1_slice_wide
floorplan-check`` passed: 70 spare groups with every core point within
21.6 um of one, 20 chains 1.038 longest to shortest.
