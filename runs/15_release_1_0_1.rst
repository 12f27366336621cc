==========================================
Run 15: release 1.0.1 from a fresh clone
==========================================

A fresh clone of commit 55245d0, in a new folder beside the locked limits and
with an empty build folder, ran ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``. The prerequisite check passed in its first
second. The flow then rebuilt the design from synthesis to the GDS, and
``6_final.def`` and ``3_place.def`` came out equal, byte for byte, to those of
release 1.0 (SHA-256 ``e9cb0fe9`` and ``ec32640a``). The whole sign-off run
took 44 minutes:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          7 of 7 items passed, 704 s
   PASS  slack        36 of 36 items passed, 830 s
   PASS  bench        16 of 16 items passed, 841 s
   PASS  ir           2 of 2 items passed, 2419 s
   PASS  drc          3 of 3 items passed, 2516 s
   PASS  mutants      2 of 2 items passed, 2529 s
   PASS  clocks       16 of 16 items passed, 2626 s
   PASS  faults       1 of 1 items passed, 143 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_hit_gbps=128 bench_hit_latency_cycles=4 bench_bank_duty=0.994 bench_fill_beats_per_l2_cycle=0.981 bench_l2_requests_per_ns=0.309 synth_cells=56360 die_area_um2=47304 core_area_um2=45417 cell_area_um2=10622 wire_length_um=7.4454e+05 power_mw=124.3 period_ns=1 setup_slack_ns=0.072431 hold_slack_ns=0.010266 timed_endpoints=60834 exceptions=16 excepted_endpoints=12796 max_delays_ns=2.333
   SIGNOFF PASS tl1_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every figure of the record check lies within its tolerance of
``runs/signoff.csv``, so the file was not renewed. The fault check planted
the skip of review finding 17, and ``l2_reset`` failed on it as in run 13.

The project's own checks passed in the same call, with the two clock-target
rows of ``signoff/pending`` listed:

.. code-block:: text

   core_clk      9123         13    213.3    222.9    270.9     57.6  insertion over target, skew over target
   l2_clk        4765          0    214.0    230.7    242.8     28.8  insertion met, skew met
   slvt share: PASS (SLVT 3.7% of 70974 cells)
   placed instances              70986  70986 within 1500
   utilization, placed           52.5%  52% within 1
   scan shift: PASS: 20 of 20 chains returned the pattern with their length and polarity, 18 of 18 clock gates opened by scan_en, 73 s
   xprop: PASS (124 core and 148 L2 cycles checked, 0 unknown outputs, 7 of 7 reads answered)

The views followed from the layout whose fingerprint begins ``6843d22d``,
the same as run 10's. The timing models of the three corners matched the
routed netlist's port paths (largest difference 0.42 ps at the typical
corner and 0.31 ps at the fast one). The IR report now holds both phases of
the bump checkerboard, the second from the power and IR checks that ``make
views`` ran with ``signoff/power_sources_swapped.toml``.

.. list-table:: Figures of release 1.0.1 against the README of release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 10)
     - Run 15
   * - setup slack at SS, func / shift
     - +72.4 / +200.9 ps
     - +72.4 / +200.9 ps
   * - hold slack at FF
     - +10.3 ps
     - +10.3 ps
   * - clock slew at TT, worst port skew
     - 32.5 ps, 21 ps
     - 32.5 ps, 21.0 ps (``l2_clk`` at FF)
   * - power at the workload
     - 124.3 mW
     - 124.3 mW
   * - static drop, VDD / VSS
     - 8.3 / 15.0 mV
     - 8.32 / 15.0 mV
   * - mutants
     - 100%, 95% (run 10); 100%, 100% (run 11)
     - 30 of 30, 20 of 20
   * - L2 requests a nanosecond (``fill_rate``)
     - 0.3
     - 0.309, renewed in run 13
   * - placed instances, utilization at placement
     - 70,986, 52.5%
     - 70,986, 52.5%
   * - ``core_clk`` latest register and skew
     - 271 ps, 58 ps
     - 270.9 ps, 57.6 ps

Not run here: the models (``make model``), which stay outside CI and the
sign-off call.
