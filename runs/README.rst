====
Runs
====

One row for each run that decided something. Slack is the worst over the
slow and fast corners of the mode named; area is the standard-cell area
reported by the flow, macros included. The record of each run is the file
named in the first column.

Runs 04 and 07 used the project's own mutant check (``scripts/mutants.py``,
``make mutants``), which stood in while the sign-off command's check could
not be compiled. It was removed once CI ran the command's check (run 14), and
its code stands in commit 34d052e.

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
   * - ``07_mutants``
     - 865e8e0, c3e9cfa, 3cd0246
     - sign-off mutant check and own mutant check
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``08_scan_and_size``
     - 865e8e0
     - GDS; placement judged
     - +28.9 / 0 (``core_clk``, placement)
     - not run
     - 0
     - 0 router; deck not run
     - 23,842, 52.5% at placement
   * - ``09_power_grid`` (power, IR, slack and clocks before; grid and clock
       trials)
     - 865e8e0 before; 10a2873 and f0979aa after
     - GDS for each trial
     - +66.1 / 0 (func), +181.0 / 0 (shift) before
     - +7.3 before
     - 0 in every trial
     - 0 router; deck clean on the new grid (commit 10a2873)
     - 24,676, 54% after the trees (last trial)
   * - ``10_signoff``
     - c359085
     - whole sign-off, PASS
     - +72.4 / 0 (func), +200.9 / 0 (shift)
     - +10.3 (func and shift)
     - 0
     - 0 router, 0 deck
     - 24,630, 54.2% routed; 52.5% at placement
   * - ``11_release``
     - 7baf15e
     - whole sign-off with the release bars, PASS
     - +72.4 / 0 (func), +200.9 / 0 (shift)
     - +10.3 (func and shift)
     - 0
     - 0 router, 0 deck
     - as run 10
   * - ``12_ir_placements``
     - ddf608b
     - power and IR checks with the swapped bump phase, PASS
     - not run
     - not run
     - as run 10
     - not run
     - as run 10
   * - ``13_bench_limits``
     - ca04b38
     - design, bench, coverage, mutants, gatesim, power, IR and faults checks, PASS
     - not run
     - not run
     - as run 10
     - not run
     - as run 10
   * - ``14_ci``
     - 9f99eaa
     - CI from a fresh clone, 6 of 6 passed in 8 min 9 s
     - early sign-off on the placed design, PASS
     - not run
     - not run
     - not run
     - as run 10
   * - ``15_release_1_0_1``
     - 55245d0
     - ``make signoff`` from a fresh clone, whole sign-off with the release bars, PASS
     - +72.4 / 0 (func), +200.9 / 0 (shift)
     - +10.3 (func and shift)
     - 0
     - 0 router, 0 deck
     - as run 10, the same layout
   * - ``16_baseline``, ``16_power``
     - 55245d0 layout, scripts of 98432a7 and a657962
     - cell classes and power at three workloads of release 1.0.1
     - +72.4 (func, sign-off SPEF)
     - not run
     - not run
     - not run
     - as run 15
   * - ``17_recovery_trials``
     - 2226f31 to 6ea0f4a
     - eleven trials to the finished layout, four with sign-off's slack checks
     - +56.9 / 0 (func, trial 8, sign-off)
     - +6.9 (trial 8, sign-off)
     - 0
     - 0 router
     - 24,008, 52.9% (trial 8)
   * - ``18_signoff_1_1``
     - 7095bff flow
     - whole sign-off with ``--record``, PASS; power workloads and own checks
     - +56.9 / 0 (func), +89.2 / 0 (shift)
     - +6.9 (func and shift)
     - 0
     - 0 router, 0 deck
     - 24,008, 52.9%
   * - ``19_release_1_1``
     - 82cef02
     - ``make signoff`` from a fresh clone, whole sign-off with the release bars, PASS; CI 6 of 6 in 639 s
     - +56.9 / 0 (func), +89.2 / 0 (shift)
     - +6.9 (func and shift)
     - 0
     - 0 router, 0 deck
     - as run 18, the same layout
   * - ``20_bench_1_1``
     - 04ffed8
     - the command's design, bench, coverage and mutant checks on release 1.1's RTL with the new bench: 12 of 12 runs, mutants 100% / 100% (90% / 70% in run 18)
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``21_eco_stage``
     - 6406c79
     - release 1.2 ECO on the routed release 1.1: patched synthesis, one spare AO22 connected, 5 nets rerouted; frozen check 11 of 11, and the command's layout checks (20 of them) passed in a run without the bench
     - +56.9 / 0 (func), +89.2 / 0 (shift)
     - +6.9 (func and shift)
     - 0
     - 0 router, 0 deck
     - 24,008, 52.9%, no cell added, removed or moved
   * - ``22_signoff_eco_record``
     - 86d40e6
     - whole sign-off of the ECO's configuration with ``--record``: SIGNOFF PASS, 30 passed; frozen 0 cells added, removed or moved, 5 nets rerouted; ECO targets 6 of 6
     - +56.9 / 0 (func), +89.2 / 0 (shift)
     - +6.9 (func and shift)
     - 0
     - 0 router, 0 deck
     - as run 21
   * - ``23_release_1_2``
     - 22a65eb, views finished on 8973a6e
     - ``make signoff`` from a fresh clone, both configurations with the release bars: SIGNOFF PASS and SIGNOFF PASS; ECO targets 6 of 6; 131 minutes
     - +56.9 / 0 (func), +89.2 / 0 (shift)
     - +6.9 (func and shift)
     - 0
     - 0 router, 0 deck
     - as runs 18 and 22, the same layouts
   * - ``24_bench_grade``
     - 20ef1dc (the failing case), 5eb1826
     - ``--only design,bench,coverage,mutants`` on ``tl1_slice``, ``tl1_slice_eco`` and ``tl1_slice_1100mhz``: 4 passed on each; mutants 100% / 100%, no survivor; 140.81 GB/s and bank duty 0.997 at 0.909 ns
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``25_grade_baseline``
     - 20ef1dc (timing), 9e47ea9 (power, IR), 6fee481 (cones)
     - release 1.2's layout under the 1.1 GHz grade's configuration: ``--only timing`` (FAIL, setup), ``--only power,ir`` at both bump phases (pass), cones of the failing endpoints
     - -34.1 / -4,392 (func, 909 ps)
     - +6.9 (func, FF)
     - not run
     - not run
     - as run 22, the same layout
   * - ``26_wire_length``
     - 008a15b
     - wire length by net class of releases 1.0.1, 1.1 and 1.2, and a routed trial of 1.1 with y-ordered chains
     - not read
     - not read
     - not read
     - not run
     - trial 812,283 um of wire against 867,119 um
   * - ``27_tlb_proof``
     - 8abe906
     - proof of the four translation-sequencer lines, ``make formal-tlb``: 20 of 20 results as expected
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``28_signoff_new_bench``
     - c04e111 (``tl1_slice_eco``), 6eb243f (``tl1_slice``, CI)
     - whole sign-off runs with the new bench: SIGNOFF PASS (31 passed) and SIGNOFF PASS (30 passed), record 20 of 20 on each; CI 8 of 8 in 861 s
     - +56.9 / 0 (func), +89.2 / 0 (shift)
     - +6.9 (func and shift)
     - 0
     - 0 router, 0 deck
     - as runs 18 and 22, the same layouts
   * - ``29_grade_rtl``
     - 3278e2a (trial t0), 288a3d2 (t1)
     - release 2.0's RTL (one-hot set copy, parallel retire decode) and its first layout at 0.909 ns, routed; ``--only timing`` and ``--only power,ir`` at both phases under the grade; RTL frozen on timing after the tree (+10.7 ps)
     - +55.4 / 0 (func at 909 ps), +149.7 / 0 (shift); t0 +46.2 / 0
     - +6.1; t0 +1.4
     - 0
     - 0 router
     - 23,608, 52% placed; 24,044, 53% routed
   * - ``30_clock_lift``
     - bc353d9
     - the clock leaves later than 250 ps at the tree stage lifted one level: taken; an aim of 236 ps on ``l2_clk`` lifted 204 leaves and was dropped (skew 89.6 ps)
     - +70.0 / 0 (flow extraction, func at 909 ps)
     - +6.4 (flow extraction)
     - 0
     - 0 router
     - 23,972, 53% routed
   * - ``31_signoff_2_0``
     - e737ae8 (``tl1_slice``), f8220eb with the recorded rows (``tl1_slice_1100mhz``), f8220eb (CI)
     - whole sign-off runs of the release 2.0 layout with ``--record``: SIGNOFF PASS under each (29 passed); swapped-phase IR, own checks, power of three workloads, wire by class, port registers; CI 8 of 8 in 615 s
     - +128.2 / 0 (func and shift at 1.0 GHz), +84.4 / 0 (func at 1.1 GHz)
     - +6.3 (func and shift)
     - 0
     - 0 router, 0 deck
     - 23,608, 52.0% placed; 23,972, 52.8% routed
   * - ``32_release_2_0``
     - c494a6d
     - ``make signoff`` from a fresh clone with ``--release`` on both configurations: SIGNOFF PASS under each (29 passed), the layout byte for byte run 31's
     - +128.2 / 0 (1.0 GHz), +84.4 / 0 (func at 1.1 GHz)
     - +6.3
     - 0
     - 0 router, 0 deck
     - as run 31, the same layout
   * - ``33_release_call_lock``
     - c494a6d
     - release 2.0's ``make signoff`` from a fresh clone beside the locked limits: layout byte for byte run 32's, lock and 14 more checks passed, then the session ended the run; not finished
     - not reached
     - not reached
     - 0
     - not reached
     - as run 31
   * - ``34_wide_layout``
     - 9123423
     - the wide-bank derivative's layouts w1 to w4 to GDS, w4 kept (data macros from the level above a leaf, lone leaves lifted)
     - +72.4 / 0 (w4, flow)
     - +3.2 (w4, flow)
     - 0
     - 0 router
     - 23,947 (w4)
   * - ``35_base_and_bench``
     - 8fcbbf6, c6601e5
     - release 2.0 rebuilt byte for byte from the derivative's commits; lock, design, bench, coverage and mutants on the new bench under all three configurations
     - as run 31
     - as run 31
     - 0
     - as run 31
     - as run 31
   * - ``36_wide_record``
     - 9123423
     - the derivative's whole ``signoff run`` with ``--record`` beside the locked limits: SIGNOFF PASS under ``tl1_slice_wide`` (29 passed, lock among them)
     - +92.7 / 0 (func at SS), +133.0 / 0 (shift)
     - +2.6
     - 0
     - 0 router, 0 deck beyond the 13 stock rules
     - 10,031 cells, 45,417 core
   * - ``37_release_2_1``
     - c6601e5
     - ``make signoff-wide`` from a fresh clone beside the locked limits with ``--release``: SIGNOFF PASS under ``tl1_slice_wide`` (30 passed), the layout byte for byte run 36's, power, own checks and 20 views passed
     - +92.7 / 0 (func at SS), +133.0 / 0 (shift)
     - +2.6
     - 0
     - 0 router, 0 deck beyond the 13 stock rules
     - as run 36, the same layout
   * - ``38_ci_wide``
     - 01ebb1c
     - CI from a fresh clone with an empty build folder and ``HOME``: 13 of 13 steps passed, five of them the derivative's, in 954 s
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - ``39_crossing_bound``
     - 9030467, d927c76, 4a78c6a
     - layouts of both products rebuilt under the 800 ps crossing bound; whole ``signoff run`` with ``--record`` beside the locked limits: SIGNOFF PASS under ``tl1_slice``, ``tl1_slice_1100mhz`` and ``tl1_slice_wide`` (29 passed each; the derivative's first run failed its crossing check, mended in 4a78c6a); base views, power and own checks passed; the derivative's views stopped at its slow timing model
     - +87.0 / 0 (1.0 GHz), +65.9 / 0 (1.1 GHz), +77.8 / 0 (derivative)
     - +0.12 (base), +3.9 (derivative)
     - 0
     - 0 router; sign-off's DRC check passed in all three runs
     - 10,057 (base), 10,020 (derivative)
   * - ``40_wide_views``
     - 9544aae, becee66, 4d842be
     - both layouts built again on a new machine (``3f268b86``, ``55d23c16``, run 39's); the derivative's slow and typical models found 5.83 and 3.61 ps pessimistic on ``req_valid`` hold fall against flat timing in the router and in OpenSTA, cause in the model writer not found; the model check lists that figure on the safe side (becee66); the derivative's clock-tree, SLVT and scan checks passed, its pending row removed (4d842be)
     - not run
     - not run
     - not run
     - not run
     - as run 39
   * - ``41_release_2_2``
     - 4d842be
     - ``make signoff`` from a fresh clone beside the locked limits with ``--release`` on both configurations: SIGNOFF PASS under ``tl1_slice`` and ``tl1_slice_1100mhz`` (30 passed each, lock and record among them), the layout byte for byte run 39's; power, own checks and 21 views passed; the swapped phase at 1.0 GHz and the floorplan check in the checkout
     - +87.0 / 0 (1.0 GHz), +65.9 / 0 (1.1 GHz), +87.0 / 0 (shift)
     - +0.12
     - 0
     - 0 router, 0 deck beyond the 13 stock rules
     - as run 39, the same layout
   * - ``42_release_2_2_wide``
     - 80c6550
     - ``make signoff-wide`` from a fresh clone beside the locked limits with ``--release``: SIGNOFF PASS under ``tl1_slice_wide`` (30 passed, lock and record among them), the layout byte for byte run 39's; power, own checks and 20 views passed, one model figure listed as known
     - +77.8 / 0 (func at SS), +116.3 / 0 (shift)
     - +3.9
     - 0
     - 0 router, 0 deck beyond the 13 stock rules
     - as run 39, the same layout
   * - ``43_ci_release_2_2``
     - f9b2a08
     - CI from a fresh clone with an empty build folder and ``HOME``: 13 of 13 steps passed in 671 s
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - ``44_one_call``
     - 33b5f53
     - ``make signoff`` from a fresh clone beside the locked limits with ``--release`` on all three configurations, on a new machine whose ``$PYTHON_EXE`` has no matplotlib: the maps' environment made from the pinned list, SIGNOFF PASS under ``tl1_slice``, ``tl1_slice_1100mhz`` and ``tl1_slice_wide`` (30 passed each, lock and record among them), both layouts byte for byte run 39's; power, own checks and 21 + 20 views passed; 7,418 s
     - +87.0 / 0 (1.0 GHz), +65.9 / 0 (1.1 GHz), +77.8 / 0 (derivative)
     - +0.12 (slice), +3.9 (derivative)
     - 0
     - 0 router, 0 deck beyond the 13 stock rules
     - as runs 41 and 42, the same layouts
   * - ``45_ci_one_call``
     - 89cf6cc
     - CI from a fresh clone with an empty build folder and ``HOME``: 14 of 14 steps passed in 586 s, the new ``signoff-start`` step among them; that step fails on a list that pins a version PyPI lacks
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
