============================
Run 10: whole sign-off, PASS
============================

A fresh clone of commit c359085, in a new folder with an empty build folder,
ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``: the flow from synthesis
to the GDS, the whole sign-off run, the project's own checks and the hand-off
views. The layout is the same, byte for byte, as the one built in the working
tree from the same flow inputs (``6_final.def`` and ``3_place.def`` have equal
checksums). The sign-off run took 47 minutes.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 107 s
   PASS  crossings    6 of 6 items passed, 422 s
   PASS  bench        16 of 16 items passed, 564 s
   PASS  equiv        6 of 6 items passed, 589 s
   PASS  slack        36 of 36 items passed, 696 s
   PASS  lvs          7 of 7 items passed, 776 s
   PASS  power        4 of 4 items passed, 1872 s
   PASS  ir           2 of 2 items passed, 2270 s
   PASS  clocks       16 of 16 items passed, 2704 s
   PASS  drc          3 of 3 items passed, 2793 s
   PASS  mutants      2 of 2 items passed, 2852 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tl1_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's home,
because the locked copy is not beside it; the same limits file passed the
lock check in the working tree (``--only lock``). The first attempt, on commit
4fc6e63, was stopped when its crossings check failed: one L2 chain now ends
on a fill input register, whose path to ``scan_out`` the configuration did not
list. Commit c359085 lists it with the fill beat registers, and this run
followed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 10
   * - setup slack at the slow corner, func / shift
     - +81 / +163 ps
     - +72.4 / +200.9 ps
   * - hold slack at the fast corner
     - +8 ps
     - +10.3 ps
   * - clock latency, skew, port skew (sign-off)
     - 220, 38, 18 ps
     - 232, 32, 21 ps
   * - clock slew at the typical corner
     - 59.6 ps
     - 32.5 ps
   * - static drop, VDD / VSS
     - 25.99% / 24.47%
     - 1.19% / 2.15%
   * - rule deck markers
     - 64
     - 0
   * - power at the power-virus workload
     - 124.8 mW
     - 124.3 mW
   * - synthesized cells, placed instances
     - 56,969, 70,109
     - 56,360, 70,986
   * - utilization at placement, routed
     - not judged, 54.4%
     - 52.5%, 54.2%
   * - mutants caught, all modules / control
     - check could not run
     - 100% / 95% (bars 85% / 70%)

The worst path of each path group, setup at the slow corner and hold at the
fast corner in both modes, is in ``10_worst_paths.txt``. The worst setup path
of the functional mode runs on ``core_clk`` at +72.4 ps; the path-delay group
(the fill data from the ``l2_clk`` beat registers into the data macros under
their 833 ps bound) has +200.9 ps; the worst hold is +10.3 ps on ``l2_clk``.

The project's own checks (``make checks``) then ran on the same layout. The
SLVT share is 3.7%, the placed count is 70,986 against the corrected plan,
utilization 52.5% at placement, the scan shift returned all 20 chains with
their length and polarity and opened all 18 clock gates, and the four-state
simulation left no control output unknown after reset. The clock check met
both caps but reported two of the plan's targets missed on ``core_clk``:
271 ps of insertion at the latest register (target 250, cap 350, mean 223)
and 58 ps of skew (target 50, cap 80). Both stand in the pending list, and
the check step therefore failed in this run; with the rows listed it passes.

The control survivor of the mutant check (mutant 107, a probe's update
leaking into way 0 of set 40) got a test after this run (run 07); the bench
change is not judged here.
