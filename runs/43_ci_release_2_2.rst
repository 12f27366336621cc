==================================================
Run 43: CI on release 2.2's commits, fresh clone
==================================================

A fresh clone of commit f9b2a08 (release 2.2's code, with run 41's record
and the integration guide's new figures), with an empty build folder and an
empty ``HOME``, ran ``.ci/run`` on the 15-core build machine, after runs 41
and 42 had ended. The clone did not stand beside the locked limits, so the
lock check was not applicable in its bench steps.

::

    ci: verdicts after 668 s
    ci:   model-tests      passed        0 s
    ci:   formal           passed       13 s
    ci:   signoff-bench    passed      323 s
    ci:   place-gates      passed       41 s
    ci:   equivalence      passed       19 s
    ci:   signoff-early    passed      259 s
    ci:   floorplan-check  passed        6 s
    ci:   grade-bench      passed      116 s
    ci:   wide-signoff-bench passed      345 s
    ci:   wide-place-gates passed       41 s
    ci:   wide-equivalence passed       22 s
    ci:   wide-signoff-early passed      291 s
    ci:   wide-floorplan-check passed        7 s
    13 passed, 0 failed

``.ci/run`` ended with exit 0 after 671 s (11 minutes 11 seconds), within
the 20-minute aim. Both bench steps gave 96.7% of all mutants and 100% of
the control draw, with mutant 20 the survivor (run 35), and the derivative's
bench 128 GB/s at 4 cycles. The CI steps do not build the views, so the model
check's new entry was not exercised here; run 40 gives its four trials.
