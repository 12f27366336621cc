=====================================================================
Run 39: all three configurations under the 800 ps crossing bound
=====================================================================

The constraints bounded both directions between ``core_clk`` and ``l2_clk``
at 833 ps, one ``l2_clk`` period, where the plan, section Clock crossings,
bounds every crossing path at 800 ps. Commit 9030467 sets both bounds to
800 ps in the functional and shift constraints and writes the 1.1 GHz
grade's constraints again from the functional ones. This run builds the
layouts under the corrected constraints and signs off ``tl1_slice``,
``tl1_slice_1100mhz`` and ``tl1_slice_wide`` on them. Every step ran in the
project's checkout, beside the locked limits, with an empty build folder, at
8 threads for the layouts and the whole sign-off runs.

Layouts
=======

Synthesis reads the functional constraints, so the bound reaches the netlist
and every later stage. As a control, a clone of commit bb5c480 (the 833 ps
bound) built release 2.0's layout on this machine: ``6_final.odb`` has the
SHA-256 that starts with ``9e4f73f5``, release 2.0's fingerprint. With the
800 ps bound (commit 9030467) the synthesized netlist already differs, and
``make final`` gave new layouts of both products:

.. list-table::
   :header-rows: 1

   * - Figure (flow's own reports)
     - Release 2.0's layout (833 ps)
     - ``tl1_slice`` (800 ps)
     - ``tl1_slice_wide`` (800 ps)
   * - ``6_final.odb`` SHA-256
     - ``9e4f73f5``
     - ``3f268b86``
     - ``55d23c16``
   * - synthesized cells (flow note)
     - 51,459
     - 52,403
     - 52,544 (outline)
   * - cells after routing, SLVT share
     - 60,151, 8.2%
     - 61,261, 4.7%
     - 60,626, 3.8%
   * - setup / hold worst slack at the finish stage
     - +69.7 / +6.4 ps
     - +57.3 / +4.2 ps
     - +66.6 / +4.5 ps
   * - time of ``make final``
     - 225 s
     - 199 s
     - 197 s

The base layout is built at the grade's 0.909 ns, the derivative at 1.0 ns,
as before. No flow script or setting changed.

Sign-off runs
=============

``signoff run -j 8 signoff/NAME.toml --record``, one whole run at a time:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Commit
     - Verdict
     - Time
   * - ``tl1_slice_1100mhz``
     - 9030467
     - SIGNOFF PASS, 29 passed (lock among them); not applicable: frozen,
       antenna, rebuilt, levels, record
     - 1,872 s
   * - ``tl1_slice``
     - d927c76 (9030467 with the records table and ``signoff/pending``)
     - SIGNOFF PASS, 29 passed (lock among them)
     - 1,671 s
   * - ``tl1_slice_wide``
     - d927c76
     - SIGNOFF FAIL: 28 passed, crossings failed
     - 2,300 s
   * - ``tl1_slice_wide``
     - 4a78c6a
     - SIGNOFF PASS, 29 passed (lock among them)
     - 2,039 s

The derivative's first run failed one item of the crossing check: the scan
stitcher now ends one ``l2_clk`` chain on ``u_l2_link.l2_fill_credit``, which
drives ``scan_out[14]``, and the functional mode's entry for the last flops of
the L2 chains did not name it. Commit 4a78c6a adds it to that entry, with the
same reason as the other chain ends; the floorplan check, which reads the
entry, passes on the placed layout.

Figures
=======

Sign-off's own figures, from the runs above; release 2.0's and 2.1's from
runs 31 and 36, under the 833 ps bound.

.. list-table::
   :header-rows: 1

   * - Figure
     - 2.0 at 1.0 / 1.1 GHz (run 31)
     - ``tl1_slice`` / ``tl1_slice_1100mhz`` now
     - 2.1 (run 36)
   * - worst crossing path (setup against the bound, SS)
     - +128.2 ps against 833 ps
     - +87.0 ps against 800 ps
     - +133.0 ps against 833 ps
   * - setup slack at SS, ``func``
     - +128.2 / +84.4 ps
     - +87.0 / +65.9 ps
     - +92.7 ps
   * - setup slack at SS, ``shift``
     - +128.2 ps
     - +87.0 ps
     - +133.0 ps
   * - hold slack at FF
     - +6.3 ps
     - +0.12 ps
     - +2.6 ps
   * - power at the power virus, TT
     - 117.29 / 127.05 mW
     - 117.09 / 126.98 mW
     - 119.09 mW
   * - leakage at TT
     - 1.66 mW
     - 1.64 mW
     - 1.11 mW
   * - static drop VDD / VSS, table's bump phase
     - 9.1 / 14.7, 9.2 / 16.1 mV
     - 7.9 / 15.2, 8.0 / 16.6 mV (2.38%)
     - 7.5 / 14.7 mV
   * - the same, swapped phase at 1.1 GHz (``make views``)
     - 15.0 / 10.3 mV
     - 14.9 / 7.6 mV (2.13%)
     -
   * - 1.25 times the power, worst rail at 1.1 GHz
     - 2.88%
     - 2.97% (VSS, table's phase)
     -
   * - standard-cell area, wire length
     - 9,964 um2, 847,324 um
     - 10,057 um2, 827,152 um
     - 10,031 um2, 849,026 um
   * - mutants, all / control
     - 96.7% / 100%
     - 96.7% / 100% (mutant 20 survives)
     - 96.7% / 100%

At 1.0 GHz the worst setup path of the functional mode is now the crossing
itself, a fill beat into the response data: ``u_l2_link.g_beat[5].beat_data[4]``
to ``u_retire.u_rsp_out.rsp_data[260]``, arrival 690.1 ps against 777.2 ps
(800 ps less the register's setup). The worst hold path at FF is
``scan_in[9]`` to the first flop of its chain, +0.12 ps. The flow's own
extraction read it at +6.7 ps, because it puts the port budget's reference
register's clock 4.2 ps later than sign-off does, so the routed ECO's 3 ps
hold margin did not reach it.

Own checks on the base layout (``make power-workloads``, ``make checks``)
---------------------------------------------------------------------------

All passed. ``core_clk`` insertion at SS: mean 219.3 ps, latest 241.0 ps,
skew 35.6 ps; ``l2_clk``: mean 228.2 ps, latest 242.7 ps, skew 36.4 ps. Both
latest registers are now under the plan's 250 ps target, so release 2.0's two
clock-insertion rows left ``signoff/pending``. Port registers within -11.3 to
+8.7 ps (``core_clk``) and -22.0 to -14.7 ps (``l2_clk``) of the mean. SLVT
4.7% of 60,701 cells; 60,713 placed instances (the plan's 59,603 within
1,500); utilization 52.0% placed, 53.0% routed; 20 chains of 706/705 and
681/680 flops, all 383 clock gates opened by ``scan_en``; no unknown output
after reset; recovery targets met (1,128 hold buffers, 90.6% of flops gated,
idle cell power 4.58 mW). Power of the three workloads: 117.75 mW on the
power virus, 0.57% over sign-off's 117.09 mW. Narrowest port paths at SS:
``rsp_data`` +172.3 ps at 1.0 GHz and +81.3 ps at 1.1 GHz, ``rsp_ready``
+176.5 / +85.5 ps, ``mmu_req_asid`` +208.7 / +117.7 ps, ``l2_inv_line``
+197.6 ps.

Views of the base layout (``make views``): 21 views of layout ``3f268b86``;
the timing models agree with the routed design's port paths within 0.60 ps
at SS, 0.40 ps at TT and 0.30 ps at FF (5,964 figures of 1,491 ports), and
the check fails, as it must, on the slow model against the fast corner's
paths (5,811 figures differ). The first attempt stopped at the drop maps,
because this machine's Python lacked matplotlib; it was installed and the
views were made again.

The derivative (commit 4a78c6a)
===============================

Whole run: SIGNOFF PASS, 29 passed. Setup at SS +77.8 ps in ``func`` (own
target +20 ps met) and +116.3 ps in ``shift``, the worst crossing path (a
fill beat into the response data) at +116.3 ps against 800 ps; hold at FF
+3.9 ps; power 119.78 mW; static drop VDD / VSS in the table's phase 8.9 /
14.8 mV (1.27 / 2.11%); standard-cell area 10,020 um2; wire 851,990 um;
synthesized cells 52,544.

``make PRODUCT=tl1_slice_wide power-workloads`` passed (120.57 mW on the
power virus, 0.66% over sign-off's). ``make PRODUCT=tl1_slice_wide views``,
with its IR report taken from a power and IR run of the same layout
(``--only power,ir``), stopped at the slow timing model: 1 of 5,964 figures
differs by more than 3 ps, ``req_valid`` hold fall, model 116.5 ps against
110.7 ps flat (5.83 ps). The derivative's views of this layout are not
finished. Its clock-tree, port register
and other own checks (``make checks``) were not run on this layout.
