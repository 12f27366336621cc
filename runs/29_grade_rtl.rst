=====================================================
Run 29: release 2.0's RTL and its first layout at 909 ps
=====================================================

Release 2.0 closes the slice for a core period of 0.909 ns at SS. This run
decided its RTL: two trial layouts were built at 0.909 ns on the frozen
outline with the flow in ``flow/`` at 8 threads, and timed after the tree
with propagated clocks, where the grade's RTL freeze is declared (review
finding 41).

- **Trial t0**, commit 3278e2a: release 1.2's RTL with the enable's reset
  value folded in and the translation sequencer's unreachable arm removed
  (run 27), no other change. Its build folder was lost with the machine; the
  figures below were read from its logs and reports before that.
- **Layout t1**, commit 288a3d2: the RTL of release 2.0. The reverse map
  holds a one-hot copy of its compare set, and the retire stage decodes the
  queue head and the probe entry in parallel (commit 9ae522b). The copy's
  flops and their clock gate are kept out of the north-west corner by a
  placement rule (commit bc1530b).

Synthesis
=========

.. list-table::
   :header-rows: 1

   * - RTL
     - Cells
     - Registers
     - Synthesis estimate at 909 ps
   * - release 1.2, synthesized afresh (run 25)
     - 51,476
     - 13,875
     - -34.4 ps alone, ideal clocks (the retire head's select)
   * - t0
     - 51,148
     - 13,875
     - not read
   * - t1, release 2.0
     - 51,459
     - 13,939
     - missed by 3 ps on the synthesis's own layout estimate, latest path
       inside the retire queue's read pointer

The 64 new registers are the set copy. No logic was added or removed to reach
a count, and ``TLB_ENTRIES`` stays 8. Both configurations' design, bench and
coverage checks passed on t1 with the locked bench (``signoff run ... --only
design,bench,coverage``): 140.81 GB/s at a hit latency of 4 cycles under the
grade, 128 GB/s under ``tl1_slice``. No pipeline table, stall or bypass
changed, so the pipeline model was not rerun. The set copy's kill decision
was compared with release 1.2's over all 16,384 combinations of its inputs
(compare valid and kind, both entries' valid, match and link bits, their
ways and the compared way): equal in every case. The retire change was read
against the old expression for each kind of fire; no proof was run on it.

Timing by stage
===============

Worst setup at SS in ``func`` at 909 ps, from the flow's logs (placement and
the tree stage on estimated wires; routed on the flow's extraction after the
routed-design ECO, and by the sign-off command):

.. list-table::
   :header-rows: 1

   * - Stage
     - t0 (ps)
     - t1 (ps)
   * - placed, before repair, ideal clocks
     - -501.8
     - -303.4 (``make grade-stages``)
   * - after the tree, propagated clocks, repaired
     - +33.9 (``make grade-stages``)
     - +10.7 (``make grade-stages``), 0 failing endpoints
   * - global route, repaired
     - +21.0
     - +27.3
   * - routed, flow extraction, after the ECO
     - +38.4
     - +46.8
   * - sign-off, ``func`` at SS / ``shift`` at SS
     - +46.2 / +96.1
     - **+55.4** / +149.7
   * - hold at FF, sign-off
     - +1.4
     - +6.1

The tree stage's +10.7 ps on t1 is read with the grade's constraints, scan
enable free, clock gates, OCV derates and the 30 ps uncertainty in, and no
endpoint fails there. **The grade's RTL is frozen on it**: setup is met after
the tree with propagated clocks at 0.909 ns at SS. Routed, the sign-off
margin is +55.4 ps against the project's target of +20 ps. The worst path
is ``rsp_ready`` into the response buffer's clock gate enable, a port path.

The cones of run 25 and the new cones, each at placement, after the tree and
routed, are in ``29_grade_stages.rst`` (written by ``make grade-stages`` with
the requests of ``29_grade_cones.txt``, generated, not edited). In short:

.. list-table::
   :header-rows: 1

   * - Cone
     - t0 after the tree (ps)
     - t1 placed / after the tree / routed (ps)
   * - reverse map set to the set state's valid bits
     - +33.9
     - -136.6 / +119.3 / +109.0 (from the copy)
   * - reverse map set to the set state's link-bit gates
     - +38.2
     - +450.0 / +452.1 / +468.5 (from the copy)
   * - reverse map set to the set state's link bits
     - +42.3
     - -187.7 / +85.2 / +76.3 (from the copy)
   * - retire head to the retire stage's bank select
     - +96
     - -143.5 / +109.7 / +125.5 (from the head entry; from ``head_valid``
       +256.9 / +287.7 / +306.7)
   * - request skid to ``p1_state``
     - +66
     - -234.6 / +84.1 / +106.7
   * - set state's link bits to the reverse-map macros
     - not timed
     - -23.6 / +59.9 / +73.2

The skew on each cone's worst path after the tree is -42 to -83 ps (the
capture clock earlier), about what run 25 read; the cones now carry it. No
other cone at placement showed a limit of logic depth after the tree, so no
other RTL changed.

Ports at the grade
==================

Every port path passed the grade's sign-off slack check on t1 (``--only
timing``). The narrowest of each bus, worst over its bits:

.. list-table::
   :header-rows: 1

   * - Port
     - Slack (ps)
     - Port
     - Slack (ps)
   * - ``rsp_ready``
     - +55.4
     - ``mmu_rsp_ppn``
     - +124.1
   * - ``rsp_data``
     - +73.2 (run 25: +5.6)
     - ``l2_fill_data``
     - +161.5
   * - ``rsp_valid``
     - +142.0
     - ``l2_inv_valid``
     - +186.5
   * - ``mmu_req_credit``
     - +138.2
     - ``req_addr``
     - +239.0

``rsp_data``'s register stays at the east edge. Its clock arrives within the
30 ps window of the mean in every layout here; the per-register offsets of
the release layout are in run 30.

IR at the grade, t1
===================

``--only power,ir`` under ``tl1_slice_1100mhz`` at each phase of the bump
checkerboard, after the tree and hold repair, on the routed t1 layout, with
the grade's power-virus activity: 127.52 mW. The worst drop is 16.1 mV (2.30%)
on VSS in the table's phase and 15.0 mV (2.14%) on VDD in the swapped phase,
against 2.4%, the same as release 1.2's at the grade (run 25). The worst
places are still at the miss FIFO macro and its clock leaf in the north-west
corner (``sram_clock_leaf_8``, 16.1 mV) and the MMU link's request register.
The ten worst of each rail and phase are in
``29_ir_hotspots_table_phase.csv`` and ``29_ir_hotspots_swapped_phase.csv``
(``make ir-hotspots``, generated). None of the set copy's cells is among
them: the rule moved two of its flops from y 205.9 um to 202.7 um, below the
box of x 0 to 60 um, y 205 to 257 um around run 25's hot points, and the
placement check found none inside after legalization. No grid or clock
buffer change was made for IR.

Not run
=======

No whole sign-off run was made on t0 or t1, and the 1.0 GHz configuration
was not timed on them. Mutants were not run on the new RTL here; run 31's
whole runs run them. The equivalence of the retire change rests on the
bench, coverage and the sign-off equivalence check of the whole runs.
