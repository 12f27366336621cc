========================================
Run 20: the bench on release 1.1's RTL
========================================

Release 1.1's bench let nine mutants of the new clock-gate enables and gated
state survive (run 18), and it had no case of overlapping resets, no link
reset in random traffic and four lines of the translation cache that no run
reached. The bench of commit 04ffed8 answers these on release 1.1's RTL, which
stays as it is. The sign-off command's bench, coverage and mutant checks then
ran on that commit at 6 threads, with
``signoff run signoff/tl1_slice.toml --only design,bench,coverage,mutants``
into a folder of their own::

   PASS  design       14 of 14 items passed, 42 s
   PASS  bench        16 of 16 items passed, 201 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 572 s

Every run passes, in 10.5 s of simulation together against the 40 s allowed.
No new test fails on release 1.1, so no fault of 1.1 was found.

Survivors before and after
==========================

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Mutant of run 18
     - Run that kills it
     - Case
   * - bit 1 of set 12's LRU state stuck at 0 in reset
     - ``flush``
     - each of the four victim choices in every set, predicted by the plan's
       pseudo-LRU rule and checked as L2 requests per line
   * - ``p2_valid && p2_alloc`` stuck at 1 in set 41's LRU load
     - ``flush``
     - no-allocate reads in every set leave the LRU state as it was
   * - ``p2_alloc`` stuck at 1 in set 57's LRU load
     - ``flush``
     - the same, and random reads of eight lines a set
   * - ``flush_all`` stuck at 0 in set 26's valid enable
     - ``flush``
     - ``FLUSH_ALL``, then every way of every set read again must miss
   * - set 3's whole valid enable stuck at 0
     - ``l2_reset``, ``flush``, ``core_reset``
     - every line resident, then a reset or flush, then every line read again
   * - the walk term of set 11's link enable inverted
     - ``flush``
     - a per-ASID flush between two lines of one reverse-map index
   * - ``p2_set == s`` inverted in set 42's link enable
     - ``inv_race``
     - in every set, the replaced way's old line invalidated while the new
       line waits for its translation, and the new line must stay resident
   * - ``p2_set == s`` stuck at 0 in set 10's link enable
     - ``inv_race``
     - the same case
   * - bit 5 of poison group 2 stuck at 0
     - ``faults``
     - a faulting line in every way of every set, with one-sector hits behind
       it that must return ``rsp_error``

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 18
     - Run 20
   * - mutants, all
     - 90% (27 of 30)
     - 100% (30 of 30)
   * - mutants, control
     - 70% (14 of 20)
     - 100% (20 of 20)
   * - lines, branches
     - 99.43%, 99.25%
     - 99.43%, 99.25%
   * - simulation of the twelve runs
     - 7.5 s
     - 10.5 s
   * - bench figures
     - 128 GB/s, 4 cycles, 0.994, 0.981, 0.309
     - unchanged

New cases
=========

The ``core_reset`` run now resets the core with every way of every set
resident and reads every line again, and overlaps a core reset with an L2
reset in both orders of release, with a read presented on the first core edge
after each pin rises. The ``l2_reset`` run resets the L2 link with every line
resident. The random runs reset the L2 link about every 60 background steps
and the core about every 160, so that seed 1 meets 8 L2 resets and 3 core
resets. The plan's Verification section maps each case to its run.

Not reached
===========

The four lines of ``rtl/tl1_tlb.sv`` that coverage misses, 148, 149, 157 and
158, cannot be reached by any input. Lines 148 and 149 need the translation
sequencer to wait for a response while the MMU link is down, and the link
falls only in a core reset, which returns the sequencer to idle on the same
edge. Lines 157 and 158 are the default arm of a state register that never
holds its fourth code. This rests on reading the RTL; no proof was run.

Weaknesses
==========

The resets inside the random runs make the scoreboard accept error
responses around each drop: 446 of seed 1's 3,289 responses are errors, so
data near a drop is checked less closely. The nine mutants were also checked
one by one on local copies before this run; gate-level simulation was not run
here.
