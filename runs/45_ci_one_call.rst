=================================================================
Run 45: CI with the step that starts ``make signoff``, fresh clone
=================================================================

A fresh clone of commit 89cf6cc (run 44's code, with CI's new
``signoff-start`` step), with an empty build folder and an empty ``HOME``,
ran ``.ci/run`` on the 15-core build machine after run 44 had ended. The
clone did not stand beside the locked limits, so the lock check was not
applicable in its bench steps.

::

    ci: verdicts after 583 s
    ci:   model-tests      passed        1 s
    ci:   formal           passed       11 s
    ci:   signoff-bench    passed      294 s
    ci:   place-gates      passed       40 s
    ci:   equivalence      passed       21 s
    ci:   signoff-early    passed      238 s
    ci:   floorplan-check  passed        9 s
    ci:   signoff-start    passed       18 s
    ci:   grade-bench      passed       94 s
    ci:   wide-signoff-bench passed      289 s
    ci:   wide-place-gates passed       40 s
    ci:   wide-equivalence passed       19 s
    ci:   wide-signoff-early passed      256 s
    ci:   wide-floorplan-check passed        8 s
    14 passed, 0 failed

``.ci/run`` ended with exit 0 after 586 s (9 minutes 46 seconds), within the
20-minute aim. The ``signoff-start`` step passed the sign-off prerequisites,
made the maps' environment from the pinned list in the empty build folder
and drew the placed design's density in it (57,848 cells, 35.1% of the free
core).

In the same clone, the step run alone with ``MAP_REQUIREMENTS`` naming a list
that pins matplotlib 0.0.1, which PyPI does not hold, failed in 5 s with
pip's message and the line that names ``MAP_PYTHON``, as it must.
