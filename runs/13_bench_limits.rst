=====================================================
Run 13: bench at the interface's limits, finding 17
=====================================================

The bench's partner models held three limits below the Dolly-TL1 interface.
The L2 model granted 4 invalidation credits where ``INV_DEPTH`` is 8, so the
upper half of the slice's invalidation FIFO and its credit count at the top
were never exercised. Both models stopped sending 11 cycles after a link
fell, where the drop latency allows 12. The L2 model returned a request
credit when it started the fill, where the interface returns it when L2
takes the request, which held the misses sent to L2 to about nine. Review
finding 17 was covered by the pipeline model only.

Changes to the bench
====================

* The package takes ``INV_DEPTH`` (8) and the drop latency (12) from the
  interface, and the L2 model returns a request credit as it takes the
  request. A late mode of both models holds pending traffic to the last edge
  of the drop latency.
* Each run prints what it reached of every limit, measured at the ports. The
  plan's Verification section, subsection Limits reached, has the table.
* ``inv_race`` holds ``rsp_ready`` low while misses run their reverse-map
  sequences, invalidates 24 lines whose fills wait in the slice or in L2,
  and floods invalidations of absent lines. It fails unless all 8
  invalidation credits stay spent for 200 ``l2_clk`` cycles in a row. They
  stayed spent for 473.
* ``backpressure`` queues 128 misses behind a held translation. ``core_reset``
  and ``l2_reset`` send partner traffic on the 12th edge after the drop, and
  ``l2_reset`` sends an invalidation on the first edge after the link returns.
* ``l2_reset`` gains the directed case of finding 17, from the counterexample
  of the pipeline model's variant that skips the sequence. Miss A waits for
  a 150-cycle translation across a 2-cycle L2 reset. New line B takes A's way
  after the drop, and A's late sequence links the way to A's entry. B's
  translation faults, and the bench holds the fault until A has retired.
  Sector miss C on B's line is then sent at each of 12 offsets from the
  release. At offset 3, B's error retire clears the valid bits while C is in
  the probe stage. The bench then invalidates C's line, reads it again and
  requires a new L2 request and the new data.

Results
=======

The sign-off command's design, bench, coverage and mutants checks ran on
this bench with the RTL of release 1.0 (``-j 4``, its own output folder):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed, 197 s
   PASS  coverage     3 of 3 items passed (lines 99.4%, branches 99.3%)
   PASS  mutants      2 of 2 items passed: 30 of 30 and 20 of 20 caught

The twelve runs took 2.3 s of simulation together, against the 40 s of the
design description, after an 8 s compile.

``tests/faults/finding17_skip.patch`` plants the skip that finding 17
removed: a sector miss whose way looks linked goes straight to the miss FIFO
without its reverse-map sequence. Its ``[[fault]]`` entry in the sign-off
configuration expects the ``l2_reset`` run to fail. With ``--only faults``:

.. code-block:: text

   PASS  faults       1 of 1 items passed: caught by bench:run/test=l2_reset

On the patched RTL the run stops at the re-read of C's line:

.. code-block:: text

   BENCH FAIL t=6064.500 ns: READ ... id 1015 ... sector 1 is version 3 of line 000e6207d, older than invalidated version 4

No new case failed on the RTL, so the released RTL is unchanged.

The sign-off command's bench, gatesim, power, IR, faults and record checks
then ran on the layout of release 1.0 with this bench (``-j 8``). All passed
but the record: the ``fill_rate`` run now sends 0.309 L2 requests a
nanosecond, against 0.3 recorded, because the L2 model returns request
credits sooner. The other figures stayed: 128 GB/s, 4 cycles, bank duty
0.994, 0.981 fill beats per ``l2_clk`` cycle, 124.3 mW, and 8.32 mV and
15.0 mV of drop. ``--only bench --record`` renewed the bench figures in
``runs/signoff.csv``.

What stays open
===============

* The finding-17 case relies on a sweep of offsets. Nothing at the ports
  shows which offset met the retire. Only the fault run shows that one does.
* No run overlaps a core reset with an L2 reset, although the interface
  specifies that case.
* The random runs reset no link and keep at most one invalidation
  outstanding.
* Coverage misses four lines of the translation cache (waiting with the link
  down, and the default state).
* The L2 model sends on the edge at which it first sees ``l2_link_up`` high,
  one edge earlier than the interface requires of L2. This is the harsher
  case for the slice.
