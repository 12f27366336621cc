========================
Run 11: release sign-off
========================

With the record of run 10 committed, the whole sign-off run was made once more
with the release bars, ``signoff run signoff/tl1_slice.toml --release``, in the
project's own folder, where the locked limits lie beside it and the lock check
can compare them. The source state was commit 7baf15e, whose design, bench,
constraints and sign-off files are those of run 10 except for the test that
catches mutant 107 (run 07); the layout is run 10's, byte for byte. Later
commits change only documents and the view rules.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2714 s
   PASS  drc          3 of 3 items passed, 2718 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tl1_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure lies within 2% of the record. The mutant check now catches 100%
of both draws (30 of 30 and 20 of 20). The other figures equal run 10's:
setup slack +72.4 ps, hold slack +10.3 ps, 124.3 mW, 2.15% of static drop.

``make checks`` in the fresh clone of run 10, once the two clock-target rows
were listed, passed: clock tree within its caps (the two target misses
listed), SLVT share 3.7%, 70,986 placed instances against the corrected plan,
utilization 52.5% at placement, 20 of 20 scan chains shifted, no unknown
control output after reset.
