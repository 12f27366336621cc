=====================================================================
Run 44: ``make signoff``, all three configurations in one call
=====================================================================

A fresh clone of commit 33b5f53, placed beside the locked limits so that the
lock check applies, with its build folder an empty folder of its own, on a
new machine of the same kind whose interpreter ``$PYTHON_EXE`` has no
matplotlib (the state in which ``make signoff`` had stopped at its
prerequisites on commit 3b4150b), ran::

    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The call checked its prerequisites (8 commands, 4 Python modules, 1 folder),
made the maps' environment in ``build/python`` from
``scripts/requirements-maps.txt`` (matplotlib 3.11.2, numpy 2.4.6, Pillow
13.0.0 and their dependencies from PyPI, about 15 s), then made the slice's
whole call and the derivative's, one after the other. It ended with exit 0
after 7,418 s (2 hours 4 minutes). The tools were the versions that
``tools/README.rst`` lists.

.. list-table:: Step times (``build/signoff_times.txt``, ``build/wide/signoff_times.txt``)
   :header-rows: 1

   * - Step
     - ``tl1_slice``
     - ``tl1_slice_wide``
   * - layout to GDS
     - 186 s, passed
     - 215 s, passed
   * - ``signoff run`` of ``tl1_slice`` with ``--release``
     - 1,265 s, passed
     -
   * - ``signoff run`` of ``tl1_slice_1100mhz`` with ``--release``
     - 1,313 s, passed
     -
   * - ``signoff run`` of ``tl1_slice_wide`` with ``--release``
     -
     - 2,296 s, passed
   * - power of three workloads
     - 226 s, passed
     - 217 s, passed
   * - own checks
     - 110 s, passed
     - 110 s, passed
   * - views
     - 710 s, passed
     - 757 s, passed

The layouts are those of release 2.2: ``6_final.odb`` has the SHA-256 that
starts with ``3f268b86`` for ``tl1_slice`` and ``55d23c16`` for
``tl1_slice_wide``, the fingerprints of runs 39, 41 and 42, which the views'
manifests name.

Verdicts
========

::

    SIGNOFF PASS tl1_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tl1_slice_1100mhz: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS tl1_slice_wide: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The lock check passed on each, and the record check passed 20 of 20 items on
each against ``runs/signoff.csv``. Every figure of the three reports read
here equals that of runs 41 and 42: setup slack at SS +87.0 ps (1.0 GHz),
+65.9 ps (1.1 GHz) and +77.8 ps (derivative; +116.3 ps in shift); hold slack
at FF +0.12 ps (both slice configurations) and +3.9 ps (derivative); power at
the power virus 117.09, 126.98 and 119.78 mW; static drop VSS 15.2, 16.6 and
14.8 mV (2.17, 2.38 and 2.11% against 2.4%); mutants 96.7% of all and 100% of
the control draw on each.

Power, checks and views
=======================

- Power of three workloads agrees with sign-off: 117.75 mW against 117.09 mW
  (+0.57%) for the slice, 120.57 mW against 119.78 mW (+0.66%) for the
  derivative.
- Own checks passed on both products.
- Views: 21 of the slice's layout, 20 of the derivative's. The slice's
  timing models passed the model check and the check failed, as it must, on
  the slow model against the fast corner's paths (5,811 figures differ); the
  derivative's passed with its one listed figure, ``req_valid`` hold fall,
  3.61 ps on the safe side at TT (bound 6 ps), and the wrong-corner trial
  failed with 5,748 figures. The swapped bump phase of the slice's IR report
  drops 14.9 / 7.6 mV (VDD / VSS), of the derivative's 13.7 / 9.3 mV. The
  four drop maps of each product were drawn in the new environment.

Not done
========

- The views' SHA-256 were not compared with those of runs 41 and 42, whose
  build folders were on the machine that was replaced. The drop maps are
  drawn by a matplotlib whose version those runs did not record, so their
  bytes may differ.
- The run did not stand on a machine without network access: the maps'
  environment needs PyPI, or ``MAP_PYTHON`` naming an interpreter that holds
  numpy, matplotlib and Pillow.
