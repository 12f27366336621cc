=======================================================
Run 36: the wide-bank derivative's whole sign-off run
=======================================================

In the project's checkout, beside the locked limits, on layout w4 of run 34
(commit 9123423 for the layout; the bench of commit baca399, with the wide
macro's model and without the new ``inv_race`` sequence), ran::

    make PRODUCT=tl1_slice_wide wide-signoff WIDE_SIGNOFF_FLAGS=--record

at 8 threads. The run took 3,027 s and wrote the derivative's 18 figures to
``runs/signoff.csv``.

::

    SIGNOFF PASS tl1_slice_wide: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_hit_gbps=128 bench_hit_latency_cycles=4 bench_bank_duty=0.995
    bench_fill_beats_per_l2_cycle=0.982 bench_l2_requests_per_ns=0.309 synth_cells=52637
    die_area_um2=47304 core_area_um2=45417 cell_area_um2=10031 wire_length_um=8.4903e+05
    power_mw=119.09 period_ns=1 setup_slack_ns=0.092652 hold_slack_ns=0.00258
    timed_endpoints=61572 exceptions=16 excepted_endpoints=13052 max_delays_ns=2.333

The lock check passed (2 of 2 items), and the mutant check caught 29 of 30,
with mutant 20 the survivor, as under release 2.0's configurations (run 35).

Against release 2.0 at 1.0 GHz
==============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0, ``tl1_slice`` (run 31)
     - Derivative, ``tl1_slice_wide``
   * - setup slack at SS, ``func`` / ``shift``
     - +128.2 / +128.2 ps
     - +92.7 / +133.0 ps
   * - hold slack at FF, both modes
     - +6.3 ps
     - +2.6 ps
   * - power at the power virus, TT
     - 117.29 mW
     - 119.09 mW
   * - static drop VDD / VSS, table's bump phase
     - 9.1 / 14.7 mV (1.30 / 2.10%)
     - 7.5 / 14.7 mV (1.08 / 2.10%)
   * - the same at 1.25 times the power
     - 1.62 / 2.63%
     - 1.35 / 2.62%
   * - synthesized cells (sign-off count)
     - 51,447
     - 52,637
   * - standard-cell area
     - 9,964 um2
     - 10,031 um2
   * - wire length
     - 847,324 um
     - 849,026 um
   * - timed endpoints
     - 61,652
     - 61,572

The layout was built at 1.0 ns, release 2.0's at the grade's 0.909 ns, so
synthesis spent less on speed and the setup margin at 1.0 GHz is smaller,
still 72.7 ps above the project's own +20 ps. Synthesis at 1.0 ns made 1,190
more cells than at 0.909 ns (52,637 against 51,447).

Worst paths
===========

::

    setup/func/SS   +92.65 ps  u_retire.head_entry[6]$_DFFE_PP_/QN to u_retire.stage_error$_SDFFE_PP0P_/D
    setup/shift/SS +132.99 ps  u_l2_link.g_beat[8].beat_data[218]$_DFF_P_/QN to u_data_banks.g_bank[3].u_wide.u_ram/wd_in[218]
    output_setup/func/SS +131.52 ps  u_retire.u_rsp_out.rsp_valid$_SDFF_PP0_/QN to rsp_valid
    hold/func/FF     +2.58 ps  l2_fill_data[117] to u_l2_link.fill_data_in[117]$_DFF_P_/D
    hold/func/SS    +16.47 ps  u_tag_probe.p2_line[1]$_DFF_P_/QN to u_tag_probe.p1_line[0]$_DFF_P_/SI
    output_hold/func/FF +44.04 ps  u_l2_link.l2_req_line[32]$_DFFE_PP_/QN to l2_req_line[32]
    min_period/func/SS 0.843 ns  u_data_banks.g_bank[0].u_wide.u_ram/clk

The worst setup path is release 2.0's retire-stage error select. The worst
hold path runs from the ``l2_fill_data`` input, at its minimum external delay
of 0, to its first register, whose clock arrives late enough to leave 2.6 ps.
The routed ECO repairs hold to 3 ps on the flow's own extraction, and
sign-off read 0.6 ps less there.

IR drop
=======

``make PRODUCT=tl1_slice_wide ir-hotspots`` on this run lists the ten worst
places of each rail at least 10 um apart. The first three:

.. list-table::
   :header-rows: 1

   * - Rail
     - Rank
     - Place (um)
     - Instance
     - Drop
   * - VDD
     - 1
     - (178.6, 141.8)
     - an AO32 gate of the response strip
     - 7.5 mV, 1.08%
   * - VDD
     - 2
     - (97.0, 148.8)
     - ``clkbuf_leaf_0_core_clk``, BUFx16f, in the channel
     - 7.1 mV, 1.02%
   * - VDD
     - 3
     - (168.4, 110.4)
     - a BUFx24 of a gated branch in the east strip
     - 7.0 mV, 1.01%
   * - VSS
     - 1
     - (8.1, 234.7)
     - the miss FIFO macro
     - 14.7 mV, 2.10%
   * - VSS
     - 2
     - (15.6, 250.0)
     - ``sram_clock_leaf_4``, BUFx12f, beside the miss FIFO
     - 14.3 mV, 2.04%
   * - VSS
     - 3
     - (2.2, 254.3)
     - an output buffer at the north-west corner
     - 12.6 mV, 1.81%

The VSS hot spot is release 2.0's, at the miss FIFO in the north-west
corner, which the derivative leaves as it was. Each bank draws release 2.0's
current, at 13 mW for each wide macro, and the worst VDD drop, in the east
strip, is 1.6 mV lower than release 2.0's. The power grid, its settings
and the clock buffer list are release 2.0's, so no before-and-after record of
the grid applies. The swapped bump phase is judged by the views step of the
release call (run 37).

Not run here
============

The power of three workloads, the project's own checks and the views ran in
the release call (run 37). The bench of this run lacked the new ``inv_race``
sequence, which leaves the recorded figures unchanged: they come from the
``workload`` and ``power_virus`` runs.
