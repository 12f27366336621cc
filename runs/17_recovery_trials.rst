===================================================
Run 17: recovery trials of release 1.1
===================================================

Run 16 measured where release 1.0.1 spends cells without function. These
trials took the causes it found one at a time, on the gated RTL of commit
2226f31 and the flow as it stood at each step, with the router at 4 to 8
threads. Each trial ran the flow from synthesis to the finished layout.
Figures are the flow's own unless a column names sign-off, whose slack and
electrical checks (``signoff run --only slack,clocks,electrical``, in a
folder of their own) were run on four of the layouts.

Clock gating
============

The RTL gates every large register group that loads under an enable
(section Clocks of the plan), one gate for each leaf-sized slice. Synthesis
gave 51,831 cells against 56,360, because the hold multiplexers of the gated
registers go, and 382 gates. The locked bench passed with its figures
unchanged (``--only design,bench``), and coverage, the register check and
the mutant bars passed (``--only coverage,mutants,rtl``). Of the 13,875
flops, 12,562 (90.5%) are behind a gate, against 6,154 (44.4%) in release
1.0.1. No group was left ungated for timing: the worst path of release 1.0.1
ended at ``line_link``, and with a gate for each set its enable reaches the
gate through the set decode alone.

Trials
======

.. list-table:: Trials on the gated RTL (buffers in the routed layout)
   :header-rows: 1
   :widths: 4 36 9 10 10 11 10 10

   * - No.
     - Change
     - Hold buffers
     - Placement repair
     - Timing repair
     - Standard cells
     - Setup SS (sign-off)
     - Hold FF (sign-off)
   * - 1
     - chains ordered by clock gate, ``HOLD_MARGIN`` 15 to 5 ps
     - 2,730
     - 7,003 at placement
     - none
     - 64,133
     - not run
     - not run
   * - 2
     - tag, miss FIFO and reverse maps clocked one level early, ``scan_in``
       counted from the mean arrival in ``func`` too
     - 1,550
     - 6,851
     - none
     - 63,028
     - +98.4 ps
     - -6.2 ps at ``scan_in[6]``
   * - 3
     - spare cells, the ECO stage, via resistance in the flow's extraction
     - 1,374
     - 6,799
     - none
     - 62,644
     - +57.7 ps
     - +8.0 ps
   * - 4
     - as 3, fractional AOI and OAI sizes free in synthesis
     - 1,676
     - 9,504
     - none
     - 65,657
     - not run
     - not run
   * - 5
     - as 3, placement keeps no repairs, scan enable tree
     - 1,736
     - 2,251
     - 1,996
     - 61,241
     - not run
     - not run
   * - 6
     - as 5, fractional AOI and OAI sizes free in synthesis
     - 2,223
     - 3,518
     - 3,854
     - 64,976
     - not run
     - not run
   * - 7
     - as 5, ``HOLD_MARGIN`` 0
     - 1,670
     - 2,222
     - 2,062
     - 61,217
     - not run
     - not run
   * - 8
     - as 5, ``HOLD_MARGIN`` -1 ps, ECO margin 3 ps
     - 1,302
     - 2,235
     - 2,066
     - 60,861
     - +56.9 ps
     - +6.9 ps
   * - 9
     - as 8 with the placement's repairs kept
     - 1,246
     - 6,046
     - 5
     - 62,292
     - not run
     - not run
   * - 10
     - as 8, the tree builder allowed to copy clock gates
     - stopped
     - stopped
     - stopped
     - stopped
     - not run
     - not run
   * - 11
     - as 8, the AOI and OAI sizes xp5 and xp67 free in synthesis
     - 1,106
     - 3,506
     - 3,805
     - 63,906
     - not run
     - not run

Standard cells leave out the macros and the 560 spare cells of trials 3 to
11. Trials 1 to 7 counted repair buffers by name: ``load_slew`` in the
placement column, and ``rebuffer`` there too while the placer kept its
repairs (trials 1 to 4), else in the timing column. Trials 8 to 11 counted
them by the stage that made them, as the recovery check does.

Hold buffers
============

Trial 1 ordered each chain half by clock gate, so that neighbours share a
gate's edge, and cut the flow's hold margin to 5 ps. Hold buffers fell from
6,185 to 2,730, of which 793 sat on the tag macro's write data and 248 behind
``scan_in``. The tag macro, the miss FIFO and the reverse maps take their
inputs from registers beside them and need 50 ps of hold, so trial 2 hung
them on the level above their leaf, which also gave the tag path the time. In
``func`` the scan inputs were counted from the ideal clock edge, so the
chains' first flops waited the whole tree's delay. Both fixes took the count
to 1,550, and setup at SS in ``func`` reached +98.4 ps at sign-off.

Sign-off then failed hold by 6.2 ps at ``scan_in[6]``, where the flow read
+1.2 ps. The flow's extraction gave the vias no resistance, because the
technology LEF has none, while sign-off sets the platform's values. With the
same values (trial 3) the flow read hold within 0.2 ps of sign-off. The ECO
stage (``flow/eco.tcl``) repairs hold on that extraction after detailed
routing. Trial 8 then stopped the padding of ends that meet narrowly before
routing (``HOLD_MARGIN`` -1 ps, which the router documents as the way to end
it) and left the misses to the ECO, which added 143 buffers: 1,302 in all.

Placement repair
================

Run 16 found 884 repair cells on ``scan_en`` alone. A clustered tree of its
own (``flow/scan_enable_tree.tcl``) carries the net with 390 to 425 buffers.
Most of the other repair cells were kept by the timing-driven placement,
1,460 of them in release 1.0.1 on nets that broke no limit. With
``PLACE_KEEP_REPAIRS`` 0 (trial 5) the placer times with its repairs and
keeps none. Repair after placement buffers for slew and load only, and the
setup repair after the trees buffers what still fails. The placement repair
buffers fell to 2,235 and those of timing repair after the trees came to
2,066, 4,301 in all against 6,799 in trial 3. Setup at SS in ``func`` was
+56.9 ps at sign-off in trial 8, held by the head set's state select,
against +57.7 ps in trial 3, held by the link update into set 26 (its data
pin and, 0.4 ps behind, its gate's enable).

Inverters behind QN
===================

Synthesis puts an inverter behind a flop's QN wherever the logic needs the
true value, because the kit has the inverting complex gates (AOI and OAI) in
fractional sizes only, which synthesis does not use. Freeing them in
synthesis folded about 2,900 of the inverters into logic (trials 4 and 6),
and freeing only the stronger xp5 and xp67 sizes folded 2,200 (trial 11).
Every register kept its polarity, and the equivalence check and the register
check passed on the synthesized netlist. In layout, each time, the weak gates
drove loads that repair then buffered: trial 11 added 1,271 placement repair
and 1,739 timing repair buffers for 2,210 inverters fewer, and its
placement repair exceeded 3,000. None of the three attempts is taken, so the
6,186 inverters of the routed layout stay (section Size of the plan).

Clock trees
===========

The tree builder can copy clock gates so that each copy drives one leaf
(trial 10). Its tree step had not ended after 20 minutes at 6 threads,
against about 2 minutes without copies, and the trial was stopped. The
plan's targets of 250 ps latest register and 50 ps skew on ``core_clk``
stay open, and ``l2_clk``'s latest register is now over 250 ps too (run 18
gives the figures).

Not run
=======

Sign-off's power and IR checks were run on trial 8's layout only (run 18
repeats them on the release layout). Trials 4 to 7, 9 and 11 were judged on
the flow's figures alone. The layouts of trials 1 to 11 were not kept.
