=====================================================
Run 30: the clock leaves lifted after the tree is built
=====================================================

The plan's own clock targets, 250 ps of insertion at the latest sink and 50
ps of skew, have been missed by 13 to 17 ps since release 1.0 (runs 09, 17
and 18, which changed the leaf clusters and let the tree builder copy the
clock gates). On run 29's layout t1 the latest ``core_clk`` sinks were the
eight data-bank SRAMs, each hung by the tree stage on its own copy of a leaf
cell, at 262 to 272 ps routed, then the registers behind the response skid
buffer's clock gate at 257 ps. Only 25 of 9,186 ``core_clk`` sinks were over
250 ps, and 106 of 4,765 on ``l2_clk``, all behind fill beat gates.

This attempt differs in kind from the earlier ones: it builds the tree as
before and then edits it by a script. Once the tree is built and the SRAMs are
hung, the tree stage times every sink at the slow corner on estimated wires,
and each leaf cell (or an SRAM's copy of one) whose latest sink arrives after
its clock's aim is moved from its parent's output net to its parent's input
net, which takes one buffer out of its path. Only a buffer is moved, and only
onto a buffer's input net, so that no sink crosses a clock gate. Repair of
clock nets, setup and hold follows as before (``flow/cts.tcl``, commit
bc353d9; the aims in ``flow/flow.mk``). Each layout below starts from t1's
placement, which was identical (the same DEF) in each build at 8 threads.

Judged at the tree stage
========================

Slow corner. The flow's report takes the macros into the minimum and maximum
and the flops alone into the mean; the project's check (``make
check-clock-tree`` on ``4_cts.def``) estimates the clock wires on M5 without
the flow's layer settings, so it reads about 25 ps later, and holds the early
SRAMs apart.

.. list-table::
   :header-rows: 1

   * - Layout
     - Leaves lifted
     - ``core_clk`` mean / max / skew, flow (ps)
     - ``core_clk`` mean / max / skew, own check (ps)
     - ``l2_clk`` mean / max / skew, flow (ps)
   * - t1 (no lift)
     - 0
     - 239.0 / 278.9 / 81.7
     - 265.6 / 310.3 / 59.8
     - 235.3 / 242.0 / 15.7
   * - aims 250 / 250 ps (release 2.0)
     - 10: the 8 data-bank SRAM copies and 2 register leaves
     - 242.1 / 259.6 / 58.1
     - 269.2 / 291.1 / 40.7
     - 235.3 / 242.0 / 15.6
   * - aims 250 / 236 ps
     - 214 (204 on ``l2_clk``)
     - 242.1 / 259.6 / 58.1
     - not run
     - 239.7 / not read / 89.6 routed

The first aim, the plan's target on both clocks, was taken. The second tried
to reach the ``l2_clk`` registers that read 14 ps later routed than at the
tree stage (254.6 against 240.8 ps on t1). Its aim lay under the clock's
mean arrival, so most leaves moved and routed skew rose to 89.6 ps at slow
(the cap is 80) with port registers 42.4 ps off the mean; it was dropped, and
the flow's comment on the aims says why.

Routed, extracted
=================

``make check-clock-tree`` on each routed layout, with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - Figure
     - t1
     - release 2.0 (lifted)
   * - ``core_clk`` min / mean / latest / skew (ps)
     - 221.6 / 235.5 / 271.5 / 50.0
     - 217.3 / 237.3 / **251.8** / 34.5
   * - ``l2_clk`` min / mean / latest / skew (ps)
     - 214.1 / 238.4 / 254.6 / 40.5
     - 213.9 / 236.1 / **252.6** / 38.8
   * - early SRAMs from the mean (ps)
     - -24.2 to -41.8
     - -25.5 to -41.4
   * - port registers from the mean, ``core_clk`` / ``l2_clk`` (ps)
     - -11.9 to +15.4 / -24.3 to +3.6
     - -19.4 to +9.0 / -22.3 to +3.4
   * - hold buffers at the tree stage, and at the routed ECO
     - 795, 188
     - 780, 188
   * - setup / hold after the routed ECO, flow extraction (ps)
     - +46.8 / +6.2
     - +70.0 / +6.4

The skew target of 50 ps is met on both clocks and the caps hold. The
insertion target is missed by 1.8 ps on ``core_clk`` and 2.6 ps on
``l2_clk``: 20 registers behind the response skid buffer's clock gate
(251.8 ps) and 8 registers behind one fill beat gate (252.6 ps). Both stay in
``signoff/pending`` with these figures. The lift moved the data-bank SRAMs
from the latest sinks (271.5 ps) to 27 to 35 ps before them. Their read paths
to the response register start earlier by as much, and hold into them has
the margin of the other macros (sign-off, run 31).

The response register, ``rsp_data``, is clocked within 9 ps of the mean on
the release layout (the port-register window is 30 ps), and the port paths
of the release layout are in run 31.

Not run
=======

No other kind of attempt was run in this session: the set state's clock
gates at the leaf level of their registers, and a gate tree built before the
leaves, stay untried. The lift's effect on IR was read by the sign-off IR
checks of run 31, not by a separate run.
