==============================================
Run 28: whole sign-off runs with the new bench
==============================================

The bench of run 24 checks every response around a reset more strictly, and
the command's gate-level check runs it on the synthesized and the routed
netlists from random starts. Whole runs of the release configurations, without
the release bars, show that releases 1.1 and 1.2 still pass with it. Both ran
in the project folder with eight threads, on the build of run 23 (the same
layouts), each with its own output folder.

``signoff run signoff/tl1_slice_eco.toml`` on commit c04e111 (the bench of
commit 5eb1826):

::

    PASS  gatesim      24 of 24 items passed, 2092 s
    PASS  faults       1 of 1 items passed, 422 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tl1_slice_eco: 31 passed; not applicable: antenna, rebuilt, levels

Every recorded figure held (the record check, 20 of 20). The figures equal
those of run 22: setup +56.9 ps at SS, hold +6.9 ps at FF, 116.63 mW, a drop
of 2.09% (14.6 mV), 0 cells moved and 5 nets rerouted, mutants 100% and 100%.
The simulation of the 12 runs took 11.2 s, against 9.7 s before.

``signoff run signoff/tl1_slice.toml`` on commit 6eb243f, after the first:

::

    PASS  gatesim      24 of 24 items passed, 2087 s
    PASS  mutants      2 of 2 items passed, 2619 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS tl1_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures equal those of run 18: setup +56.9 ps at SS, hold +6.9 ps at FF,
116.61 mW, a drop of 2.09%, 867,119 um of wire, mutants 100% and 100%. The
simulation of the 12 runs took 10.3 s. Neither run used the release bars, and
``make signoff`` was not run as a whole; the views and the project's own
checks were not rebuilt, because no layout changed.

CI
==

``.ci/run`` on a fresh clone of commit 6eb243f, with an empty build folder and
an empty ``HOME``, passed all eight steps in 861 s (14 minutes 25 seconds
with the installation of pytest). The seventh step now runs the release 1.2
and grade bench checks one after the other, and takes 422 s after the early
sign-off, so it sets the total.

::

    ci:   model-tests      passed        1 s
    ci:   formal           passed       21 s
    ci:   signoff-bench    passed      422 s
    ci:   place-gates      passed       83 s
    ci:   equivalence      passed       33 s
    ci:   signoff-early    passed      356 s
    ci:   floorplan-check  passed       14 s
    ci:   eco-bench        passed      422 s
    8 passed, 0 failed
