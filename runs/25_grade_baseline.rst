=================================================
Run 25: release 1.2 measured at the 1.1 GHz grade
=================================================

The 1.1 GHz speed grade closes the same slice for a core period of 0.909 ns
at SS, with the port budgets kept in picoseconds and the macros' power for IR
at 1.1 times (5.5 and 3.3 mW). Before any change for it, release 1.2's routed
layout was measured under the grade's configuration,
``signoff/tl1_slice_1100mhz.toml``. Its constraints are the functional mode's
with the core period, the scan bounds of one core cycle and the reset bound
of half of one scaled to 909 ps (``make grade-constraints``). No RTL, flow
script or layout changed. The grade's setup check fails, as expected, until
release 2.0.

Three sign-off runs were made, each with its own output folder:
``--only timing`` on commit 20ef1dc, and ``--only power,ir`` at each phase of
the bump checkerboard on commit 9e47ea9, whose bench runs the power virus at
the grade's clock (run 24). ``make grade-synth-timing`` (commit 6fee481)
then timed the routed layout on the sign-off run's SS parasitics and a fresh
synthesis of release 1.2's RTL at 909 ps, and grouped the failing endpoints
into cones.

Setup and hold
==============

::

    FAIL  slack        35 of 36 items passed, 823 s
            fail setup/func/SS: -0.034094 ns (at least 0), u_req_in.entry_line[1]$_DFFE_PP_/QN
            to u_tag_probe.p1_state[15]$_DFF_P_/D; 472 of 29563 endpoints miss, by 4.392 ns in all
    figures: period_ns=0.909 setup_slack_ns=-0.034094 hold_slack_ns=0.006905 timed_endpoints=61394

.. list-table::
   :header-rows: 1

   * - Design
     - Core period (ps)
     - WNS (ps)
     - TNS (ps)
     - Failing endpoints
   * - routed release 1.2, sign-off
     - 909
     - -34.1
     - -4,392
     - 472 of 29,563
   * - routed, own timing, grade constraints
     - 909
     - -34.09
     - -4,391.8
     - 472
   * - routed, own timing, release constraints
     - 1000
     - +56.91 (sign-off +56.91)
     - 0
     - 0
   * - synthesis alone at 909 ps, ideal clocks
     - 909
     - -34.35
     - -149.0
     - 5

Hold does not depend on the core period: +6.9 ps at FF in sign-off, as in
release 1.2. The parasitics, electrical, corner, clock and SDC checks passed.
No port path fails. The narrowest are ``rsp_data`` (+5.6 ps, a 418.6 ps path
from the response register through four cells), ``rsp_ready`` (+18.8 ps) and
``rsp_mask`` (+63.0 ps). The other buses keep at least 90 ps.

The synthesis alone is timed with ideal clocks and pin loads only. As written
it reads -335.6 ps, because synthesis leaves its 271 many-pin nets to layout.
The session therefore first runs ``repair_design``, which resized 17 drivers
and added no buffer. The figures above are those after it.

Cones
=====

A cone holds the failing endpoints whose worst paths start in one register
group and end in another. Depth counts the logic cells of the worst path,
SL/L/R its cells by threshold flavour, and skew the capture clock less the
launch clock. The data path runs from the launch clock pin to the capture pin,
and its wire share counts only the arcs from a driver to its loads, so that a
wire's load on its driver counts as cell delay.

.. list-table:: Ten worst cones, routed at 909 ps, with the same group pair in
                synthesis alone
   :header-rows: 1

   * - Cone
     - Failing
     - Slack (ps)
     - Depth
     - Data (ps)
     - Wire share
     - SL/L/R
     - Skew (ps)
     - Synthesis slack (ps), depth
   * - ``u_req_in.entry_line`` to ``u_tag_probe.p1_state``
     - 13
     - -34.1
     - 14
     - 867
     - 3%
     - 1/5/9
     - -36.8
     - +241.8, 13
   * - ``u_rmap.compare_set`` to the set state's ``link_bits``
     - 222
     - -29.6
     - 26
     - 868
     - 2%
     - 18/7/2
     - -30.5
     - +28.5, 23
   * - ``u_rmap.compare_set`` to the set state's link clock gates
     - 17
     - -23.7
     - 24
     - 821
     - 2%
     - 17/5/3
     - -60.2
     - +130.5, 22
   * - ``u_retire.head_valid`` to ``u_retire.stage_bank_select``
     - 4
     - -22.4
     - 20
     - 847
     - 4%
     - 9/6/6
     - -39.1
     - -34.4, 14
   * - ``u_retire.head_valid`` to ``u_retire.stage_error``
     - 1
     - -21.4
     - 20
     - 851
     - 4%
     - 8/7/6
     - -39.1
     - -12.5, 14
   * - ``u_tag_probe.p1_line`` to ``u_tag_probe.p2_mq_valid``
     - 1
     - -18.4
     - 13
     - 845
     - 2%
     - 0/3/11
     - -39.2
     - +179.0, 11
   * - ``u_rmap.compare_set`` to the set state's ``valid_bits``
     - 185
     - -18.2
     - 26
     - 836
     - 2%
     - 18/6/3
     - -34.6
     - +19.5, 24
   * - the set state's ``link_bits`` to themselves
     - 20
     - -15.1
     - 24
     - 837
     - 2%
     - 15/6/4
     - -47.5
     - +180.5, 19
   * - ``u_rmap.compare_set`` to the set state's valid clock gates
     - 7
     - -12.6
     - 25
     - 795
     - 2%
     - 19/6/1
     - -70.2
     - +131.0, 24
   * - the set state's ``link_bits`` to the link clock gates
     - 1
     - -4.9
     - 21
     - 786
     - 2%
     - 13/5/4
     - -80.6
     - +281.4, 20

The eleventh and last cone, ``u_l2_core.u_fill_wptr_sync.stage`` to
``u_retire.rq_space``, has one endpoint at -3.3 ps (+179.2 ps in synthesis).

Three causes stand out. The reverse map's compare set, which selects one of
64 sets' link and valid bits and writes them back, holds 431 of the 472
failing endpoints. With 23 to 26 levels it keeps only +20 to +29 ps even with
ideal clocks and no wires, and about 30 ps of skew takes that, so it is
limited by the RTL's depth. The retire head's select fails in synthesis alone
too (-34.4 ps at 14 levels) and is an RTL limit. The other cones keep 130 to
280 ps in synthesis and lose it in layout, mostly to drivers loading their
routed wires and repair buffers, and the cones that end at clock gates carry
60 to 81 ps of skew, because the gates are clocked a level ahead of the
leaves. The plan's section Speed grade at 1.1 GHz takes the cones one by one.

Power and IR drop
=================

The power virus at 0.909 ns (miss share 0.269, bank duty 0.997) gives the
activity.

::

    PASS  power        4 of 4 items passed, 784 s
    PASS  ir           2 of 2 items passed, 1221 s
    figures: power_mw=126.34

.. list-table:: Worst static drop of each rail at 126.3 mW (limit 2.4%, 16.8 mV;
                3% at 1.25 times), with the margin to the limit
   :header-rows: 1

   * - Bump phase
     - VDD
     - VSS
     - At 1.25 times, VDD / VSS
   * - the integration guide's table
     - 7.3 mV, 1.05%, 9.5 mV left
     - 16.1 mV, 2.30%, 0.7 mV left
     - 1.31% / 2.87%
   * - swapped
     - 15.0 mV, 2.14%, 1.8 mV left
     - 6.8 mV, 0.97%, 10.0 mV left
     - 2.68% / 1.22%

Power rose from 116.6 to 126.3 mW (macros 90.0 to 99.1 mW, clock 4.09 to
4.38 mW), and the worst drop from 14.6 to 16.1 mV. Both phases pass, with
0.7 mV left at the table's phase and 0.13% at 1.25 times. The worst places
are those of release 1.2, in the north-west corner beside the miss FIFO
macro, 50 to 55 um from the nearest VSS bumps:

.. list-table:: Five worst hot spots of each phase's worse rail
   :header-rows: 1

   * - Phase, rail
     - Place (um)
     - Instance
     - Drop (mV)
   * - table, VSS
     - (8.1, 234.7)
     - miss FIFO macro
     - 16.1
   * - table, VSS
     - (15.9, 249.5)
     - ``sram_clock_leaf_8``
     - 15.7
   * - table, VSS
     - (5.3, 253.8)
     - ``u_tlb.mmu_req_valid``
     - 14.5
   * - table, VSS
     - (25.9, 251.1)
     - ``sram_clock_leaf_9``
     - 12.5
   * - table, VSS
     - (20.7, 234.9)
     - ``clkbuf_leaf_28_core_clk``
     - 12.3
   * - swapped, VDD
     - (8.1, 235.1)
     - miss FIFO macro
     - 15.0
   * - swapped, VDD
     - (5.3, 254.1)
     - ``u_tlb.mmu_req_valid``
     - 13.7
   * - swapped, VDD
     - (15.9, 249.8)
     - ``sram_clock_leaf_8``
     - 13.4
   * - swapped, VDD
     - (35.1, 253.5)
     - ``clkbuf_leaf_31_core_clk``
     - 12.4
   * - swapped, VDD
     - (17.6, 238.4)
     - ``u_miss_fifo.write_ptr[5]``
     - 12.0

The ten worst of each rail and phase, at least 10 um apart, are in
``25_ir_hotspots_table_phase.csv`` and ``25_ir_hotspots_swapped_phase.csv``,
written by ``make ir-hotspots`` with the grade's limits file from each run's
output folder (``IR_RUN``, ``IR_LIMITS``) and committed as generated.

Not run
=======

Only the groups named above were run. The grade's setup was read at SS in
the functional mode; the shift mode keeps its own 10 ns clocks. The
synthesis-alone netlist is a new synthesis at 909 ps, not the routed
netlist, so part of each cone's loss in layout is the difference between the
two netlists. The IR figures rest on the macros' stated power and the 20 um
bump pad, as in release 1.2.
