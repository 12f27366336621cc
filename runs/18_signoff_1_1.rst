==========================================
Run 18: sign-off of the release 1.1 layout
==========================================

The flow of commit 7095bff, whose layout inputs the later commits of the
release leave as they are, was run from synthesis to GDS at 8 threads in an
empty build folder (``make final THREADS=8``). Its ``6_final.def`` equals
that of run 17's trial 8, which ran at 6 threads, byte for byte. In the
project folder the whole sign-off command then ran on it with
``signoff run -j 8 signoff/tl1_slice.toml --record``, followed by ``make
power-workloads`` and ``make checks``. The views were not built in this run.

Verdict
=======

::

   SIGNOFF PASS tl1_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check had nothing to compare with under ``--record``, which
rewrote ``runs/signoff.csv`` with this run's figures. Every timing check
passed in both modes at SS, TT and FF, and so did the clock, electrical,
crossing, equivalence, RTL, bench, coverage, gate-level, mutant, placement,
routing, grid, power, IR, DRC and LVS checks and the goals. The project's own
checks passed, with the three clock-tree rows of ``signoff/pending`` listed.

Figures
=======

.. list-table:: Release 1.0.1 (run 15) against release 1.1 (run 18)
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0.1
     - 1.1
   * - setup slack at SS, ``func`` / ``shift``
     - +72.4 / +200.9 ps
     - +56.9 / +89.2 ps
   * - hold slack at FF
     - +10.3 ps
     - +6.9 ps
   * - power at the power virus (sign-off)
     - 124.3 mW
     - 116.6 mW
   * - static drop, VDD / VSS
     - 8.32 / 15.0 mV
     - 6.77 / 14.6 mV (0.97% / 2.09%)
   * - clock latency, skew, slew (sign-off)
     - 232 ps, 32 ps, 32.5 ps
     - 252 ps, 40 ps, 36.1 ps
   * - port registers from the mean (sign-off)
     - 21.0 ps
     - 25.6 ps
   * - synthesized cells
     - 56,360
     - 51,831
   * - placed instances (size check)
     - 70,986
     - 60,873
   * - standard-cell area (sign-off)
     - 10,622 um2
     - 10,000 um2
   * - utilization at placement, routed
     - 52.5%, 54.2%
     - 51.8%, 52.9%
   * - wire length
     - 744,540 um
     - 867,119 um
   * - mutants, all / control
     - 100% / 100%
     - 90% / 70%
   * - bench figures
     - 128 GB/s, 4 cycles, 0.994, 0.981, 0.309
     - unchanged

Setup at SS in ``func`` is held by the head set's state select,
``u_req_in.entry_line[1]`` to ``u_tag_probe.p1_state[15]`` at +56.9 ps, and
then by the link update, ``u_rmap.compare_set[5]`` to
``u_tag_probe.g_set_state[44].link_bits[10]`` at +61.4 ps. The tag path that
held release 1.0.1 gained from the tag macro's early clock. The wire length
grew by 16%, from 744,540 to 867,119 um. The run did not trace where, and
detailed routing ended with no violation. Hold at FF is +6.9 ps, against the
ECO's margin of 3 ps.

Own checks
==========

.. list-table:: Recovery targets (``make check-recovery``)
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Release 1.1
   * - hold buffers
     - at most 1,500
     - 1,302
   * - placement repair buffers
     - at most 3,000
     - 2,235, and 2,066 of setup repair after the trees
   * - flops behind a clock gate
     - at least 80%
     - 90.5% (12,562 of 13,875)
   * - idle standard-cell power
     - at most 7.11 mW, half of 14.23
     - 4.73 mW
   * - sustained-hit power
     - below 67.87 mW
     - 59.99 mW
   * - setup slack at SS in ``func``
     - at least +50 ps
     - +56.9 ps

The power at three workloads put the power virus at 65.26 mW with the
macros' Liberty power alone. The clock-tree check gives ``core_clk`` 267 ps
at the latest register and 54 ps of skew, and ``l2_clk`` 263 ps, against the
plan's 250 ps and 50 ps targets (caps 350 and 80 ps met). The tag macro, the
miss FIFO and the reverse maps are clocked 27 to 45 ps before the mean, on
purpose. The scan check shifted all 20 chains and saw all 382 gates open.
The recovery check, run on the release 1.0.1 layout, missed five of its six
targets, as it must.

Surviving mutants
=================

The mutant check passed its bars, 85% of all mutants and 70% of the control
mutants, with 90% (27 of 30) and 70% (14 of 20). Release 1.0.1 killed all of
them, and the bench is locked, so the survivors stand as weaknesses of the
bench. All nine sit in the new gate enables or the gated state, in single
sets or line groups where the bench's traffic does not show the fault at the
ports:

- all: a bit of ``g_set_state[12].lru_bits`` stuck at 0 in the reset arm;
  a bit of ``g_poison_group[2].group_bits`` stuck at 0; ``flush_all`` stuck
  at 0 in ``g_set_state[26].valid_enable``.
- control: the whole ``valid_enable`` of set 3 stuck at 0; the walk term of
  set 11's ``link_enable`` inverted; ``p2_valid && p2_alloc`` stuck at 1 in
  set 41's ``lru_load``; ``p2_set == s`` inverted and stuck at 0 in the
  ``link_enable`` of sets 42 and 10; ``p2_alloc`` stuck at 1 in set 57's
  ``lru_load``.

Not run
=======

The hand-off views, the swapped bump phase's IR check and the CI were left to
run 19, ``make signoff`` with the release bars from a fresh clone. The deck
read 99 of the die's 494 windows.
