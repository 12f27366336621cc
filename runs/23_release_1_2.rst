=====================================================
Run 23: release 1.2 from a fresh clone, both configurations
=====================================================

Commit 22a65eb was cloned beside the locked limits into an empty folder, with
``build/`` a link to an empty cache folder, and ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` was run in it. The call built release 1.1 from
synthesis to GDS, ran the whole sign-off of ``signoff/tl1_slice.toml`` with
the release bars, the power at three workloads and the project's own checks,
then built the ECO to GDS, ran the whole sign-off of
``signoff/tl1_slice_eco.toml`` with the release bars, built the hand-off
views of the ECO layout and judged the ECO's own targets.

A first try on commit 4305cb0 stopped after 262 s in release 1.1's final
stage: ``eco/eco.mk`` had named its database ``ECO_ODB``, the name under which
the flow's final stage reads the timing ECO's database, so the final stage
looked for ``build/eco/6_final.odb`` (``ORD-0007``). The builds of runs 21 and
22 did not show it, because their release 1.1 stages were already up to date.
Commit 22a65eb renamed the variable, and the call was started again.

Verdicts
========

::

   SIGNOFF PASS tl1_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS tl1_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels

Both ran with ``--release``, and the record check passed on each (20 of 20
items for ``tl1_slice``, against the rows of run 18, and for
``tl1_slice_eco`` against those of run 22). The release 1.1 configuration ran
with the new bench of run 20. The power at three workloads and the project's
own checks passed, with the three clock-tree rows of ``signoff/pending``
listed, and the ECO check met all six of its targets.

Release 1.1's ``6_final.def`` equals that of runs 18 and 22 byte for byte, and
so do the ECO's ``1_synth.v`` and ``6_final.def``, those of runs 21 and 22.
The GDS files differ only in the date that the merge writes into the header.

The views step stopped at the IR report::

   ir: FAIL: 2 files signoff/*.limits.toml; give --limits

``scripts/ir_hotspots.py`` takes the limits file that ``signoff/`` holds, and
refuses to choose once it holds two. Commit 8973a6e passes it the layout's
own limits file from ``flow/views.mk``, which no layout or sign-off input
reads. The clone was brought to that commit and ``make eco-views THREADS=8``
finished the IR report, its drop maps and the manifest in 30 s, from the
sign-off runs already made::

   views: 20 views listed in tl1_slice.manifest

The other 18 views name commit 22a65eb, the IR report and the manifest
8973a6e. The manifest gives the layout's fingerprint, ``0f72e3fc``. The timing
models agreed with the routed design's port paths within 0.65 ps at SS,
0.43 ps at TT and 0.35 ps at FF over 5,964 figures, and the slow model
against the fast corner's paths failed, as it must.

Time of each step
=================

``build/signoff_times.txt`` keeps each step's wall time at 8 threads on the
15-core machine:

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Step
     - Minutes
     - Result
   * - release 1.1 from synthesis to GDS
     - 9.1
     - passed
   * - whole sign-off of ``tl1_slice``
     - 49.2
     - SIGNOFF PASS
   * - power at three workloads
     - 8.6
     - passed
   * - own checks
     - 4.1
     - passed
   * - the ECO from the patched sources to GDS
     - 3.7
     - passed
   * - whole sign-off of ``tl1_slice_eco``
     - 50.9
     - SIGNOFF PASS
   * - views of the ECO layout
     - 4.2, and 0.5 for the rerun
     - stopped at the IR report, then passed
   * - ECO targets
     - 0.9
     - 6 of 6 met

The call took 131 minutes from start to end. The views' swapped-phase power
and IR run (21 minutes) was started by hand in the same build folder as soon
as the ECO layout existed, beside the ECO's sign-off run, so the views step
found it made and its time is not in the table. With it, plan about 2.5
hours for the call. The two whole runs are most of it, and the ECO's ran 1.7
minutes longer than release 1.1's while the swapped phase shared the machine.

ECO targets
===========

::

   eco-check: eco_cells: met, 0 added, 0 removed, 0 moved or resized of 172768 instances
   eco-check: spares used spare_28_ao, 559 of 560 left
   eco-check: eco_nets_rerouted: met, 5 nets rerouted: 4 of the patch (_051563_ eco_u_cfg_alloc_enable_next net37654 spare_28_low), 1 neighbours within 10 um (_011096_), 0 farther
   eco-check: eco_setup_slack: met, +56.9 ps at SS in func against at least +50 ps
   eco-check: eco_hold_slack: met, +6.9 ps in func, +6.9 ps in shift at FF
   eco-check: eco_ir_drop: met, 2.09% at the even phase (pass), 1.95% at the swapped phase (pass) against 2.4%
   eco-check: eco_scan_chains: met, 20 of 20 chains returned the pattern with their length and polarity, 382 of 382 clock gates opened by scan_en, 43 s; chains as in the release's
   eco-check: 6 of 6 targets met

Not run
=======

No whole ``make signoff`` was run again on 8973a6e.

CI
==

``.ci/run`` on a fresh clone of commit ce53326, with an empty build folder
and an empty ``HOME``, passed all seven steps in 627 s::

   ci:   model-tests      passed        1 s
   ci:   signoff-bench    passed      432 s
   ci:   place-gates      passed       67 s
   ci:   equivalence      passed       27 s
   ci:   signoff-early    passed      409 s
   ci:   floorplan-check  passed       12 s
   ci:   eco-bench        passed      151 s
   7 passed, 0 failed
