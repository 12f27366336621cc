=======================================================
Run 14: CI with the sign-off command's mutant check
=======================================================

CI's bench step now runs the groups that the requirements give for CI,
``signoff run --only lock,design,bench,coverage,mutants`` with its own output
folder, and the project's own mutant check, which stood in while the
command's check could not be compiled, is gone. ``make ci`` and ``make
signoff`` first check their commands and Python packages
(``tools/prereqs.py``).

The prerequisite check was seen to fail on an interpreter without
matplotlib, which is how a clean machine's ``make signoff`` had stopped 40
minutes in, at the drop maps. With the check, it stops within a second
(here with the system's Python 3.13, which has neither package):

.. code-block:: text

   $ make signoff PYTHON_EXE=python3.13
   prereqs: signoff needs 8 commands, 4 Python modules and 1 folders
   prereqs: python3.13 has no matplotlib: python3.13 -m pip install --break-system-packages matplotlib
   prereqs: signoff cannot run, 1 missing

   $ make ci PYTHON=python3.13
   prereqs: ci needs 7 commands, 2 Python modules and 1 folders
   prereqs: python3.13 has no pytest: python3.13 -m pip install --break-system-packages pytest
   prereqs: ci cannot run, 1 missing

A fresh clone of commit 9f99eaa ran ``.ci/run`` with an empty ``HOME`` and
an empty build folder, with nothing else running on the 15 cores:

.. code-block:: text

   ci:   model-tests      passed        1 s
   ci:   signoff-bench    passed      316 s
   ci:   place-gates      passed       64 s
   ci:   equivalence      passed       30 s
   ci:   signoff-early    passed      420 s
   ci:   floorplan-check  passed       13 s
   6 passed, 0 failed
   real	8m8.776s

   [signoff-bench] PASS  design       14 of 14 items passed, 15 s
   [signoff-bench] PASS  bench        16 of 16 items passed, 119 s
   [signoff-bench] PASS  coverage     3 of 3 items passed, 130 s
   [signoff-bench] PASS  mutants      2 of 2 items passed, 313 s
           all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The lock check is not applicable there, because the clone has no locked copy
beside it. The whole CI run took 8 minutes 9 seconds, against 10 minutes 13
seconds with the project's own mutant check (commit d0494d9). The
command's mutant check takes about 3 minutes of the bench step's 5, beside
the flow and the early sign-off, so no cut was needed. The early sign-off on
the placed design remains the longest step.
