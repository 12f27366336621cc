===============================================
Run 16: cells without function in release 1.0.1
===============================================

Release 1.0.1 (commit 55245d0) places 70,986 instances. This run measures
where the cells that carry no function go: the hold buffers, the repair
buffers of placement, the port buffers, the inverters behind the QN-only scan
flops, and the hold multiplexers of the registers that load under an enable
without a clock gate. The figures come from ``make baseline``
(``scripts/baseline.mk``), which traces the routed netlist and the placement
in ``scripts/baseline_cells.py`` and times them in OpenROAD with
``scripts/baseline_cells.tcl``. Its tables are written to
``build/baseline/baseline.txt`` and ``baseline.json``.

The layout files of release 1.0.1 (``1_synth.v`` to ``6_final.*``, logs and
reports) were copied into ``build/flow``, and the SS and FF parasitics of its
sign-off run into ``build/signoff/tl1_slice/parasitics``, where the make
variables look for them by default. The hold timing uses the FF libraries,
the sign-off FF SPEF and ``constraints/func.sdc`` and ``shift.sdc`` with
propagated clocks, as the flow reads them. The register timing uses the SS
libraries and SPEF in the functional mode. The placement is timed as the
placement stage saw it, with estimated wires, ideal clocks and ``scan_en``
free.

Hold buffers
============

Each of the 6,185 hold buffers was followed through the hold buffers after
it to the end of its chain, and each of the 4,696 chains was timed at its
worst hold path: to its single register or macro pin where it has one,
otherwise through its last buffer. Scan chains were also timed in the shift
mode and the worse of the two modes kept; the functional mode was the worse
for all but 10. A buffer takes the class of its chain's worst path.

The hold slack of a path is its data delay less the skew, the 10 ps hold
uncertainty and the hold time. The skew is the late capture clock less the
early launch clock and the CRPR credit, so it holds the clock part of the 5%
derates ("of it derate"). "Derate cost" is the slack gained when every derate
is taken off. "Slack without" is the slack less the hold buffers' own delay
on the path, an estimate that leaves the load changes of a removal aside.

.. list-table:: Hold buffers at the fast corner (ps, medians over the chains of a class)
   :header-rows: 1

   * - Class
     - Buffers
     - Of them at slack without >= 0
     - Endpoints
     - Skew
     - Of it derate
     - Derate cost
     - Hold time
     - Data delay
     - Buffer delay
     - Slack
     - Slack without (worst)
   * - scan shift into SI
     - 4,042
     - 3,790
     - 3,863
     - 14.0
     - 9.0
     - 12.1
     - 7.8
     - 40.5
     - 16.7
     - 26.4
     - 9.0 (-16.5)
   * - ``scan_in`` port into the first SI
     - 230
     - 0
     - 19
     - none
     - none
     - 21.1
     - -1.0
     - none
     - 234.8
     - 94.2
     - -142.9 (-161.1)
   * - register to register, across leaves
     - 62
     - 62
     - 61
     - 35.4
     - 10.7
     - 14.7
     - 0.4
     - 58.6
     - 19.2
     - 31.9
     - 12.3 (2.0)
   * - register into macro inputs
     - 996
     - 74
     - 385
     - 13.7
     - 7.5
     - 12.9
     - 50.0
     - 65.6
     - 40.0
     - 30.4
     - -10.2 (-47.8)
   * - input ports into registers
     - 853
     - 53
     - 351
     - none
     - none
     - 17.8
     - 5.9
     - none
     - 34.9
     - 26.5
     - -9.9 (-13.8)
   * - no timed hold path
     - 2
     - 0
     - 1
     - none
     - none
     - none
     - none
     - none
     - none
     - none
     - none
   * - **all**
     - **6,185**
     - **3,979**
     - **4,680**
     -
     -
     -
     -
     -
     -
     -
     -

No hold buffer sits on a path within one clock leaf, from a macro output or
to an output port. The scan class is almost all on the registers behind the
RTL clock gates: 3,630 of its 3,863 SI endpoints are in the gated
``u_l2_link.g_beat[*].beat_data``, ``u_retire.u_rsp_out.rsp_data`` and
``skid_data``, whose SI is driven straight from the previous flop's QN and
whose clock arrives 14 ps later after CRPR.

The need splits as follows. On the scan and register paths the 14 to 35 ps of
skew is the main part, and 9 to 11 ps of it comes from the derates on the
clock paths below the common point. The 10 ps uncertainty and a hold time of
about 8 ps come on top, against 40 to 60 ps of data delay. Without the
buffers the median slack of these paths would be +9.0 and +12.3 ps. So 3,979
of the 6,185 buffers (64%) lie on chains that sign-off would pass without
them, and they pay for the flow's 15 ps ``HOLD_MARGIN``. Note that the repair
saw estimated parasitics and a larger skew at the clock-tree stage (3,879
endpoints at a worst slack of -239.5 ps in ``4_cts.log``).

The macro class comes from the SRAM views, which carry a 50 ps hold time. The
inputs of the tag SRAM take 271 of the 398 chains, the miss FIFO 71 and the
reverse maps 55. The input-port class is the ``l2_fill_data`` (231 chains),
``req_addr``, ``l2_inv_line`` and ``mmu_rsp_ppn`` registers. Their minimum
input delay of 0 ps counts from the mean clock arrival, and the 17.8 ps of
derate cost is more than the 9.9 ps that these paths miss without buffers.

The 230 buffers behind ``scan_in`` (16 in a row on some chains) are a
constraint effect. In the functional mode ``func.sdc`` gives ``scan_in`` an
input delay of 0 without the reference pin of the port budgets, so the port
launches about 160 ps ahead of the register clock, and the SI hold check
still stands with ``scan_en`` held low. The two buffers with no timed path
feed an SI of ``g_beat[15]``: in the shift mode the chain's clock is not
found behind the clock gate, and in the functional mode the path crosses to
``l2_clk`` and is a false path for hold.

Repair buffers of placement
===========================

The placement log gives totals only: the first repair pass of the
timing-driven placement added 467.4 um2 (``GPL-0107``), and
``repair_design`` afterwards inserted 150 buffers in 140 nets and found 43
slew violations. The router has no report that names the reason of each
buffer, so the placement stage was not run again. Instead every repaired net
of ``3_place.def`` was rebuilt whole: its 6,015 repair cells (5,865
``rebuffer`` and 150 ``load_slew``, of which 5,804 and 150 stay in the routed
layout) were taken out, their loads hung back on the first driver, and each
net judged at the slow corner against the limits of the cell views. The first
limit broken names the reason. The views set no fanout limit and the flow no
wire length limit, and a net that breaks none was buffered for timing.

.. list-table:: Repair cells of placement by reason
   :header-rows: 1

   * - Reason
     - Nets
     - ``rebuffer``
     - ``load_slew``
     - Of them inverters
     - Median fanout
     - Median span (um)
     - Median slew unbuffered (ps)
   * - capacitance
     - 121
     - 2,837
     - 34
     - 1,371
     - 198
     - 229.7
     - 1,440
   * - slew (320 ps)
     - 687
     - 1,576
     - 108
     - 857
     - 16
     - 106.6
     - 413
   * - timing
     - 968
     - 1,452
     - 8
     - 1,058
     - 7
     - 52.4
     - 202
   * - fanout, wire length
     - 0
     - 0
     - 0
     - 0
     - none
     - none
     - none

By driver, 466 repaired nets start at a register's QN (1,634 cells), 1,270 at
logic (3,432), 26 at port buffers (935) and 14 at ports or macro outputs. The
52 nets of more than 256 loads hold 2,435 cells. The largest are the
``scan_en`` net (884 cells, 13,893 loads), the core reset
``u_core_rst.rst`` (273 cells, 4,417 loads) and
``u_retire.u_rsp_out.skid_valid`` (108 cells, 2,795 loads), then the select
nets of the 1,024-bit buses. Over half of the repair cells are inverters,
because the repair builds its trees from inverter pairs.

The 1,525 port buffers are the one cell that ``buffer_ports`` puts on every
port, not a repair: 391 input buffers (276 drive a register, 89 logic, 26 a
repair tree) and 1,134 output buffers (919 driven from logic, 215 from a
repair tree), each about 2.7 um from its pin.

QN inverters
============

Every scan flop of the kit has only QN, and 7,506 inverters read a flop's QN
net: 7,090 from synthesis, 415 repair inverters and one remapped gate. The
table counts what each drives, looked through buffers.

.. list-table:: Inverters on a flop's QN
   :header-rows: 1

   * - Drives
     - Synthesis
     - Repair
     - All
   * - logic only
     - 5,977 (+1 remapped)
     - 245
     - 6,223
   * - output port only
     - 881
     - 56
     - 937
   * - register D only
     - 57
     - 19
     - 76
   * - macro pin only
     - 33
     - 1
     - 34
   * - logic and a macro pin, output port or register D
     - 142
     - 94
     - 236

The 5,978 synthesized inverters that drive logic only can be folded into that
logic, and every register keeps its stored polarity. The others stay: a
register D or a macro pin would take the complement, and an output port must
keep its polarity. The 245 repair inverters go with their repair trees.

Registers under an enable
=========================

Of the 13,875 flops, 6,154 (44.4%) are behind the RTL clock gates today: the
4,096 of ``g_beat[*].beat_data``, the 2,048 of ``rsp_data`` and
``skid_data`` and 10 error and mask bits beside them. The 6,098 flops of an
enable kind (``$_DFFE_PP_``, ``$_SDFFE_PP0P_``, ``$_SDFFE_PP1P_``) have no
gate, and 5,771 cells in their D cones read their own QN, the hold
multiplexers. The largest groups:

.. list-table:: Enable registers without a clock gate (SS, func)
   :header-rows: 1

   * - Register
     - Flops
     - Load conditions
     - Hold-mux cells
     - Worst setup slack at D (ps)
     - Leaf input to CLK (ps)
   * - ``u_retire.queue_mem``
     - 1,792
     - 128
     - 1,792
     - 175.6
     - 43.7
   * - ``u_tag_probe.line_link``
     - 1,024
     - up to 987
     - 1,019
     - 72.4
     - 44.5
   * - ``u_tag_probe.sector_valid``
     - 1,024
     - up to 312
     - 688
     - 90.1
     - 44.5
   * - ``u_l2_link.inv_store``
     - 264
     - 8
     - 264
     - 189.2
     - 34.2
   * - ``u_tag_probe.newest_row``
     - 256
     - 6
     - 256
     - 88.4
     - 43.4
   * - ``u_tlb.entry_vpn``
     - 256
     - 8
     - 256
     - 194.4
     - 44.3
   * - ``u_tag_probe.lru``
     - 192
     - up to 192
     - 192
     - 276.6
     - 42.3
   * - ``u_tlb.entry_ppn``
     - 192
     - 8
     - 192
     - 240.7
     - 43.9
   * - ``u_tag_probe.written_row``
     - 172
     - 1
     - 172
     - 215.6
     - 43.4
   * - ``u_l2_core.req_store``
     - 148
     - 4
     - 148
     - 302.0
     - 44.5
   * - ``u_retire.status_mem``
     - 128
     - 4
     - 128
     - 216.5
     - 43.3
   * - ``u_req_in.entry_line``
     - 82
     - up to 82
     - 82
     - 335.6
     - 43.5
   * - ``u_tlb.entry_asid``
     - 64
     - 8
     - 64
     - 188.2
     - 44.2
   * - ``u_miss_fifo.head_word``
     - 56
     - 1
     - 56
     - 446.4
     - 44.1

``baseline.txt`` lists all 87 groups. A load condition is a set of control
nets, found through buffers, that the hold multiplexers of flops at more than
one bit position share. It gives the enables of an entry array, such as the 8
entries of the translation cache, but a flat vector like ``line_link`` shows
each bit's own data as a condition too, so its figure is an upper bound.
``u_retire.poison`` (1,024 flops of ``$_SDFF_PP0_``) has no enable in its
name, yet each of its D cones reads its own QN, and 22 small registers do the
same.

The last column is what a gate placed at the leaf would lose: a gate at the
leaf buffer's input sees the clock about 44 ps earlier than the registers on
``core_clk`` and 34 ps earlier on ``l2_clk``. Every group keeps a positive
setup slack after that, the least being ``line_link`` at 72.4 - 44.5 ps.

Commands
========

The make file needs ``include scripts/baseline.mk`` in the ``Makefile``,
after ``include scripts/checks.mk``. For this run it was included from a
second make file, and the four timing sessions ran side by side at one
thread each:

.. code-block:: text

   make -j4 THREADS=1 baseline
   real 8m22s

The script was seen to fail on bad inputs. A netlist cut at its 200,000th
line stops the trace, and make with it, and a timing table without its last
line stops the report:

.. code-block:: text

   make baseline BASELINE_NETLIST=build/bad/6_final_cut.v
   baseline: FAIL: build/bad/6_final_cut.v: no endmodule, the netlist is cut
   make: *** [scripts/baseline.mk:24: build/baseline/work/trace.json] Error 1

   python3 scripts/baseline_cells.py report --work build/bad/work --out build/bad --sdc constraints/func.sdc
   baseline: FAIL: build/bad/work/hold_func.tsv: the timing table does not end with its end line, so the run was cut short

The timing script given a missing SPEF stops with
``baseline timing: ERROR: cannot read build/bad/FF.spef`` and exit status 1.

Not measured
============

The slack without hold buffers is estimated from the buffers' own delay;
no layout was rebuilt without them, and the load and wire changes of a
removal are left out. The placement stage was not run again, so the repair
reasons are judged on the final placement with every repair tree taken out at
once: a net behind an unbuffered net sees its slow input slew, which may move
a few nets from timing to slew. The timing sessions read the platform's
sequential libraries, while sign-off reads copies whose clock-gate ``when``
condition is removed; no path of these tables ends at a clock gate. Clock
arrivals at the leaves are given at the slow corner only, and the load
conditions are a structural estimate.
