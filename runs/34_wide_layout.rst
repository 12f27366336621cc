=================================================
Run 34: the wide-bank derivative's first layouts
=================================================

The derivative ``tl1_slice_wide`` was built with ``make
PRODUCT=tl1_slice_wide final`` at 8 threads, from synthesis at 1.0 ns to
GDS, in its own build folder. Four layouts were built. All four share the
synthesized netlist, the floorplan and the placement (the same DEF each
time), and differ only from the clock tree stage on.

Floorplan and placement
=======================

The floorplan places the four 256-bit macros in two rows of two, each row's
pair facing one pin channel 40 um wide macro to macro, within release 2.0's
array box (commit d3e8302). The floorplan check passed every item, among them
``1544 pins equal to release 2.0's in name, layer, shape and place`` against
release 2.0's floorplan DEF. One L2 scan chain of this placement ends on an
invalidation input register, which the derivative's scan_out crossing entry
names beside release 2.0's fill registers (commit 17ba0cf).

Synthesis at 1.0 ns gave 52,645 cells, 13,939 of them registers. Placement
gave 57,098 cells, 7,009 taps, 8 macros and 560 spare cells, 52% utilization,
and SLVT 4.6% of cells. The placement density map
(``runs/tl1_slice_wide_density.png``) shows the logic in the pin channel,
in the east strip, in the north strip under the L2 pins, around the tag
macro and in the north-west corner, as release 2.0's does, with the
south-west third of the core nearly empty: no port and no macro pin lies
there, so placement draws nothing to it.

The first global route of the derivative was short of tracks on 5,149 gcell
edges, against 10,773 for release 2.0's layout, and ended without overflow.
The global router's tightest area over the whole die lay in the pin channel
between the two macro rows, at (111.7, 124.3) to (114.0, 126.5) um, at 119%
of what detailed routing can fill, with 5.8% of the die above 100%, the same
shares as release 2.0's tightest area at (158.5, 141.4) um. Detailed
routing ended with no violation.

Clock trees
===========

.. list-table:: Routed layouts, the flow's figures and ``make
   check-clock-tree`` (slow corner, arrivals midway between early and late)
   :header-rows: 1

   * - Layout
     - Tree stage
     - Leaves lifted
     - ``core_clk`` latest / skew (ps)
     - ``l2_clk`` latest / skew (ps)
     - Setup / hold (ps)
   * - w1
     - data macros on a copy of the nearest leaf, lift aim 250 ps
     - 25
     - 267.6 / 54.5
     - 246.3 / 41.4
     - +52.5 / +3.2
   * - w2
     - data macros from the level above a leaf, ``core_clk`` aim 245 ps
     - 67
     - **296.3 / 87.6**, 9 port registers over 30 ps
     - 241.5 / 36.9
     - +76.3 / +4.0
   * - w3
     - data macros from the level above a leaf, aim 250 ps
     - 20
     - 264.9 / 53.8
     - 249.4 / 43.8
     - +54.6 / +8.7
   * - w4
     - as w3, and a leaf left alone behind a lifted parent is lifted too
     - 21
     - 253.3 / 43.3
     - 246.5 / 41.9
     - +72.4 / +3.2

In w1 the latest ``core_clk`` sinks were five flops of translation-cache
entry 4 at 267.6 ps and the clock pins of banks 0 and 1 at 261 and 262 ps.
The data macros were hung by the tree stage on a copy of the nearest leaf,
driven from that leaf's parent net, whose driver stood 72 um west of the
channel. Clocked from the level above a leaf, as the tag, miss FIFO and
reverse-map macros are, the four macros arrive from 23 ps before to 2 ps after the mean in
w3 and w4 (commit 7d29c42). A lower ``core_clk`` lift aim, tried in w2, lifted
67 leaves, and some of them landed on parents far from their sinks, so that
the latest sink moved to 296 ps and the skew passed its cap. The aim stays at
250 ps.

In w3 the five flops of entry 4 stayed latest. Their gated branch had six
leaves behind a BUFx24; five were lifted, and the sixth, estimated just under
250 ps at the tree stage, kept the buffer's stage alone and arrived at 265 ps
routed. In w4 a leaf left alone behind a parent whose other leaves were
lifted is lifted too, and the parent is removed (commit 9123423,
``CLOCK_LIFT_LONE``, set for the derivative alone). It took that one leaf,
and the skew target of 50 ps is met. The latest ``core_clk`` sinks are now
the link registers of sets 63 and 61 behind their gates, at 253.3 ps, 3.3 ps
over the plan's 250 ps target, as release 2.0's are at 251.8 ps. The caps of
350 ps and 80 ps hold on both clocks, and the port registers lie within
-20.0 to +7.2 ps (``core_clk``) and -23.3 to +18.5 ps (``l2_clk``) of the
mean, within 30 ps. Layout w4 is the derivative's layout.

Routing over the array
======================

``make PRODUCT=tl1_slice_wide array-usage`` on w4's routed DEF lists the
fullest 5.4 um windows of the routed wires on each layer's own direction,
against the layer's tracks. The power grid's straps and landings count as
free tracks, so the figures are low by their share.

.. list-table::
   :header-rows: 1

   * - Layer
     - Fullest window over the array
     - Fullest window over a data macro
   * - M4
     - 77% at (113.4, 91.8) um, in the channel
     - 45%, at a macro's edge
   * - M5
     - 81% at (91.8, 129.6) um
     - 54%
   * - M6
     - 81% at (108.0, 91.8) um, in the channel
     - 67%
   * - M7
     - 92% at (124.2, 113.4) um, in the channel
     - 63%

The fullest windows lie in the pin channel, beside the macros' read-data
pins, where the read wires rise from M4 and spread north before they cross
the east macro. Over the macros M6 takes at most 67% of its tracks in any
window, so the read data did not crowd into the read band.

Wire by net class
=================

``make PRODUCT=tl1_slice_wide wire-classes`` compared w4's routed wire with
release 2.0's layout (rebuilt in run 35), net class by net class. Both totals
equal their sign-off figures.

.. list-table:: Routed wire (um)
   :header-rows: 1

   * - Class
     - Release 2.0
     - Derivative
     - Change
   * - data
     - 501,290
     - 518,948
     - +17,658
   * - of it ``u_data_banks``
     - 163,746
     - 188,014
     - +24,267
   * - of it ``u_l2_link``
     - 61,746
     - 47,681
     - -14,064
   * - placement and timing repair
     - 261,689
     - 259,150
     - -2,539
   * - clock trees
     - 42,799
     - 40,323
     - -2,476
   * - scan chains
     - 17,179
     - 5,448
     - -11,730
   * - scan enable tree
     - 18,698
     - 18,685
     - -13
   * - clock-gate enables
     - 5,131
     - 5,940
     - +809
   * - total
     - 847,324
     - 849,026
     - +1,702

The banks' own nets grew by 15%: each row's read and write data now run to
and over a macro twice as wide, where release 2.0's two columns of each
pair met their own channel. The L2 link's nets shrank, and the scan chains
are shorter (13,919 hops, 66,353 um from each flop's output to the next
flop's scan input against 96,455 um), so the total stays within 0.2% of
release 2.0's.
