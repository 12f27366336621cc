==============================================================
Run 33: release 2.0's call beside the locked limits, unfinished
==============================================================

A fresh clone of commit c494a6d, placed beside the locked limits so that the
lock check applies, with its build folder an empty folder of its own, ran::

    make signoff SLICE_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release

at the default of 8 threads. Run 32 had made the same call from a clone where
no locked limits stood, so its lock check was not applicable.

The layout step built ``6_final.gds`` in 423 s, with ``3_place.def`` and
``6_final.def`` equal to run 31's and run 32's byte for byte. The whole
sign-off run of ``tl1_slice`` then started, and the session ended 1,265 s
into it, which stopped the run. The last lines of its log are::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 98 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  grid         7 of 7 items passed, 129 s
    PASS  crossings    6 of 6 items passed, 260 s
    PASS  equiv        6 of 6 items passed, 335 s
    PASS  lvs          7 of 7 items passed, 542 s
    PASS  rtl          6 of 6 items passed, 821 s
    PASS  electrical   13 of 13 items passed, 903 s
    PASS  parasitics   3 of 3 items passed, 906 s
    PASS  slack        36 of 36 items passed, 911 s
    PASS  corners      11 of 11 items passed, 911 s
    PASS  coverage     3 of 3 items passed, 1265 s

The lock check passed, 3 of 3 items, and the 14 other checks that finished
passed. The run gave no verdict: the remaining checks of ``tl1_slice``, the
whole run of ``tl1_slice_1100mhz``, the power workloads, the own checks and
the views did not run. Release 2.0's sign-off stands on runs 31 and 32, and
this run is listed as not finished.
