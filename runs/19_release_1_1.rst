==========================
Run 19: release 1.1
==========================

A fresh clone of commit 82cef02, beside the locked limits and with an empty
build folder, ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. It
checked the prerequisites, built the flow from synthesis to GDS, ran the
whole sign-off command with the release bars, then the power at three
workloads, the project's own checks and the hand-off views.

Layout
======

``3_place.def`` and ``6_final.def`` equal those of run 18 byte for byte, so
every figure of run 18 stands for this layout. The views name the layout by
the fingerprint ``1918d041ed7d``.

Verdict
=======

::

   PASS  faults       1 of 1 items passed, 163 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tl1_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock and the record are among the 30 checks passed, and nothing is open
under the release bars. The mutant check passed with the same nine survivors
as run 18 (90% of all, 70% of control).

Power and own checks
====================

::

   power: sign-off: 116.61 mW on power_virus, of which 52.0 mW added to the macros;
          here 65.26 mW, 117.26 mW with the same addition (+0.65 mW, +0.56%): agrees
   recovery: met: 1302 hold buffers against at most 1500
   recovery: met: 2235 placement repair buffers against at most 3000 (2066 more from timing repair after the trees)
   recovery: met: 90.5% of flops behind a clock gate against at least 80%
   recovery: met: idle standard-cell power 4.73 mW against at most 7.11 mW (half of release 1.0.1's 14.23 mW)
   recovery: met: sustained-hit power 59.99 mW against release 1.0.1's 67.87 mW
   recovery: met: setup slack at SS in func +56.9 ps against at least +50 ps

The clock-tree, size, scan shift and four-state checks passed, and the
pending list's own rows matched what the checks asked for: the three
clock-tree targets of ``signoff/pending``.

Views
=====

All 20 views were built and listed in ``tl1_slice.manifest``, each naming
commit 82cef02 and the layout's fingerprint. The timing models agreed with
the routed design's own port paths: 5,964 figures of 1,491 ports within
0.65 ps at SS and 0.35 ps at FF, and the check failed, as it must, on the
slow model against the fast corner's paths (5,732 figures apart). The power
and IR checks with the swapped bump phase gave:

.. list-table:: Worst drop, limit 2.4% (16.8 mV)
   :header-rows: 1
   :widths: 30 35 35

   * - Bump phase
     - VDD
     - VSS
   * - integration guide's table (sign-off run)
     - 6.77 mV, 0.97%
     - 14.6 mV, 2.09%
   * - swapped
     - 13.7 mV, 1.95% (2.44% at 1.25 times the power)
     - 6.5 mV, 0.93%

Release 1.0.1 gave 8.32 and 15.0 mV in the table's phase and 14.0 and 8.0 mV
in the swapped one.

CI
==

A second fresh clone of commit 82cef02 ran ``.ci/run`` with an empty
``HOME`` while this run built its views: 6 of 6 steps passed in 639 s
(model tests 1 s, sign-off bench with coverage and mutants 603 s, placement
gates 162 s, equivalence 55 s, early sign-off 471 s, floorplan and scan
check 17 s), within the 20-minute aim.

Not run
=======

The deck read 99 of the die's 494 windows. The views were not compared with
those of release 1.0.1 beyond the figures above.
