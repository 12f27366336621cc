=========================================================
Run 31: release 2.0 signed off at 1.0 GHz and at 1.1 GHz
=========================================================

The release 2.0 layout (run 30, built by ``make final`` at 8 threads on
commit bc353d9; its ``6_final.def`` equals the trial's byte for byte) was
judged by one whole sign-off run with ``--record`` under each configuration,
one after the other, in the same build folder: ``tl1_slice`` on commit
e737ae8 (1.0 GHz, the specification's limits) and ``tl1_slice_1100mhz`` on
commit f8220eb with the ``tl1_slice`` rows just recorded (committed as
5d8ef4f), the 1.1 GHz grade's locked limits. Their figures are in
``signoff.csv``. The swapped bump phase was judged by ``--only power,ir`` runs
with ``-D feed=signoff/power_sources_swapped.toml`` under each configuration,
each in its own output folder. The project's own checks, the power of three
workloads, the wire by net class and the port-register report were run on the
same layout. CI passed on a fresh clone of commit f8220eb with an empty build
folder and an empty ``HOME``: 8 of 8 steps in 615 s.

Verdicts
========

::

    SIGNOFF PASS tl1_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_hit_gbps=128 bench_hit_latency_cycles=4 bench_bank_duty=0.995
    bench_fill_beats_per_l2_cycle=0.982 bench_l2_requests_per_ns=0.309 synth_cells=51447
    wire_length_um=8.4732e+05 power_mw=117.29 period_ns=1 setup_slack_ns=0.12815
    hold_slack_ns=0.006259 timed_endpoints=61652

::

    SIGNOFF PASS tl1_slice_1100mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_hit_gbps=140.81 bench_hit_latency_cycles=4 bench_bank_duty=0.997
    bench_fill_beats_per_l2_cycle=0.983 bench_l2_requests_per_ns=0.304 synth_cells=51447
    wire_length_um=8.4732e+05 power_mw=127.05 period_ns=0.909 setup_slack_ns=0.084395
    hold_slack_ns=0.006259 timed_endpoints=61652

The whole runs took 60 and 58 minutes at ``-j 8``; the longest step of
each was the audit of the functional mode's timing exceptions at SS, on one
thread.

.. list-table:: Sign-off figures of the one layout
   :header-rows: 1

   * - Figure
     - ``tl1_slice`` (1.0 GHz)
     - ``tl1_slice_1100mhz`` (1.1 GHz)
   * - setup at SS, ``func``
     - +128.2 ps, an L2 fill beat to a bank's write data (a crossing under a
       maximum delay, the same in ``shift``)
     - +84.4 ps, ``rsp_ready`` to the response skid buffer's clock gate enable (a port path)
   * - setup at SS, ``shift``
     - +128.2 ps (the same path)
     - +128.2 ps (the fill-beat path)
   * - hold at FF, ``func`` and ``shift``
     - +6.3 ps, ``u_l2_core.core_link_up`` to a translation-cache credit
       flop's scan input
     - +6.3 ps (the same path)
   * - output setup / hold, ``rsp_data``
     - +182.5 / +47.6 ps
     - +91.5 / +47.6 ps
   * - clock latency, skew, port skew, slew (sign-off's clock check)
     - 238.9 ps, 36.9 ps, 21.1 ps, 36.1 ps at TT
     - the same (238.9 ps, 36.9 ps, 21.1 ps, 36.1 ps)
   * - power at the power virus
     - 117.29 mW
     - 127.05 mW
   * - static drop VDD / VSS, table's phase
     - 9.1 / 14.7 mV (1.30% / 2.10%; 1.62% / 2.63% at 1.25 times)
     - 9.2 / 16.1 mV (1.32% / 2.31%; 1.65% / 2.88% at 1.25 times)
   * - static drop VDD / VSS, swapped phase
     - 13.7 / 9.4 mV (1.95% / 1.34%; 2.44% / 1.67%)
     - 15.0 / 10.3 mV (2.14% / 1.47%; 2.68% / 1.84%)
   * - mutants, all / control
     - 96.7% (29 of 30, 1 set aside) / 100% (20 of 20)
     - 96.7% / 100%, the same draw and survivor
   * - coverage, lines / branches
     - 100% (720 of 720) / 100% (285 of 285)
     - 100% / 100%
   * - DRC
     - 0 markers beyond the 13 rules that stock blocks break, on 99 of 494
       windows
     - the same layout and result
   * - LVS, routing
     - clean; 0 opens, shorts or rule violations, nothing above M7
     - the same
   * - bench
     - 128 GB/s at 4 cycles, bank duty 0.995, 0.982 fill beats per L2 cycle
     - 140.81 GB/s at 4 cycles, bank duty 0.997, 0.983 fill beats per L2 cycle

Release 1.2 recorded +56.9 ps of setup and +6.9 ps of hold at 1.0 GHz (run
22). The worst functional path at 1.0 GHz is no longer a core-clock path: the
core paths gained the 91 ps that the grade took from them.

Mutants
=======

Under ``tl1_slice`` one mutant of the draw survived, and it stays listed:
mutant 20 holds ``link_set_valid`` at 1 in one set's link load
(``rtl/tl1_tag_probe.sv``, set 58, way 2), so that an invalidation's compare
in set 58 also rewrites way 2's link. The bench cannot show it: it would take a
line resident in way 2 of set 58, an L2 invalidation of another line of set 58
(whose compare then writes the wrong link), and then an invalidation or a
synonym of the way-2 line, whose kill no longer finds its link, followed by a
read of that line that must miss. The locked bench holds no such sequence, and
the bench cannot change until the lock lifts. Mutant 12 (an SRAM address pin)
was set aside by the command. The grade's run drew the same mutants with the same result.

Own checks
==========

``make checks`` on the layout: the clock check passed with the two insertion
rows of ``signoff/pending`` (``core_clk`` 251.8 ps and ``l2_clk`` 252.6 ps
latest against 250 ps; skew 34.5 and 38.8 ps; port registers -19.4 to +9.0
and -22.3 to +3.4 ps from the mean); SLVT 8.3% of 59,591 cells, 59,603 placed
instances, 52.0% at placement and 52.8% routed; the scan shift simulation
returned the pattern through 20 of 20 chains with 383 of 383 clock gates
opened by ``scan_en`` (16,776 of 68,154 instances simulated, 69 s); the
four-state simulation found no unknown output in 127 core and 152 L2 cycles;
release 1.1's recovery targets are all met (1,082 hold buffers, 2,145
placement repair buffers, 90.6% of flops gated, idle standard cells 4.74 mW,
sustained hits 60.45 mW, setup +128.2 ps at 1.0 GHz). The first call of the
recovery check stopped because ``make power-workloads`` had not yet run, and
passed once it had.

``make power-workloads`` at 1.0 GHz, typical corner, in mW:

.. list-table::
   :header-rows: 1

   * - Workload
     - Clock network
     - Registers
     - Combinational
     - Macros
     - Leakage
     - Total
   * - power virus
     - 4.26
     - 8.12
     - 15.43
     - 36.48
     - 1.66
     - 65.95
   * - sustained hits
     - 3.64
     - 6.48
     - 12.51
     - 36.16
     - 1.67
     - 60.45
   * - idle
     - 2.84
     - 1.76
     - 0.01
     - 34.97
     - 1.68
     - 41.26

With sign-off's addition to the macros the power virus comes to 117.95 mW,
0.56% over sign-off's 117.29 mW. The standard cells draw 27.9, 22.7 and 4.7 mW
(27.2, 22.3 and 4.7 mW in release 1.1). Leakage at TT is 1.66 mW, of it 1.55
mW in the macros (1.62 mW in release 1.1 and 1.2).

An earlier call of ``make power-workloads`` in this run took the flow's
constraints at 0.909 ns for the workloads' 1.0 GHz activity; commit f8220eb
gave it the slice's constraints, and the figures above come from that.

Ports and clock registers
=========================

``make port-registers`` joins the clock check's offset of each port register
with the worst setup slack of each port bus at SS in the two whole runs
(generated table in ``31_port_registers.rst``). It stops when a run's
timing is missing, as it did when pointed at an empty folder. The narrowest bus of each interface:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget inside, 1,000 / 909 ps
     - Worst slack at 1.0 GHz
     - Worst slack at 1.1 GHz
     - Its registers from the mean
   * - ``req_``
     - 540 / 449 ps
     - +263.9 ps (``req_ready``)
     - +172.9 ps (``req_ready``)
     - -1.1 to +7.4 ps
   * - ``rsp_``
     - 490 / 399 ps
     - +175.4 ps (``rsp_ready``)
     - +84.4 ps (``rsp_ready``); ``rsp_data`` +91.5 ps
     - -19.4 ps; ``rsp_data`` -6.3 to +9.0 ps
   * - ``mmu_``
     - 390 / 299 ps
     - +207.3 ps (``mmu_rsp_ppn``)
     - +116.3 ps (``mmu_rsp_ppn``)
     - -13.2 to +0.6 ps
   * - ``l2_``
     - 358 / 358 ps
     - +158.3 ps (``l2_fill_data``)
     - +158.3 ps (``l2_fill_data``)
     - -22.2 to +3.4 ps

Every port register lies within 30 ps of its clock's mean arrival. The
response register that passed release 1.2's layout by 5.6 ps on an early
clock now passes the grade by 91.5 ps with its registers between 6.3 ps early
and 9.0 ps late (review finding 39).

Wire by net class
=================

``make wire-classes`` on the release 2.0 layout, against release 1.1's
figures of run 26 (release 1.2's layout is release 1.1's with five nets
rerouted, 34 um more):

.. list-table:: Routed wire (um)
   :header-rows: 1

   * - Class
     - 1.1 / 1.2
     - 2.0
   * - clock nets
     - 42,181
     - 42,799
   * - clock-gate enables
     - 7,254
     - 5,131
   * - scan-only nets
     - 19,786
     - 17,179
   * - scan-enable tree
     - 19,733
     - 18,698
   * - repair and hold buffer nets
     - 267,244
     - 261,689
   * - data nets
     - 510,385
     - 501,290
   * - of data, ``u_retire``
     - 147,976
     - 167,474
   * - of data, ``u_data_banks``
     - 163,330
     - 163,746
   * - of data, ``u_tag_probe``
     - 106,399
     - 77,611
   * - of data, ``u_l2_link``
     - 68,643
     - 61,746
   * - total
     - 867,119 / 867,153
     - 847,324 (sign-off 847,320)

The total is 19,829 um less than release 1.2's. A data net is given to a unit
by a walk from its driver, so part of the shift between ``u_retire`` and
``u_tag_probe`` may be the changed netlist's walk rather than wire; that was
not traced.

IR before and after the clock-buffer change
===========================================

The grid did not change. The clock buffers did (the lift of run 30), so the
grade's IR report was repeated on this layout: the ten worst places of each
rail and phase are in ``31_ir_hotspots_table_phase.csv`` and
``31_ir_hotspots_swapped_phase.csv`` (``make ir-hotspots``, generated),
against run 29's files for the layout before the lift. At the grade's power, the table's phase reads VDD 9.2 mV and VSS 16.1 mV
after the lift, against 8.8 and 16.1 mV before; the swapped phase reads 15.0
and 10.3 mV, against 15.0 and 11.5 mV. The VSS corner of the table's phase is
the miss FIFO's, as before, with the same places in the first seven ranks.
The lifted SRAM leaf copies now stand among the ten worst VDD places of the
table's phase (``sram_clock_leaf_7`` 7.0 mV, ``sram_clock_leaf_5`` 6.7 mV),
far from the limit. Setup at 0.909 ns is +84.4 ps after the lift against
+55.4 ps before (run 29), no worse.

``make grade-stages`` on this layout (``31_grade_stages.rst``, generated)
reads +26.2 ps after the tree and +84.4 ps routed, against +10.7 and +55.4 ps
on run 29's layout before the lift.

Views
=====

``make views`` on the layout (commit a28bf66) wrote the 21 views of the
manifest, with the IR report of the grade's whole run and of a swapped-phase
run of its own. Each corner's timing model agreed with the flat design's
5,964 port figures within 0.67 ps at SS, 0.41 ps at TT and 0.31 ps at FF, and
the slow model against the fast corner's paths failed, as it must (5,769
figures off).

Not run
=======

The release call from a fresh clone is run 32. The 1.0 GHz configuration's
views were not written: the views are the grade's (the integration guide,
section Hand-off views). No proof was run between the retire stage's new
decode and release 1.2's; the equivalence of the layout with its own
synthesis and of that synthesis with the RTL is sign-off's. ``make baseline``
was not run (it stops on the spare flops since release 1.1).
