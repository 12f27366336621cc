====================================================
Run 38: CI with the derivative's steps, fresh clone
====================================================

A fresh clone of commit 01ebb1c, with an empty build folder and an empty
``HOME``, ran ``.ci/run`` on the 15-core build machine. CI now has 13 steps:
release 2.0's eight, of which the formal step runs the reverse map link proof
beside the translation sequencer's, and five for the derivative, which judge
it as release 2.0 is judged (review finding 47).

::

    ci: verdicts after 950 s
    ci:   model-tests      passed        1 s
    ci:   formal           passed       25 s
    ci:   signoff-bench    passed      512 s
    ci:   place-gates      passed       87 s
    ci:   equivalence      passed       31 s
    ci:   signoff-early    passed      390 s
    ci:   floorplan-check  passed       13 s
    ci:   grade-bench      passed      155 s
    ci:   wide-signoff-bench passed      438 s
    ci:   wide-place-gates passed       96 s
    ci:   wide-equivalence passed       36 s
    ci:   wide-signoff-early passed      414 s
    ci:   wide-floorplan-check passed       12 s
    13 passed, 0 failed

``.ci/run`` ended with exit 0 after 954 s (15 minutes 54 seconds), within the
20-minute aim, against 615 s for run 31's eight steps. The derivative's bench
step (lock, design, bench, coverage and mutants under ``tl1_slice_wide``)
waits for release 2.0's, and its flow for release 2.0's flow, so that no more
than the machine's cores are asked for at once; the two bench steps, one
after the other, set the length of the call.

The derivative's steps gave:

- its bench step, SIGNOFF PARTIAL with design, bench, coverage and mutants
  passed (the lock not applicable in a clone with no locked limits beside it)
- its equivalence check of the placed netlist, EQUIVALENT, with the eight
  macros compared at their pins
- its early sign-off run on the placed DEF, SIGNOFF PARTIAL with its four
  checks passed
- its floorplan check, every item passed, among them "1544 pins equal to
  release 2.0's in name, layer, shape and place"
- the formal step's new proof, 4 of 4 results as expected
