====================================================
Run 35: release 2.0 from the derivative's commits
====================================================

The wide-bank derivative changes the RTL, the flow and the bench that release
2.0 is built and judged with. This run checks that release 2.0 stays as it
was signed off (runs 31 and 32), and judges both of its configurations on the
new bench.

Layout rebuilt
==============

A fresh clone, with an empty build folder of its own, ran ``make final`` at 8
threads, on commit 5ad7fa0 (the define, the product switch and the
derivative's floorplan), on commit 8fcbbf6 (with the derivative's clock-tree
changes, which release 2.0's settings leave off) and on commit c6601e5, the
commit of the derivative's release call (run 37). Each time the
synthesized netlist, ``2_floorplan.def``, ``3_place.def``, ``6_final.def``,
``6_final.v``, ``6_final.spef`` and ``6_final.sdc`` equal those of run 32's
build byte for byte, and ``6_final.odb`` has the SHA-256 that starts with
``9e4f73f5``, the layout fingerprint of release 2.0's views. Run 32's
sign-off of the layout therefore stands.

Bench
=====

The bench gained the model of ``fakeram7_256x256`` (commit baca399), which
prints one line for each instance at time zero, and a sequence in the
existing run ``inv_race`` (commit 53916c6). The design file still lists twelve
runs, the command's maximum, and no run or check was removed or loosened.

The sequence runs eight rounds. Each fills the four ways of every set after a
flush, so that the line of sub-address k takes way k, invalidates one other
line of each set from L2, and then kills the round's line, by its own
invalidation in four rounds and by a synonym's miss in the other four. The
killed line must miss on its next read, which the L2 request count shows and,
after an invalidation, the new version of its data. The two lines left alone
in each set must still hit. ``inv_race`` now prints "512 killed lines missed,
1024 lines beside them hit", and its figures changed as follows.

.. list-table:: ``inv_race``, release 2.0's bench against the new one, ``tl1_slice``
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - simulated time at the end
     - 12,652.5 ns
     - 23,682.5 ns
   * - requests accepted / responses
     - 2,472 / 2,465
     - 6,320 / 6,305
   * - L2 requests / MMU requests
     - 1,855 / 17
     - 4,671 / 29
   * - invalidations
     - 627
     - 1,395
   * - L2 cycles with every invalidation credit spent
     - 890
     - 1,842

The lines "8 of 8 invalidations outstanding" and "0 duplicate L2 requests"
are unchanged. The twelve runs take 10.7 s together in the simulator, against
10.3 s before.

The sign-off command's checks ``--only lock,design,bench,coverage,mutants``,
at 4 threads, in a checkout beside the locked limits with the content of commit 53916c6, whose
``rtl/``, ``tb/`` and release 2.0 design and configuration files equal those
of c6601e5, gave the same result under each configuration:

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
    control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)

Coverage was 720 of 720 lines and 285 of 285 branches. Under
``tl1_slice_wide`` each of the twelve bench logs holds four lines of the wide
macro's model, one for each of ``g_bank[0]`` to ``g_bank[3]``, and the base
configurations' logs hold none.

Mutant 20
=========

Mutant 20 survives under all three configurations. It holds
``link_set_valid`` at 1 in the link load of set 58, way 2
(``rtl/tl1_tag_probe.sv``). Run 31 took it to make an invalidation's compare
in set 58 rewrite way 2's link, and the new sequence was written to catch
that. The effect does not occur. ``link_set_way`` is the reverse map's
compare way, which an invalidation's lookup loads with 0, and a miss's compare
cycle is its write cycle, in which ``link_set_valid`` is already 1. In every
cycle where set 58 is under compare and ``link_set_way`` is 2,
``link_set_valid`` is 1, so the mutated load equals the design's in every
cycle after reset. A proof of that property on the reverse map stands in
``make formal-rmap-link``. The command's own proof on the whole design gave
no answer, so it lists the mutant as a survivor, and its figure stays at 29 of
30.

The sequence does catch the same stuck bit in way 0, where an invalidation's
compare way does select it. On copies of the tag probe, not committed:

.. list-table::
   :header-rows: 1

   * - Copy of the tag probe
     - New ``inv_race``
     - Release 2.0's bench
   * - mutant 20 (set 58, way 2)
     - passes, not caught
     - not caught (run 31)
   * - the same stuck bit in set 58, way 0
     - fails, stale data in set 58, way 0
     - all 12 runs pass
   * - way 2's link rewritten at every invalidation compare in set 58 (run 31's reading)
     - fails
     - ``inv_race`` fails
