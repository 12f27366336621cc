===================================================================
Run 24: the bench at any core clock, and exact checks around resets
===================================================================

The bench is to be locked again before the 1.1 GHz grade's work. Two changes
make it fit for that. It now derives every constant that assumed the 1.0 and
1.2 GHz pair from the two clock periods, and its scoreboard accepts an error
or a missing response only where the interface allows one for a request
caught by a reset. The RTL, flow and layouts are unchanged.

The case before the fix
=======================

The command's bench check on release 1.2's sources with the grade's design
file (core clock 0.909 ns), on commit 20ef1dc, passed 11 of 12 runs and
failed the power virus::

    run/test=power_virus: bank duty 0.921 is below 0.95
    window 2824 core cycles, 2601 responses, 3081 fill beats (1.000 beats per L2 cycle)

The virus fixed its miss share at 0.296, one miss in 3.38 requests, which
suits a 1.0 GHz core against the 1.2 GHz L2. At 1.1 GHz the L2 returns at most
1.2 / 1.1 / 4 = 0.273 lines a core cycle, so the L2 was saturated, the
request port stalled and the banks idled (review finding 38). The grade's
power and IR could not be measured.

Clock periods
=============

The virus now misses at 0.987 of the L2's line rate a core cycle, rounded
down to a whole thousandth, and at most one request in three, because a
group needs the two reads behind its miss. At the specification's clocks this
gives exactly 0.296, and at 0.909 ns 0.269. Each run of the virus prints a
digest of the requests it sent after the warm-up. At 1.0 ns the digest
(``0xc1495ebe5221e25d``, 3,601 requests in 1,066 groups) and every printed
line of all 12 runs equal those of the previous bench with only the digest
added, for both releases, so the power and IR results of releases 1.1 and 1.2
stand. The other constants that rested on the pair:

.. list-table::
   :header-rows: 1

   * - Constant
     - Was
     - Now
   * - watchdogs (11 runs and the default)
     - fixed times in ns
     - cycles of the slower clock, the same times at 1.0 ns
   * - hit bandwidth bar
     - 128 bytes/ns
     - one line a core cycle, 140.8 at 0.909 ns
   * - ``inv_race`` flood
     - 400 core cycles
     - 480 L2 cycles in core cycles, 400 at 1.0 ns
   * - duplicate-request margin
     - 20 ns
     - 20 core cycles or 24 L2 cycles, whichever is longer
   * - L2 clock phase steps
     - 8333
     - from the L2 period, 8333

Counts and ratios (the virus's 3,600 requests, the 0.95 bars, the 2,000-cycle
window, the latency limit) and waits that are counted in the cycles of the
domain they wait on were judged independent of the periods and kept.

The virus's bench binary was also run alone at other core periods:

.. list-table::
   :header-rows: 1

   * - Core period (ns)
     - Miss share
     - Bank duty
     - Fill beats per L2 cycle
     - Result
   * - 0.6
     - 0.177
     - 0.994
     - 0.979
     - pass
   * - 0.8
     - 0.236
     - 0.995
     - 0.979
     - pass
   * - 0.909
     - 0.269
     - 0.997
     - 0.983
     - pass
   * - 1.0
     - 0.296
     - 0.995
     - 0.982
     - pass
   * - 1.15
     - 0.333
     - 0.994
     - 0.959
     - pass
   * - 1.25
     - 0.333
     - 0.991
     - 0.880
     - fail, fill rate

Beyond about 1.16 ns the L2 can deliver more than a line in three core
cycles, which a group cannot ask for, so the fill check fails there. That
lies outside any clock the slice is built for. The old bench failed the virus
at 0.8 ns (bank duty 0.811).

Resets
======

The scoreboard used to accept an error for any read whose lifetime met an L2
loss window, or that hit a sector tainted by an earlier error. It now matches
each L2 request at the pins to the reads that may have sent it, and accepts
an outcome only by the rules in the plan's section Verification (Errors and
missing responses after a reset): no response for a read caught by a core
reset, an error or exactly its own fill for a read whose request reached the
pins before a drop, an error for at most the request FIFO's depth of reads
whose requests were still queued, and an error for an allocating hit on a lost
miss's sector within three core cycles of the fall. Every other response is
data, or an error only for the read's own translation fault. An L2 request
that no read could have sent now fails.

.. list-table:: Responses that a reset allowance could excuse, before and
                after, release 1.1
   :header-rows: 1

   * - Run
     - Responses
     - Could err, before / after
     - Errors taken, before / after
     - Checked exactly, before / after
   * - random, seed 1
     - 3,289
     - 657 / 105
     - 75 / 76
     - 2,488 / 2,794
   * - random, seed 2
     - 3,281
     - 778 / 399
     - 376 / 376
     - 2,301 / 2,634
   * - ``core_reset``
     - 1,824
     - 40 / 0
     - 0 / 0
     - 1,784 / 1,824
   * - ``l2_reset``
     - 987
     - 161 / 108
     - 99 / 103
     - 807 / 867

The "before" figures come from the previous bench with a counting print added
in a scratch copy. Of seed 1's 446 error responses, 76 are allowed by a reset
and 370 are translation faults. Core resets drop 122 reads unanswered on seed
1, 156 on seed 2 and 144 in ``core_reset``. Each run prints its own figures in
lines that begin with ``resets:``.

The stricter checks were seen to fail. A scratch copy of the RTL whose first
fill after an L2 link drop answers with an error passed the old bench's
``faults`` run and fails the new one ("rsp_error with no fault, lost L2
request or poisoned sector to explain it"). Scratch edits of the bench gave a
wrong fill version ("not its own fill"), a fill not recorded as delivered and
a corrupted request mask, and each was caught. The bound of errors a drop for
requests lost before the pins, and the expiry of poison on its own, were not
seen to fail.

No run fails on release 1.1 or 1.2, so no fault of either release was found
and no configuration gains a pending row.

Sign-off runs
=============

``signoff run --only design,bench,coverage,mutants`` on commit 5eb1826, each
configuration with its own output folder, all side by side with four threads
each:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tl1_slice``
     - ``tl1_slice_eco``
     - ``tl1_slice_1100mhz``
   * - verdict
     - 4 passed
     - 4 passed
     - 4 passed
   * - core period
     - 1.0 ns
     - 1.0 ns
     - 0.909 ns
   * - hit bandwidth, latency
     - 128 GB/s, 4 cycles
     - 128 GB/s, 4 cycles
     - 140.81 GB/s, 4 cycles
   * - bank duty, fill beats per L2 cycle
     - 0.994, 0.981
     - 0.995, 0.982
     - 0.997, 0.983
   * - simulation of the 12 runs
     - 11.6 s
     - 11.6 s
     - 11.2 s
   * - lines, branches covered
     - 99.4%, 99.3%
     - 99.4%, 99.3%
     - 99.4%, 99.3%
   * - mutants, all / control
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - survivors
     - 0
     - 0
     - 0

Each draw had one mutant set aside by the command's rule and one replaced by
proof. At 0.909 ns the virus misses at 0.269 in 969 groups, and its window
holds 2,610 core cycles with 2,602 responses and 2,801 fill beats.

Weaknesses
==========

Three cases stay looser than exact. Where two outstanding reads share a line
and mask, the pins do not show which sent a request, so either may take the
error of a lost one; this is about 15% of the L2 requests in the random runs,
and nearly all of the power virus's. For requests lost before they reach the
pins only the count of errors a drop is bounded, not which reads take them.
Hits and misses that share a request are checked against a range of versions
rather than one. A translation fault looked up for a read that then hit can
still excuse one later error on the same page.
