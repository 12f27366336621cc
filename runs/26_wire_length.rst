=======================================
Run 26: routed wire length by net class
=======================================

The routed wire length grew 16% from release 1.0.1 to release 1.1 (744,540 to
867,119 um), and the cause had not been traced. ``make wire-classes`` splits a
routed layout's wire by net class and compares two layouts. It was run on the
routed DEFs of releases 1.0.1, 1.1 and 1.2, and on one trial layout, at commit
008a15b. The per-net totals equal the sign-off command's ``wire_length_um``
to the last digit for all three releases (744,540.492, 867,119.005 and
867,153.008 um), layer by layer and in via count. Power nets are special nets
and are left out.

Each net takes the first class that matches. Clock nets are traced from
``core_clk`` and ``l2_clk`` through buffers, inverters and the clock gates.
The scan-enable tree is traced from ``scan_en`` to every SE pin. A net with a
clock-gate enable load is an enable. Scan-only nets are those whose every load
is an SI pin, a ``scan_out`` port or a buffer that leads only to those. A net
that is both a functional Q net and an SI net stays in its functional class,
and its SI-only branch is measured on the routed tree and reported apart.
Repair nets are those driven by, or feeding only, the flow's ``hold``,
``rebuffer``, ``load_slew``, ``input`` and ``output`` cells. Data nets are
given the unit of their driver where it is named, else the majority unit of
the nearest named cells within six levels.

Result
======

.. list-table:: Routed wire by class (um), the trial being release 1.1 with
                chains in y order
   :header-rows: 1

   * - Class
     - 1.0.1 nets
     - 1.0.1 wire
     - 1.1 nets
     - 1.1 wire
     - Change
     - Trial wire
   * - clock nets
     - 1,385
     - 38,607
     - 1,671
     - 42,181
     - +3,574
     - 45,940
   * - clock-gate enables
     - 18
     - 2,272
     - 360
     - 7,254
     - +4,982
     - 7,580
   * - scan-only nets
     - 4,431
     - 4,321
     - 565
     - 19,786
     - +15,465
     - 5,526
   * - scan-enable tree
     - 886
     - 19,005
     - 426
     - 19,733
     - +728
     - 19,424
   * - repair and hold buffer nets
     - 10,579
     - 258,438
     - 8,731
     - 267,244
     - +8,806
     - 274,832
   * - data nets
     - 55,309
     - 421,694
     - 50,658
     - 510,385
     - +88,691
     - 458,443
   * - of data, ``u_l2_link``
     - 5,438
     - 30,118
     - 5,119
     - 68,643
     - +38,525
     - 34,956
   * - of data, ``u_data_banks``
     - 6,105
     - 140,182
     - 5,966
     - 163,330
     - +23,147
     - 151,540
   * - of data, ``u_tag_probe``
     - 15,236
     - 92,785
     - 15,824
     - 106,399
     - +13,614
     - 109,669
   * - of data, ``u_retire``
     - 23,805
     - 138,709
     - 20,198
     - 147,976
     - +9,266
     - 140,702
   * - other (ties, unloaded)
     - 193
     - 204
     - 347
     - 536
     - +332
     - 539
   * - total
     - 72,801
     - 744,540
     - 62,758
     - 867,119
     - +122,579
     - 812,283

By layer the growth is M3 +31.9k, M5 +32.4k, M6 +30.1k, M7 +25.1k, M4 +5.6k
and M2 -2.6k um, with 23,815 more vias. The nets got longer, not more
numerous.

Cause
=====

Since release 1.1 the scan stitcher orders each half slab by clock gate (so
that neighbours on a chain share a gate's edge and need no hold buffer), where
release 1.0.1 ordered it by y. The chains are stitched after global placement
and before the timing-driven placement, which then pulls flops along them. To
measure this alone, release 1.1's sources were built to a routed layout with
only the stitcher's y order put back (the gate order of commit 9a38bd9 undone
in a local copy of ``flow/scan_stitch.tcl``, not committed). The trial routed
812,283 um, so the gate order costs 54,836 um, 45% of the growth. To make sure
that the trial differs from release 1.1 only in that order, release 1.1 was
rebuilt from commit 20ef1dc with the same four threads, and its
``3_place.def`` and ``6_final.def`` equal the release's byte for byte.

.. list-table:: Scan hops, from each flop's QN to the next flop's SI
   :header-rows: 1

   * - Figure
     - 1.0.1
     - 1.1
     - Trial
   * - Sum of hops (um)
     - 39,122
     - 98,702
     - 51,610
   * - Hops over 20 um
     - 233
     - 1,044
     - 458
   * - Hops in ``u_l2_link`` (um)
     - 11.8k
     - 66.0k
     - 14.1k
   * - Scan wire, scan-only nets and SI branches (um)
     - 19.3k
     - 60.2k
     - 28.8k
   * - Hold buffers
     - 6,185
     - 1,302
     - 3,522

The growth is in placement, not routing detours. For data nets whose pins are
unchanged since placement, the half-perimeter at placement is 377k um in
1.0.1, 442k in 1.1 and 384k in the trial, while the routed-to-placed ratio
moves only from 1.036 to 1.065. The fill-beat flops of ``u_l2_link`` show it
most: their functional Q nets, without the SI pins, spread from 21.4k to 39.9k
um. The gate order trades this wire for about 2,200 fewer hold buffers.

The other 67,743 um come from the rest of release 1.1 taken together. Clock
gating shows directly (clock nets +7.3k um and enables +5.3k um, with 382
gates against 18). Data grew 36.7k um, mostly in ``u_tag_probe`` and
``u_data_banks``, and repair 16.4k um, where the placer's kept repairs
(``rebuffer``, -175k um) gave way to ``load_slew`` trees (+191k um). Data and
repair are tangled, because buffering moves wire between the two classes.
Splitting this part among the gated RTL, the placer's repair setting, the
spares, the early SRAM clocks and the scan-enable tree would take one trial
each, and none was run.

Release 1.2 adds 34 um to release 1.1: 24.5 um on two spare-cell nets, 10.2
um on one ``load_slew`` net and -0.8 um on one ``u_cfg`` net.

Not run
=======

The trial layout was not signed off, and its setup slack was not read. The
distances and half-perimeters use the centres of the pin shapes. The
``rebuffer`` class is placement repair in release 1.0.1 and repair after the
clock tree in 1.1, so the two rows are not the same step. The script was seen
to stop on a DEF cut at line 1,500,000, a missing netlist, a DEF that does
not match its netlist, and a total 16% away from the sign-off figure.
