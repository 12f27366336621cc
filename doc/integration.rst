=====================
Dolly-TL1 integration
=====================

``tl1_slice`` is the texture L1 cache slice of the GPU, one per shader
multiprocessor, so you place 96 copies. Each is a hardened flat block on
ASAP7 with its own clock trees, scan chains and power grid up to M9. The GPU's
power bumps land directly on the slice's M9 straps. This guide gives what you
need to place, connect, clock, test and power the slice. The ports and their
protocols are specified in the Dolly-TL1 interface, and the design behind
them in the Dolly-TL1 plan.

Release 2.2 is the slice closed for two core clocks in one layout on the
frozen outline, with every path between the two clock domains bounded at the
plan's 800 ps: it is signed off at 1.0 GHz under the specification's limits
(``tl1_slice``) and at 1.1 GHz under the speed grade's (``tl1_slice_1100mhz``,
0.909 ns at SS). The L2 clock stays at 1.2 GHz and scan shift at 100 MHz. The
outline, pins, ports, protocols, power grid and bump sites are those of
release 1.1 and 1.2, and the hit latency stays 4 cycles. Its RTL is release
2.0's: against release 1.2 the reverse map holds a one-hot copy of its
compare set and the retire stage decodes its two candidates in parallel, the
translation sequencer's unreachable arm is gone, and the allocation enable
resets to 0 in the RTL (as release 1.2 made it in metal). Release 2.0 was
laid out under a crossing bound of 833 ps; release 2.2's constraints bound
the crossings at 800 ps, and its clock trees, scan chains, spare cells and
every placed cell are new. Setup slack at SS is +87.0 ps at 1.0 GHz, where
the worst path is a crossing against its 800 ps bound, and +65.9 ps at
1.1 GHz in the functional mode, and hold slack at FF is +0.12 ps. The rule
deck found no marker beyond the stock blocks' rules, and LVS is clean, traced
from the GDS's metal and vias to the cells' pins, because the kit has no LVS
deck. The README names the commit of release 2.2 and the runs that signed it
off, and the views' manifest gives the fingerprint of the layout that they were
built from. A figure in this guide comes from run 41 (release 2.2's release
call at both clocks) unless it names another run. The port budget
table's model columns still give release 1.0.1's slow model (run 10).

The derivative ``tl1_slice_wide`` builds each data bank from one 256-bit macro
and is otherwise placed, connected, clocked, tested and powered as release
2.2 at 1.0 GHz; release 2.2 holds both products. Section Derivative with wide data banks gives its views.

Hand-off views
==============

``make views`` writes the views of release 2.2 into ``build/views/``, and
``make signoff-slice`` builds them after the two sign-off runs (``make
signoff`` makes that call and the derivative's). Each text view starts
with a header that names the commit it was built from and the fingerprint of
the layout, and ``tl1_slice.manifest`` lists every view with its SHA-256. The
constraints come for three modes: ``func`` at 1.0 GHz, ``func_1100mhz`` at the
grade's 0.909 ns, and ``shift``. The activity and the IR report are those of
the grade, the higher power.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``tl1_slice.gds``
     - merged layout. The SRAM macros are empty cells, because the kit's
       memories have abstracts only.
   * - ``tl1_slice.lef``
     - abstract: size, signal pins on their edges, M1 to M8 blocked over the
       whole block, and the M9 straps as ``VDD`` and ``VSS`` pins
   * - ``tl1_slice_pins.csv``
     - every pin with its edge, layer and position
   * - ``tl1_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of each corner (SS, TT and FF), written with that corner
       alone and from constraints without driving cells
   * - ``tl1_slice.v``
     - routed netlist, fill and decap cells left out
   * - ``tl1_slice_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed netlist. The kit has one set of extraction
       rules, so the three files carry the same extraction.
   * - ``tl1_slice_func.sdc``, ``tl1_slice_func_1100mhz.sdc``,
       ``tl1_slice_shift.sdc``
     - constraints of each mode, the functional one at each core clock, with
       the port budgets resolved against the layout's mean clock arrival
   * - ``tl1_slice_power_virus.saif``
     - switching activity of the bench run ``+test=power_virus`` on the
       routed netlist at the grade's 1.1 GHz core clock, under the scope
       ``tl1_tb/dut``
   * - ``tl1_slice_power.rpt``
     - power at the typical corner with that activity (an estimate, section
       Power and IR drop)
   * - ``tl1_slice_ir.rst``, ``tl1_slice_ir.csv``,
       ``tl1_slice_drop_vdd.png``, ``tl1_slice_drop_vss.png``,
       ``tl1_slice_drop_swapped_vdd.png``, ``tl1_slice_drop_swapped_vss.png``
     - worst drop of each rail at the grade's power-virus power and at 1.25
       times, the ten worst hot spots of each rail and the drop maps, for
       both phases of the bump checkerboard. The table's phase comes from a
       sign-off run that is newer than the layout (without one the IR views
       are left out and the manifest says so), and the swapped phase from
       the power and IR checks that ``make views`` runs with
       ``signoff/power_sources_swapped.toml``.

Before a timing model is handed off, it is compared with the routed design's
own port paths at the same corner. On the release 2.2 layout (``make views``
in run 41) every one of the 5,964 setup, hold and clock-to-output figures of
1,491 ports agreed within 0.60 ps at SS, 0.40 ps at TT and 0.30 ps at FF, and
the manifest listed 21 views. The check fails, as it must, when the slow
model is compared with the fast corner's paths (5,811 figures differ by more
than 3 ps or 1%).

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Value
   * - die (the abstract's size)
     - 184.032 x 257.04 um
   * - core
     - 179.712 x 252.72 um at an offset of 2.16 um
   * - signal layers inside the slice
     - M1 to M7
   * - power layers
     - M8 (east-west straps) and M9 (north-south straps)
   * - pins
     - 1,542 signal pins, 0.024 um wide and 0.084 um deep, on M4 (east and
       west edges) and M5 (north and south edges)
   * - placed instances
     - 59,603 standard cells and macros, without 560 spare cells, 7,991
       taps and 103,928 fill and decap cells

Route nothing of your own over the slice. The abstract blocks M1 to M8, and
M9 carries the slice's supply straps, which the bumps contact.

.. list-table:: Pin map in run 10 (positions along the edge, from the south-west corner)
   :header-rows: 1
   :widths: 24 12 10 10 44

   * - Ports
     - Edge
     - Layer
     - Pins
     - Span (um)
   * - ``req_``
     - west
     - M4
     - 64
     - y 88.5 to 168.5, beside the tag macro
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_mask``, ``rsp_error``
     - east
     - M4
     - 7
     - y 127.5 to 129.5
   * - ``rsp_data``
     - east
     - M4
     - 1,024
     - y 1.0 to 256.0, in sector order from the south end
   * - ``mmu_``
     - north
     - M5
     - 69
     - x 4.1 to 40.9
   * - ``l2_``
     - north
     - M5
     - 333
     - x 41.9 to 165.9, ``l2_fill_data`` over x 59.3 to 165.6
   * - ``l2_clk``, ``l2_rst_n``
     - north
     - M5
     - 2
     - x 92.0 and 93.0
   * - ``scan_in[19:13]``, ``scan_out[19:13]``
     - north
     - M5
     - 14
     - x 77.0 to 107.0, on both sides of ``l2_clk``
   * - ``core_clk``, ``core_rst_n``, ``scan_en``
     - south
     - M5
     - 3
     - x 92.0, 91.0 and 93.0
   * - ``scan_in[12:0]``, ``scan_out[12:0]``
     - south
     - M5
     - 26
     - x 5.0 to 179.1, on both sides of ``core_clk``

``tl1_slice_pins.csv`` gives each pin's exact place. A mirrored copy moves
every pin and every bump landing with it. Section Power bumps and the M9 grid
gives the placements that the drop analysis covers.

Power bumps and the M9 grid
===========================

The GPU's bumps sit on a 50 um checkerboard over the slice. Each column
alternates VDD and VSS, and so does each row. VDD and VSS straps 2 um wide
interleave at a 6 um pair pitch on M9 (north-south) and on M8 (east-west) over
the whole core. Each bump's pad contacts only the M9 straps of its own rail
that lie under it, at points 2 um apart along each strap, so the current
enters each strap along the pad and not at one point. Because straps of both
rails lie everywhere, a bump finds straps of its rail under its pad wherever
it falls. In the abstract every M9 strap is a ``VDD`` or ``VSS`` pin, and
your bump connection lands on those pins under each pad.

.. list-table:: Bump centres in slice coordinates (um)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - y \\ x
     - 17.016
     - 67.016
     - 117.016
     - 167.016
   * - 228.52
     - VDD
     - VSS
     - VDD
     - VSS
   * - 178.52
     - VSS
     - VDD
     - VSS
     - VDD
   * - 128.52
     - VDD
     - VSS
     - VDD
     - VSS
   * - 78.52
     - VSS
     - VDD
     - VSS
     - VDD
   * - 28.52
     - VDD
     - VSS
     - VDD
     - VSS

.. list-table:: Grid figures
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - strap width and pair pitch, M8 and M9
     - 2 um, 6 um
   * - number of straps of each rail, M9 and M8
     - 30 and 42
   * - bump pad size
     - 20 um square, an assumption until the package drawing gives it
   * - feed points of the analysis
     - every 2 um along each M9 strap of the pad's rail under the pad, 320
       a rail
   * - straps of each rail under one pad
     - 3 or 4

Place each slice so that the GPU's 50 um bump grid passes through the bump
sites of the table above. Any orientation (R0, MX, MY or R180) and either
phase of the checkerboard is allowed. The array is centred on the slice, so a
mirrored copy meets the same sites, and only the rail of each site can
change. The eight placements therefore come down to two feed patterns, the
phase of the table and the swapped phase, and both have been analysed with
the sign-off command's power and IR checks.

.. list-table:: Placements and their static drop at the power-virus power, 1.0 GHz / 1.1 GHz
   :header-rows: 1
   :widths: 28 22 25 25

   * - Feed pattern
     - Placements
     - VDD, worst (at 1.25 times)
     - VSS, worst (at 1.25 times)
   * - phase of the table
     - R0 and MX with a VDD bump at the placed copy's south-west site, MY
       and R180 with a VSS bump there
     - 7.9 mV, 1.12% (1.41%) / 8.0 mV, 1.14% (1.42%)
     - 15.2 mV, 2.17% (2.71%) / 16.6 mV, 2.38% (2.97%)
   * - swapped phase
     - R0 and MX with a VSS bump at the placed copy's south-west site, MY
       and R180 with a VDD bump there
     - 13.6 mV, 1.94% (2.43%) / 14.9 mV, 2.13% (2.67%)
     - 7.5 mV, 1.07% (1.34%) / 7.6 mV, 1.09% (1.36%)

The first row is the whole sign-off runs of run 41 at each clock. The second
is the power and IR checks with ``signoff/power_sources_swapped.toml`` on the
same layout: at 1.1 GHz those of the views step in run 41, at 1.0 GHz a run
of the two checks alone on the same layout (run 41's record). The limit is
2.4% (16.8 mV) at the workload's power and 3% at 1.25 times, so each
placement keeps at least 0.2 mV of margin at 1.1 GHz (0.03% at 1.25 times)
and 1.6 mV at 1.0 GHz. Release 2.0 gave 16.1 and 15.0 mV at the worst points
at 1.1 GHz (run 31), and release 1.2 gave 14.6 and 13.7 mV at 1.0 GHz (runs
22 and 23) and 16.1 and 15.0 mV at 1.1 GHz (run 25). ``make feed-placements`` writes the feed points of all
eight placements and shows that each equals one of the two files that the
analysis reads.

Copies cannot abut, because the slice is 184.032 um wide and 257.04 um tall.
Place them on a pitch that is a multiple of 50 um, for example 200 um in x
and 300 um in y. A placement off the bump sites, or a pad other than 20 um,
needs its own IR run with the bumps where they fall.

Clocks
======

``core_clk`` enters in the middle of the south edge and ``l2_clk`` in the
middle of the north edge. They are asynchronous, and each has its own tree
inside the slice. The tree's targets are 250 ps insertion and 50 ps skew,
against caps of 350 ps and 80 ps that let you balance the slice with the
address unit and the filter, which share ``core_clk``.

.. list-table:: Clock trees in run 41 (insertion from the clock pin)
   :header-rows: 1
   :widths: 22 12 17 17 16 16

   * - Clock
     - Corner
     - Insertion, mean
     - Min to max
     - Skew
     - Port registers from the mean
   * - ``core_clk``
     - SS
     - 219.3 ps
     - 205.4 to 241.0 ps
     - 35.6 ps
     - -11.3 to +8.7 ps
   * - ``core_clk``
     - FF
     - 147.8 ps
     - not measured
     - 37.8 ps
     - worst 10.9 ps
   * - ``l2_clk``
     - SS
     - 228.2 ps
     - 206.3 to 242.7 ps
     - 36.4 ps
     - -22.0 to -14.7 ps
   * - ``l2_clk``
     - FF
     - 155.1 ps
     - not measured
     - 30.0 ps
     - worst 20.9 ps

The SS rows come from the project's clock check, which judges the plan's
targets, and the FF rows from the flow's finish report. The trees are the
same at both core clocks. The sign-off command's clock check measures
differently and passed with 230.4 ps of latency, 35.6 ps of skew, 34.4 ps of
clock slew at TT against 60 ps, and every port register within 22.0 ps of
its clock's mean arrival. The tag macro, the miss FIFO and the two reverse
maps hang on the level above a leaf of the ``core_clk`` tree, 17 to 39 ps
before the mean at SS, on purpose, and the clock check keeps them out of the
skew. Once the trees are built, the tree stage moves each leaf whose latest
sink arrives after 250 ps one level up its tree (run 30); in release 2.2's
layout it moved seven.

Clock gates are ``ICG`` cells in the RTL, 383 of them, each with its ``SE``
on ``scan_en``. They gate 12,626 of the 13,939 flops: the fill slots, the
response entries, each set's valid, LRU and link bits, the bypass rows, the
retire queue entries, the poison bits, the translation-cache entries, the
L2 request and invalidation slots and the reverse map's one-hot set copy. A gate drives at most one leaf of the
tree, except the fill slots' and the response entries' gates, which drive a
subtree. In the functional mode the sign-off timing checks each gate's
enable. In shift every gate is open.

The port budgets count from the mean clock arrival at the port registers. To
keep them, clock the port registers of the address unit, the filter and the
MMU at the slice's mean ``core_clk`` insertion, and those of L2 at its mean
``l2_clk`` insertion. Any difference comes out of the external delay of
that interface (section Port budgets). At SS the largest ``core_clk``
insertion, 241.0 ps, leaves 109 ps to the 350 ps cap, and the skew of 35.6 ps
leaves 44 ps to the 80 ps cap. For ``l2_clk`` the latest register, 242.7 ps,
leaves 107 ps, and the skew 36.4 ps. The latest registers of both clocks meet
the plan's 250 ps target, and the skew target of 50 ps is met. The timing models carry the insertion as the clock pin's
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs and count every
port arc from the edge at the clock pin.

Resets
======

``core_rst_n`` and ``l2_rst_n`` are active low and asynchronous at the pin.
Each goes through a two-flop synchronizer into its own domain, which enters
reset two or three rising edges of its clock after the pin falls and leaves
it two or three edges after the pin rises. Hold a pin low for at least one
full cycle of its domain's clock. You can drive the two resets independently,
and in either order.

.. list-table:: Control outputs during a reset of one domain alone
   :header-rows: 1
   :widths: 30 35 35

   * - Output
     - ``core_rst_n`` low
     - ``l2_rst_n`` low
   * - ``req_ready``, ``rsp_valid``
     - low
     - not affected
   * - ``mmu_link_up``
     - low, and for 16 core cycles after
     - not affected
   * - ``mmu_req_valid``
     - low
     - not affected
   * - ``l2_link_up``
     - low within four ``l2_clk`` cycles of the core domain entering reset,
       until 16 L2 cycles after the L2 side sees ``mmu_link_up`` high
       through a two-flop synchronizer
     - low, and for 16 L2 cycles after
   * - ``l2_req_valid``, ``l2_fill_credit``, ``l2_inv_credit``
     - low while ``l2_link_up`` is low
     - low while ``l2_link_up`` is low

A core reset drops every read not yet answered and both links. An L2 reset
drops only the L2 link, and every miss already sent to L2 then retires with
``rsp_error``. The Dolly-TL1 interface, section Resets, gives the whole
behaviour. In the functional constraints each reset pin is bounded by a 500 ps
maximum delay to its synchronizer, with no hold check. The timing models show
the resets as plain setup arcs, which you can replace by the same bound.

Bring-up
========

The allocation enable resets to 0 from release 1.2 on, so that the lines that
the boot firmware reads through the slice before the driver has set up its
address spaces do not stay in the cache. Until a ``SET_ENABLE`` with
``req_addr[0]`` = 1 is taken, every read is a no-allocate miss. Bring each
slice up as follows:

#. Release ``core_rst_n`` and ``l2_rst_n``, in either order.
#. Wait for ``req_ready``, and send the boot firmware's reads. They are
   answered correctly and allocate nothing.
#. Once the driver has set up its address spaces, send ``FLUSH_ALL`` and then
   ``SET_ENABLE`` with ``req_addr[0]`` = 1. The flush drops the translations
   that the firmware's reads left in the translation cache, because a
   no-allocate miss is still translated.

A core reset can come at any time, and each one clears the enable again. Send
``FLUSH_ALL`` and ``SET_ENABLE`` 1 after every core reset, not only at
bring-up. A slice that stays disabled answers every read at the fill rate,
about 40 GB/s against 128 GB/s of hits, and nothing at its ports shows it. An
L2 reset alone leaves the enable as it is. Release 1.1 and earlier reset the
enable to 1.

Port budgets
============

Every port is registered next to its pin. Each external delay below is
counted from the mean clock arrival at the slice's port registers, with a
``BUFx2_ASAP7_75t_L`` driving each input and 8 fF on each output.

.. list-table:: Budgets and the slow model of run 10
   :header-rows: 1
   :widths: 14 10 12 12 12 14 14 12

   * - Ports
     - Clock
     - External delay
     - Budget inside
     - Worst setup
     - Worst hold
     - Worst clock-to-output
     - Used inside
   * - ``req_``
     - core
     - 400 ps
     - 540 ps
     - 115 ps
     - 128 ps
     - 606 ps
     - 414 ps
   * - ``rsp_``
     - core
     - 450 ps
     - 490 ps
     - 150 ps
     - 122 ps
     - 610 ps
     - 418 ps
   * - ``mmu_``
     - core
     - 550 ps
     - 390 ps
     - -11 ps
     - 105 ps
     - 468 ps
     - 268 ps
   * - ``l2_``
     - L2
     - 420 ps
     - 358 ps
     - -14 ps
     - 178 ps
     - 424 ps
     - 217 ps

Setup and hold are the model's figures at an ideal clock edge and an ideal
data edge at the pin. Clock-to-output is the late figure at 8 fF, counted from
the edge at the clock pin. The last column is the larger of setup plus the
mean insertion at SS (222.9 ps for ``core_clk``, 230.7 ps for ``l2_clk``) and
clock-to-output with 5% derate less the mean insertion, against the budget
inside the slice from the Dolly-TL1 plan, section Timing budgets.

The models carry the budgets as follows. A setup or hold arc already holds
the slice's 5% on-chip variation, because a derate set at your level cannot
be applied to a check correctly. A clock-to-output arc leaves it out, so the
same ``set_timing_derate -early 0.95`` and ``-late 1.05`` that the slice's
constraints use applies it at your level. Clock uncertainty and port delays
are left out of all arcs. The
scan ports, the resets and ``scan_en`` have the maximum delays and case
analysis of the slice's constraints, which a timing model cannot hold. Time
them from ``tl1_slice_func.sdc`` and ``tl1_slice_shift.sdc``, or flat with
the netlist and the SPEF. No port path starts or ends at an SRAM macro, so no
port figure rests on the macros' typical-only views. At SS and FF any other
figure through a macro is an estimate.

At the 1.1 GHz grade the external delays stay in picoseconds, so the budget
inside the slice of each ``core_clk`` interface is 91 ps shorter, and the
``l2_`` budget does not change. The sign-off slack check of each
configuration times every port path against these budgets on the routed
layout:

.. list-table:: Budgets inside the slice and the worst port slack at SS in run 41
   :header-rows: 1
   :widths: 16 17 17 25 25

   * - Ports
     - Inside, 1,000 ps
     - Inside, 909 ps
     - Worst slack at 1.0 GHz
     - Worst slack at 1.1 GHz
   * - ``req_``
     - 540 ps
     - 449 ps
     - +291.7 ps (``req_ready``)
     - +200.7 ps (``req_ready``)
   * - ``rsp_``
     - 490 ps
     - 399 ps
     - +172.3 ps (``rsp_data``); ``rsp_ready`` +176.5 ps
     - +81.3 ps (``rsp_data``); ``rsp_ready`` +85.5 ps
   * - ``mmu_``
     - 390 ps
     - 299 ps
     - +208.7 ps (``mmu_req_asid``)
     - +117.7 ps (``mmu_req_asid``)
   * - ``l2_``
     - 358 ps
     - 358 ps
     - +197.6 ps (``l2_inv_line``)
     - +197.6 ps (``l2_inv_line``)

The response register and its clock gate stay at the east edge, and the
register is clocked within 8.7 ps of the mean ``core_clk`` arrival, inside the
30 ps that the budgets allow a port register (review finding 39).
The record of run 41 lists every port bus with its registers' clock offsets
from the mean and its worst slack at both clocks (``make port-registers``).

Scan
====

The slice has 20 scan chains. Each holds the flops of one clock, and its
ports lie on the edge of that clock's pin.

.. list-table:: Chains in run 41
   :header-rows: 1
   :widths: 11 13 28 10 24 14

   * - Chains
     - Clock
     - Ports
     - Edge
     - Flops
     - Polarity
   * - 0 to 12
     - ``core_clk``
     - ``scan_in[12:0]``, ``scan_out[12:0]``
     - south
     - 9,174, chains of 706 (0 to 8) and 705 (9 to 12)
     - true (0 to 8), inverted (9 to 12)
   * - 13 to 19
     - ``l2_clk``
     - ``scan_in[19:13]``, ``scan_out[19:13]``
     - north
     - 4,765, chains of 681 (13 to 17) and 680 (18 and 19)
     - inverted (13 to 17), true (18 and 19)

To shift, hold ``scan_en`` high and run both clocks at 100 MHz (10 ns). Drive
each ``scan_in`` bit after a falling edge of the chain's own clock and sample
``scan_out`` before the next rising edge. A chain of *N* flops returns a bit
*N* rising edges after it goes in. The scan flops have only an inverted
output, so a chain may return its pattern inverted, as the last column gives.
Every clock gate is an ``ICG`` cell whose ``SE`` pin is driven by
``scan_en``, so every gated clock runs while you shift, and in capture a gate
follows its functional enable. Hold ``scan_en`` low in functional operation.
In run 41 the project's scan shift check shifted a pattern through each chain
of the routed netlist, got it back with the length and polarity above, and
saw all 383 clock gates open. Within each half of a chain the flops of one
clock gate follow each other. The 70 spare flops are on no chain, and their
clock and inputs are tied low (section Spare cells). The shift mode's port
budgets are 3,000 ps on each side of a 10 ns cycle, counted like the
functional ones.

Spare cells
===========

For a later change in metal alone, 70 groups of spare cells stand on a
regular grid over the core, 25.7 um apart in x and 25.3 um in y, each moved
to the nearest free row space outside the macros and their halos. No point of
the core outside the macros is more than 24.2 um from a group. Each group
holds a ``NAND2x1``, a ``NOR2x1``, an ``INVx1``, a ``BUFx2``, an ``AO22x1``
(a 2:1 multiplexer with the inverter), an ``XOR2x1`` and an ``SDFHx1`` scan
flop, all regular Vt, and a ``TIELOx1`` whose net ties every input of the
group, the flop's clock included. Outputs are open. Their names begin with
``spare_`` and the group's number, and ``tl1_slice.v`` lists them. The
spares are left out of the placed count, the scan chains and the clock trees,
and the project's floorplan check measures their reach. To use a spare flop,
connect its clock to a leaf net of the right clock and check hold, because
the tree was not balanced for it.

Releases 2.0 and 2.2 place the same 70 groups by the same rule in their
layouts, and every spare cell is free: release 1.2's change, the one that took
``spare_28_ao`` into use, is now in the RTL.

The next change in metal alone runs as the ECO stage in ``eco/``. Give it
the change as patches to the RTL, the reference model and the testbench
(``ECO_PATCHES``), and the change's own sign-off configuration, design file
and limits (``ECO_CONFIG``, ``ECO_DESIGN``, ``ECO_LIMITS``); without patches
it stops. ``make eco-final`` patches a copy of the sources in the build
folder, synthesizes it, maps the difference onto the nearest free spare
cells, reroutes only the touched nets of the released routed database and
writes the GDS. ``make eco-signoff``, ``make eco-checks`` and ``make
eco-views`` then sign it off, check that no cell was added, removed or moved,
and write its views. The committed sources keep building the released
layout. Release 1.2 was made this way from release 1.1 (commit ``8973a6e``):
one spare cell and five nets.

Power and IR drop
=================

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Source
   * - power at the power-virus workload, typical corner, 1.0 GHz
     - 117.1 mW
     - sign-off power check of run 41 under ``tl1_slice``: 1.64 mW leakage,
       of it 1.55 mW in the macros
   * - the same at 1.1 GHz
     - 126.98 mW
     - sign-off power check of run 41 under ``tl1_slice_1100mhz``, with the
       macros at 5.5 and 3.3 mW
   * - release 1.2 at 1.0 GHz
     - 116.6 mW
     - run 22 (the layout of release 1.1, run 18)
   * - power density at 1.1 GHz
     - 2.80 W/mm2
     - over the 0.0454 mm2 core
   * - power of 96 slices at the power-virus workload at 1.1 GHz
     - 12.2 W
     - the second row, times 96
   * - standard cells at the power virus, sustained hits and idle, 1.0 GHz
     - 27.3, 21.4 and 4.6 mW
     - ``make power-workloads`` in run 41, typical corner (27.9, 22.7 and
       4.7 mW in release 2.0, 27.2, 22.3 and 4.7 mW in release 1.1)
   * - static IR drop, VDD and VSS, at the power-virus power, phase of the
       table, 1.0 / 1.1 GHz
     - 7.9 mV (1.12%) and 15.2 mV (2.17%) / 8.0 mV (1.14%) and 16.6 mV (2.38%); limit 2.4%
     - sign-off IR checks of run 41
   * - the same at 1.25 times that power
     - 1.41% and 2.71% / 1.42% and 2.97%; limit 3%
     - run 41, scaled linearly
   * - static IR drop with the swapped bump phase, 1.0 / 1.1 GHz
     - 13.6 mV (1.94%) and 7.5 mV (1.07%) / 14.9 mV (2.13%) and 7.6 mV
       (1.09%); at 1.25 times 2.43% and 1.34% / 2.67% and 1.36%
     - power and IR checks of run 41 with the swapped feed points

At idle, with both clocks running, both links up and no traffic, the clock
gates hold nearly every register, and the standard cells draw 4.6 mW. The
macros' views charge each clock edge whatever the enables, so the macros'
34.97 mW at idle is an upper bound that the real memories may undercut.

The IR report views hold the hot spots and drop maps of both bump phases at
the grade's power, from the grade's sign-off run and from the power and IR
checks that the views step runs with the swapped phase. The worst point of
each phase, on VSS in the table's phase and on VDD in the swapped one, lies
in the north-west corner at the miss FIFO macro and its clock leaf, where it
lay in release 1.2; the other rail's worst point lies at a leaf buffer of
the ``l2_clk`` tree in the middle of the core, at under 1.2%. The macros'
share of power and
drop is an estimate, because their views are typical-only abstracts. The
activity file ``tl1_slice_power_virus.saif`` comes from the bench run on the
routed netlist at 1.1 GHz, and ``tl1_slice_power.rpt`` gives the power of
that activity with the macros' Liberty power alone, while sign-off also
counts the plan's figure for each macro.

The static drop may be at most 3% on each rail at 1.25 times the power-virus
power, which is 2.4% at the workload's own power. The slice is one level and
the bumps land on its own M9, so the whole 3% belongs to the slice, measured
from the bump contacts down to the cells. In a hierarchy the 3% is
shared instead. Each level that the current crosses gets its own share, for
example the package and bumps, a top grid above the blocks and each block's
own grid, and the shares add up to 3%. Each level is then judged with ideal
sources at the pins of the level above it. Should you put a top-level grid or
redistribution layer between the bumps and the slice, give the slice a share
and check it against its M9 pins.

Derivative with wide data banks
===============================

``tl1_slice_wide`` builds each of the four data banks from one
``fakeram7_256x256`` macro in place of two ``fakeram_256x128`` macros, eight
macros in all against twelve. Its top module, ports, pins and their
positions, outline, abstract size, M9 straps, clocks, modes, port budgets and
scan ports are those of ``tl1_slice``, and its clock trees, scan chains and
spare cells are built by the same rules. This guide applies to it as it
does to ``tl1_slice`` at 1.0 GHz, except that the figures of run 41 belong to
``tl1_slice``'s layout. It is signed off at 1.0 GHz only, under the
specification's limits, so the 1.1 GHz grade, its constraints and its 909 ps
budgets do not apply. The kit gives the wide macro the timing and power tables
and the leakage of one 128-bit macro, so the derivative draws 0.53 mW less
leakage than ``tl1_slice``'s 1.64 mW at TT.

``make PRODUCT=tl1_slice_wide views`` writes the derivative's views into its
own build folder, ``build/wide/views/``, and ``make signoff-wide`` builds the
layout, signs it off and writes the views in one call. The files have the
names of ``tl1_slice``'s views, because the top module is the same, so keep the
two products' views in their own folders. As for ``tl1_slice``, each text view
names the commit and the layout's fingerprint, ``tl1_slice.manifest`` lists
every view with its SHA-256, and each timing model is compared with the
routed design's own port paths at its corner before it is written. In the
derivative's slow and typical models one figure lies beyond the check's 3 ps:
they ask ``req_valid`` to hold a falling edge 5.83 ps (SS) and 3.61 ps (TT)
longer than the routed design needs, 116.53 against 110.70 ps at SS (run 40).
The check lets that one figure stand because it errs on the safe side, and
the model's header names it; flat timing with the netlist and the SPEF gives
the figure that the design needs.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``tl1_slice.gds``
     - merged layout, with the SRAM macros as empty cells
   * - ``tl1_slice.lef``, ``tl1_slice_pins.csv``
     - abstract and pin list, with ``tl1_slice``'s size, pins and M9 straps
   * - ``tl1_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing model of each corner (SS, TT and FF)
   * - ``tl1_slice.v``
     - routed netlist, fill and decap cells left out
   * - ``tl1_slice_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of the routed netlist
   * - ``tl1_slice_func.sdc``, ``tl1_slice_shift.sdc``
     - constraints of ``func`` at 1.0 GHz and of ``shift``. There is no
       ``func_1100mhz`` mode.
   * - ``tl1_slice_power_virus.saif``
     - switching activity of the bench run ``+test=power_virus`` on the
       routed netlist at the 1.0 GHz core clock, under the scope
       ``tl1_tb/dut``
   * - ``tl1_slice_power.rpt``
     - power at the typical corner with that activity
   * - ``tl1_slice_ir.rst``, ``tl1_slice_ir.csv`` and the four drop maps
     - worst drop of each rail at the power-virus power and at 1.25 times,
       the hot spots and the drop maps, for both phases of the bump
       checkerboard. The table's phase comes from the derivative's sign-off
       run, if that run is newer than the layout, and the swapped phase from
       the power and IR checks that ``make views`` runs with
       ``signoff/power_sources_swapped.toml``.

The port budgets are the 1,000 ps column of section Port budgets. The bump
sites, the pad size and the feed points are ``tl1_slice``'s, because the
floorplan writes the same feed-point file for both products. The same eight
placements are allowed, and they come down to the same two feed patterns
(section Power bumps and the M9 grid), which the derivative's IR views cover.
Its drop analysis carries 13 mW for each wide macro on top of its Liberty
power, so that each bank draws the current of a bank of ``tl1_slice``, and the
limit is the same 2.4% at the power-virus power and 3% at 1.25 times. The
derivative's drop, timing and power figures come from its sign-off run and
stand in its views. Its release call (run 42) gave these:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Derivative at 1.0 GHz
   * - setup slack at SS, ``func`` / ``shift``
     - +77.8 / +116.3 ps; the worst crossing path +116.3 ps against 800 ps
   * - hold slack at FF
     - +3.9 ps, on a scan input of the tag probe's set state
   * - narrowest port paths at SS
     - ``rsp_ready`` +118.4 ps, ``rsp_data`` +128.9 ps, ``l2_fill_data``
       +151.4 ps
   * - ``core_clk`` / ``l2_clk`` insertion, mean and latest register
     - 229.3 / 243.3 ps and 227.1 / 238.2 ps
   * - port registers from the mean arrival
     - -13.6 to +9.2 ps (``core_clk``), -21.4 to +6.4 ps (``l2_clk``)
   * - power at the power virus, TT, with the macros' stated power
     - 119.78 mW (``tl1_slice`` at 1.0 GHz: 117.09 mW)
   * - leakage at TT
     - 1.11 mW (``tl1_slice``: 1.64 mW)
   * - worst static drop VDD / VSS, the guide's bump phase
     - 8.9 / 14.8 mV (1.27 / 2.11%)
   * - the same, swapped phase
     - 13.7 / 9.3 mV (1.96 / 1.33%)

Open items
==========

Run 10 closed every item that was open after run 05, and release 1.0.1
brought the testbench to every limit of the interface and analysed the drop
at every allowed bump placement (runs 12, 13 and 15). Release 1.1 met each of
its recovery targets (run 18). Release 1.2's bench kills every mutant of the
sign-off draw and overlaps core and L2 resets (runs 20 and 22), and the ECO
met each of its own targets (run 22). Release 2.0 closes the 1.1 GHz grade in
a new layout (runs 29 to 31), and release 2.2 lays it out again under the
plan's 800 ps crossing bound and meets the plan's clock-insertion target
(runs 39 and 41). The verification, the timing margins and the IR analysis
have the limits below.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Item
     - State
     - Effect on integration
   * - allocation enable after a core reset
     - A slice that is not sent ``SET_ENABLE`` 1 after a core reset answers
       every read as a no-allocate miss, about 40 GB/s, and nothing at its
       ports shows it (review finding 37).
     - Send ``FLUSH_ALL`` and ``SET_ENABLE`` 1 after every core reset
       (section Bring-up).
   * - drop margin
     - 16.6 mV on VSS (phase of the table) and 14.9 mV on VDD (swapped
       phase) at 1.1 GHz against 16.8 mV, and 2.97% at 1.25 times the power
       against 3%, with the 20 um pad assumed (run 41)
     - Check the drop again with the package drawing's pad, and place each
       copy on the bump sites of section Power bumps and the M9 grid.
   * - finding 17
     - The finding-17 case sends its sector miss at 12 offsets from the
       error retire, and only the fault run shows that one offset meets it.
     - none
   * - hold margin
     - +0.12 ps at FF, on ``scan_in[9]`` to the first flop of its chain in
       the shift and functional modes; the routed-design ECO repaired hold
       to 3 ps on its own extraction, which read this path at +6.7 ps. The
       derivative keeps +3.9 ps.
     - Leave 4 to 6 ps of your own margin where flat timing at your level
       reads the slice's paths, and more on the scan inputs, whose budget
       counts from the mean ``core_clk`` arrival.
   * - scan capture
     - The scan shift simulation covers the cells on the chains (16,828 of
       69,264 instances), not capture.
     - Simulate your test patterns' capture on the routed netlist before
       you rely on them.
   * - derivative's timing model
     - The slow and typical models of ``tl1_slice_wide`` ask ``req_valid`` to
       hold a falling edge 5.83 and 3.61 ps longer than the routed design
       needs (run 40).
     - Safe as it stands; time ``req_valid``'s hold flat with the netlist
       and the SPEF if those picoseconds matter at your level.
