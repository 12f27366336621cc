==============
Dolly-TL1 plan
==============

Design
======

Dolly-TL1 is the texture L1 cache slice of a desktop GPU. The GPU has 96 of
them, one per shader multiprocessor. The slice is built as one flat block,
``tl1_slice``, on ASAP7 with a 1.0 GHz core clock and 12 SRAM macros. Its
planned instance count is given in section Size. A derivative with the same
ports builds each data bank from one macro (section Derivative with wide data
banks).

The slice holds 32 KB in 128-byte lines of four 32-byte sectors, organized as
64 sets of 4 ways with virtual tags. Each cycle you can send it one coalesced
line request, made of a 48-bit virtual address, an 8-bit ASID and a
four-sector mask. The request is probed against the tags in one cycle. A hit
is read from four data banks and returned through a 4x4 crossbar on a
1,024-bit port. Because the tags are virtual, only misses are translated.
Misses wait in order in a 128-entry miss FIFO, are translated by a
translation cache of ``TLB_ENTRIES`` entries that refills over a credit link
from the GPU MMU, are entered in a reverse map of physical lines, and are sent
to L2. Fills return as 256-bit beats on the 1.2 GHz L2 clock, cross into the
core clock through an asynchronous FIFO of whole lines, and are written into
the banks when their miss retires. Responses leave in request order, so a miss holds every later
response behind it.

The reverse map gives the set and way of each physical line that the slice
holds. It applies L2 invalidations, catches synonyms, and cancels a fill still
in flight to an invalidated line. Configuration packets (allocation enable,
flush of everything, flush of one ASID) arrive in order with the reads on the
request port.

The ports, packets and link protocols, and the outcome wherever two requests
meet, are specified in the Dolly-TL1 interface. This plan gives the design
behind them, with its floorplan and clocking.

Throughput
----------

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Figure
     - Value
     - Basis
   * - Hit bandwidth
     - one line a cycle, 128 GB/s
     - 128 bytes at 1.0 GHz
   * - Hit latency
     - 4 cycles, limit 6
     - section Pipeline
   * - Fill bandwidth
     - one 256-bit beat per ``l2_clk`` cycle, 38.4 GB/s
     - 32 bytes at 1.2 GHz
   * - Fill line rate
     - 0.3 lines per ns, 0.3 per core cycle
     - four beats a line
   * - Misses in flight
     - up to 128
     - miss FIFO and retire queue

Misses can be sustained at the fill line rate, 0.3 a core cycle. The number of
translation-cache entries does not change any of these figures.

Units and memories
==================

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Unit
     - Job
     - Storage
   * - ``tl1_req_in``
     - two-entry request skid buffer on the west edge, configuration decode
     - flops
   * - ``tl1_cfg``
     - allocation enable, flush and per-ASID flush sequencing
     - flops
   * - ``tl1_tag_probe``
     - tag read, bypass rows, four 44-bit compares, hit-way select, pseudo-LRU,
       allocation, valid and link state of every line
     - 1 x ``fakeram7_64x256``, 64 x 4 x 4 valid flops, 64 x 4 x 4 link flops,
       64 x 3 LRU flops, two bypass rows
   * - ``tl1_miss_fifo``
     - 128-entry in-order miss FIFO
     - 1 x ``fakeregfile_128x64`` (1R1W)
   * - ``tl1_tlb``
     - translation cache, MMU credit link
     - ``TLB_ENTRIES`` x 65 flops
   * - ``tl1_miss_issue``
     - pops misses, translates them, runs reverse-map sequences, pushes L2
       requests
     - flops
   * - ``tl1_rmap``
     - reverse-map lookup and insert, invalidations, synonym and eviction
       clears
     - 2 x ``fakeram7_256x32``
   * - ``tl1_retire``
     - retire queue, poison, bank scheduling, fill install, error responses
     - 128 x 14 queue flops, 128 issue-status flops, 64 x 4 x 4 poison flops
   * - ``tl1_data_banks``
     - four banks of two macros, read and write crossbar
     - 8 x ``fakeram_256x128``
   * - ``tl1_rsp_out``
     - two-entry response skid buffer on the east edge
     - 2 x 1,029 flops
   * - ``tl1_l2_core``
     - core halves of the three asynchronous FIFOs, request FIFO storage, core
       view of the L2 link
     - flops on ``core_clk``
   * - ``tl1_l2_link``
     - L2 halves of the three asynchronous FIFOs, fill and invalidation
       storage, credits, L2 link state
     - flops on ``l2_clk``

Every SRAM sits behind a wrapper (``tl1_sram_tag``, ``tl1_sram_missq``,
``tl1_sram_rmap``, ``tl1_sram_data``), and so does every clock gate
(``tl1_clock_gate``), synchronizer (``tl1_sync``) and reset synchronizer
(``tl1_reset_sync``). The kit ships no model for ``fakeram7_64x256`` and a
wrong one for ``fakeregfile_128x64``, so the project has its own behavioural
model of every macro it uses. A read updates the output at the clock edge, a
write leaves the output unchanged, and the output holds while the macro is not
enabled. Only the register file has a write mask, so a write to any other
macro rewrites its whole word.

Field layouts
=============

Addresses
---------

The virtual address has 48 bits and the physical address 40 bits, with 64 KB
pages, so VA[15:0] equals PA[15:0]. The set and the reverse-map index lie
inside the page offset and are the same in both addresses.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15

   * - Field
     - Bits
     - Width
   * - line
     - VA[47:7]
     - 41
   * - set
     - VA[12:7]
     - 6
   * - tag
     - VA[47:13]
     - 35
   * - virtual page (VPN)
     - VA[47:16]
     - 32
   * - physical page (PPN)
     - PA[39:16]
     - 24
   * - physical line
     - PA[39:7]
     - 33
   * - reverse-map index
     - PA[14:7], equal to {VA[14:13], set}
     - 8
   * - reverse-map tag
     - PA[39:15]
     - 25

Tag row
-------

A tag row holds one set. Way *w* occupies bits [64w+63:64w] of the 256-bit
row, and within that slot bits [42:8] hold VA[47:13], bits [7:0] hold the
ASID and bits [63:43] are zero. A probe compares the tag, the ASID and the
line-valid bit (any sector valid) of each way, 44 bits a way. Because the tag
macro has no write mask, an allocation writes the whole row of its set.

Per-line and per-set state
--------------------------

These are flops, so that a probe can read and update them in the cycle that it
needs them.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - State
     - Bits
     - Meaning
   * - valid
     - 4 a line
     - sector *k* of the line holds, or will hold at its fill, valid data
   * - poison
     - 4 a line
     - sector *k* was to be filled by a miss that retired with an error
   * - link
     - 4 a line
     - {linked, macro, PA[14:13]}, the one reverse-map entry that the line
       owns, in macro *macro* at index {PA[14:13], set}
   * - LRU
     - 3 a set
     - pseudo-LRU tree

The pseudo-LRU tree has a root bit that points at ways 0 and 1 when it is 0
and at ways 2 and 3 when it is 1, a bit that picks way 0 (0) or way 1 (1), and
a bit that picks way 2 (0) or way 3 (1). Every hit and every allocating miss
sets the bits on the path of its way to point away from it. The reset value
is zero. A new line takes the lowest-numbered way that has no valid sector,
and otherwise the way that the tree points at.

Miss FIFO word
--------------

A miss FIFO word has 57 bits and is written into the low bits of a 64-bit
register-file row. Bits 63:57 are written as zero.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 40:0
     - line
     - VA[47:7]
   * - 48:41
     - asid
     - ASID of the request
   * - 50:49
     - way
     - way that the probe gave the line
   * - 54:51
     - mask
     - sectors to request from L2 and to write at retire
   * - 55
     - alloc
     - the miss allocated its line. It is clear for a no-allocate miss.
   * - 56
     - new_line
     - the probe placed a new line in the way. It is clear for a sector
       miss. The issue stage does not need it, since every allocating miss
       runs the reverse-map sequence, and it is kept in the word for
       debugging.

Retire queue entry
------------------

Every read, hit or miss, gets a 14-bit retire queue entry at the probe.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - set
     - set of the line
   * - 7:6
     - way
     - way of the line
   * - 11:8
     - mask
     - effective sector mask
   * - 12
     - miss
     - the read takes the next fill or an error
   * - 13
     - alloc
     - the fill is written into the banks

A separate issue-status queue of the same depth holds one error bit for each
issued miss, set when the translation faulted or the L2 request was lost.

Reverse-map entry
-----------------

Each of the two reverse-map macros has 256 entries of 32 bits, indexed by
PA[14:7]. Either macro can hold an entry for any way.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - way
     - way of the line in the set given by the index
   * - 26:2
     - tag
     - PA[39:15]
   * - 27
     - valid
     - the entry has been written. The bit is random after power-up and kept
       by a core reset.
   * - 31:28
     -
     - zero

An entry is *stale* when no line's link points at it. A link points at entry
(macro *m*, index *i*) when it is linked, its macro bit is *m* and {PA[14:13],
set} of the link equals *i*. Stale entries are harmless, because every clear
that the reverse map drives checks the link first.

Data banks and the sector rotation
----------------------------------

Each bank holds one 256-bit sector a row and is built from two
``fakeram_256x128`` macros, bits [127:0] in the low macro and [255:128] in the
high one. The row is {set, way}, set in bits 7:2 and way in bits 1:0. Sector
*k* of a line in set *s* lives in bank (*k* + *s*) mod 4.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - *s* mod 4
     - Bank 0
     - Bank 1
     - Bank 2
     - Bank 3
   * - 0
     - sector 0
     - sector 1
     - sector 2
     - sector 3
   * - 1
     - sector 3
     - sector 0
     - sector 1
     - sector 2
   * - 2
     - sector 2
     - sector 3
     - sector 0
     - sector 1
   * - 3
     - sector 1
     - sector 2
     - sector 3
     - sector 0

The rotation sends single-sector reads of neighbouring sets to different
banks, which spreads the current of partial-line traffic over the array. The
read crossbar undoes the rotation and the write crossbar applies it.

Pipeline
========

A read passes five registers. Only the skid buffer can hold a read back.

.. list-table::
   :header-rows: 1
   :widths: 10 25 65

   * - Stage
     - Register
     - Work
   * - P0
     - skid buffer head
     - decides whether the head advances into the tag read
   * - P1
     - tag macro
     - tag read or bypass row, compare, hit-way select, victim choice
   * - P2
     - probe register
     - updates valid, link and LRU, pushes the retire queue and the miss FIFO
   * - R
     - bank macros
     - one retire operation, bank read or write, crossbar
   * - O
     - response buffer
     - drives the response port

P1 and P2 never stall. The retire queue is bypassed when it is empty.

Hit path
--------

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Edge
     - Event
   * - 0
     - The accepting edge writes the request into the skid buffer. The head
       (P0) checks that the tag macro is free and that both queues have room.
   * - 1
     - The tag macro is clocked with the set. During the cycle the row is
       read (218 ps), each way is compared against the line, the ASID and the
       line-valid bit, and the hit way is selected.
   * - 2
     - The probe register takes the result. The LRU bits are updated, and the
       retire stage takes the entry straight from P2 and sets up the bank rows.
   * - 3
     - The bank macros are clocked. The data pass the read crossbar.
   * - 4
     - The response buffer registers data, mask and error, and ``rsp_valid``
       is high.

A hit therefore takes 4 cycles from the accepting edge to ``rsp_valid``
against the limit of 6. The other two cycles are kept as margin for the case
where the retire queue is not bypassed and for a floorplan register on a long
path.

Tag writes and the bypass rows
------------------------------

The tag macro has one port. A new-line miss, found at P2 on edge *k*, writes
its set's row on edge *k* + 1. A sector miss writes no row, because the tag
does not change. A read at P0 that would read the macro on the edge of a
write waits one cycle, unless the write is to its own set. In that case it
advances without a macro read and compares against a bypass row. The read
that meets the write is the second read behind the miss, because the first
has already read the macro on edge *k*. A new-line miss whose second follower
reads its own set therefore costs no bubble, and any other second follower
waits one cycle.

Two bypass rows are kept, each with its set number.

* The newest row is the row to be written on the next edge. A new-line miss
  loads it at P2.
* The just-written row is the row written on the last edge. It is kept for one
  more cycle for the read that skipped its macro read on that edge.

A read that skipped its macro read compares against the newest row when its
set matches, and otherwise against the just-written row. A read that did read
the macro compares against the newest row when its set matches, and otherwise
against the macro output. One row is not enough. If misses to sets 5 and 6
follow each other and a read of set 5 skips its macro read on set 5's write,
the newest row already belongs to set 6 when that read compares.

Miss path
---------

Every miss is pushed into the miss FIFO at P2 and written on the next edge.
The issue stage pops misses in order. It translates each one, runs the
reverse-map sequence when the rules below need it, and pushes the physical
line and mask into the L2 request FIFO. The translation cache is fully
associative on VPN and ASID. A good MMU response is written into the
lowest-numbered invalid entry, or else into the entry that a round-robin
pointer chooses, and the pointer then advances. A fault is not cached, and a
miss whose translation faults sends no L2 request. The fill crosses back as a
whole line, and the retire stage takes it when its miss reaches the head of
the retire queue.

Reads behind a miss keep probing and queue in the retire queue. The probe
stops when the retire queue or the miss FIFO has four or fewer free entries
(room for P1, P2 and the write register). A fill that returns within about 120
core cycles of its miss's probe therefore costs no request bandwidth.

While the response buffer is full, the retire stage stops, and the bank
outputs and the registers ahead of them hold their values.

Ordering rules
==============

These rules hold the design together. The pipeline model checks them (see
section Verification).

1. **Tag state changes at the probe.** A read is a hit when its line (tag and
   ASID) is present with every requested sector valid. A read whose line is
   present with a requested sector invalid is a sector miss. It keeps the
   line's way and link and marks its requested sectors valid at once. A read
   whose line is absent is a new-line miss. It takes a way as section Field
   layouts gives, writes the tag row on the next edge, sets the valid bits to
   exactly its mask and clears the way's link. A later read of the same line
   therefore hits and waits in order for the fill.

2. **Fills are installed at retire, in order.** The retire stage performs one
   operation a cycle, in request order: a hit reads the banks, a miss takes
   the next complete fill line, or a miss retires with an error. An
   allocating miss writes every sector of its mask into the banks and clears
   poison on those sectors. The miss requests its whole mask from L2, so
   sectors that were already valid are rewritten with the fill. Every older
   hit on a replaced line has read it before the new fill is written.

3. **Errors and poison.** A miss whose translation faulted, or whose L2
   request was lost to an L2 link drop, retires with an error. If it
   allocated, it clears all four valid bits of its (set, way) and sets poison
   on its mask sectors. A hit that reads a poisoned requested sector gets an
   error. Poison is per sector and changes only at retire. An error retire can
   clear the valid bits of a younger line that has since taken the same way.
   This is rare and only costs a refetch, so it is allowed.

4. **Links and the reverse map.** A new-line probe clears the link of its way
   and leaves the victim's entry in place as a stale entry. The miss FIFO word
   carries ``new_line``. At issue, after translation, every allocating miss
   runs the reverse-map sequence, a sector miss too. A sector miss on a line
   that looks linked cannot skip it, because a late sequence of an older miss
   can link a way to an entry of a line that has left it. For a sector miss
   whose line owns its entry the sequence rewrites the same entry. The
   sequence is a lookup cycle, in which both macros are read at index
   {PA[14:13], set}, followed at once by a write cycle. Nothing else uses the
   reverse map between them.

   * If an entry matches PA[39:15] in macro *m*, its way differs from the
     miss's way, and the link of that way points at it, that line is a
     synonym. Its valid bits and link are cleared. Macro *m* is written.
   * If an entry matches in macro *m* otherwise, macro *m* is written.
   * With no match, the lower macro whose entry is invalid is written,
     otherwise the lower macro whose entry is stale, otherwise macro 0. In the
     last case the line that macro 0's entry points at is evicted by clearing
     its valid bits and link.
   * The written entry holds the miss's way, and the miss's line gets the link
     (macro, PA[14:13]).

   A miss always overwrites the link of its way, even when an older miss has
   linked that way after the probe. No blind clear of a
   victim's entry is ever made, because at issue that index may already hold
   another line's entry.

5. **Invalidations and cancellation.** An L2 invalidation costs one lookup
   cycle. For each macro whose entry matches PA[39:15] and whose line's link
   points at it, that line's valid bits and link are cleared. The entry is
   left as it is. If the cleared line's fill is still in flight, the fill is
   still written into the banks at retire and returned to its own requester,
   and the line stays invalid. Reads that hit the line before the clear return
   the fill's data.

6. **Updates of one line in the same cycle.** The reverse map reads the link
   bits and applies its clear on the same edge, so a line that a probe
   replaces on that edge is never cleared. When a probe and a clear (from the
   reverse map, from an error retire or from an L2 link drop) update the same
   line on one edge, the bits that the probe writes take the probe's value and
   the other bits take the clear. A new-line probe writes all valid bits and the
   link, so it wins whole. A sector miss writes only the valid bits of its
   mask, so the line keeps exactly its mask sectors and loses its link, and its
   miss then re-links it at issue. A hit writes neither, so the clear applies
   in full. A link set is applied after any clear on the same edge.

Configuration packets, resets and the link rules are ordered as sections
Configuration and flushes and Resets give.

Reverse-map cycle budget
========================

Each macro does one access a cycle. A miss that runs the sequence costs two
reverse-map cycles, the lookup and the write. An invalidation costs one
lookup. Misses arrive at most at the fill line rate, 0.3 a core cycle, so they
take 0.3 x 2 = 0.6 reverse-map cycles a core cycle, and 0.4 remain for
invalidations.

When a miss sequence and an invalidation are both waiting, the arbiter
alternates between them. A steady stream of invalidations then takes one cycle
in three, and misses still get two cycles in three, 0.33 a core cycle, above
the 0.3 that full-rate fills need. To reach that, the issue stage translates
the next miss and reads the next miss FIFO word while the reverse map runs the
current sequence, so that a sequence can start in the cycle after the previous
one ends.

Clock crossings
===============

Three asynchronous FIFOs cross between ``core_clk`` and ``l2_clk``. Each has
Gray-coded pointers that cross through three-flop synchronizers, and each
side sees the other side's link state through a two-flop synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 20 25

   * - FIFO
     - Direction
     - Word
     - Depth
     - Storage
   * - L2 request
     - core to L2
     - 37 bits
     - ``REQ_DEPTH`` = 4
     - core side
   * - fill
     - L2 to core
     - 1,024 bits
     - ``FILL_DEPTH`` = 4 lines
     - L2 side, written a beat at a time
   * - invalidation
     - L2 to core
     - 33 bits
     - ``INV_DEPTH`` = 8
     - L2 side

The fill FIFO holds whole lines, so the retire stage takes a complete fill in
one cycle. The core side reads a slot only after the synchronized write
pointer shows it full. The slot of the line popped last stays readable for one
more cycle, which the response needs, because the L2 side cannot refill it
before the credit for it has crossed back.

Crossing reset
--------------

When one side is reset, its pointers return to zero while the other side still
holds old values. A pointer that jumps to zero changes several Gray bits at
once, so for a while the other side can see any mixture. Each side therefore
zeroes its pointers no earlier than the edge at which its link state falls,
and the link state crosses in two flops while the pointers cross in three.
The other side thus sees the link drop no later than the first bit of the
pointer jump, and it gates every use of a synchronized pointer (the fill and
invalidation valids, the request valid, the credits) with that link state in
the same cycle. A pointer jump is never acted on. Each side also holds its
own half of every crossing in reset while it sees the other side down. The
link stays down for at least ``LINK_HOLD`` cycles, far longer than a pointer
synchronizer, so both halves hold zero pointers when it returns.

Every crossing path is bounded by a maximum delay of 800 ps, below the
``l2_clk`` period, without clock latency and without a hold check, so the bits
of a pointer arrive within one cycle of each other and slot data settle before
their pointer.

Fill FIFO depth
---------------

L2 can send one 256-bit beat per ``l2_clk`` cycle, 32 bytes at 1.2 GHz, which
is 0.3 lines per ns. A line takes 3.33 ns. L2 spends one line credit before
the first beat of a line, so ``FILL_DEPTH`` line credits keep L2 streaming
while a credit returns within ``FILL_DEPTH`` x 3.33 ns of being spent. The
round trip, counted at the worst phase of each synchronizer, is:

.. list-table::
   :header-rows: 1
   :widths: 60 12 12 16

   * - Step
     - Clock
     - Cycles
     - Time (ns)
   * - L2 drives beats 0 to 3 of the line
     - ``l2_clk``
     - 3
     - 2.50
   * - input port register takes beat 3
     - ``l2_clk``
     - 1
     - 0.83
   * - slot write of beat 3 and write pointer update
     - ``l2_clk``
     - 1
     - 0.83
   * - write pointer synchronizer into the core domain
     - ``core_clk``
     - 3
     - 3.00
   * - retire takes the line and moves the read pointer
     - ``core_clk``
     - 1
     - 1.00
   * - read pointer synchronizer into the L2 domain
     - ``l2_clk``
     - 3
     - 2.50
   * - credit register, which is the output port register of ``l2_fill_credit``
     - ``l2_clk``
     - 1
     - 0.83
   * - L2 samples the credit and drives the first beat of the next line
     - ``l2_clk``
     - 2
     - 1.67
   * - **Round trip**
     -
     -
     - **13.17**

At 0.3 lines per ns the round trip holds 13.17 x 0.3 = 3.95 lines, so 4 line
credits are needed. ``FILL_DEPTH`` = 4 covers 4 x 3.33 = 13.33 ns and leaves
0.17 ns. That margin is less than one cycle of either clock, so full rate
holds only while the retire stage takes each line in the cycle that it becomes
visible, as in a miss-only stream, and while L2 answers a credit within the
two cycles counted above. The fill storage is 4 x 1,024 flops on ``l2_clk``.

Invalidation FIFO depth
-----------------------

An invalidation is one word. From the L2 launch it takes the input port
register and the slot write (2 ``l2_clk`` cycles), the synchronizer and the
reverse-map pop (4 ``core_clk`` cycles), and the same return path as a fill
credit (6 ``l2_clk`` cycles), 10.67 ns in all. At the full fill rate,
invalidations have 0.4 reverse-map cycles a core cycle (section Reverse-map
cycle budget), and the power virus uses all of them, so they must reach 0.4
per ns and need 0.4 x 10.67 = 4.3 entries. Four entries would carry only 4 /
10.67 = 0.375 per ns. The Gray pointers need a power of two, so ``INV_DEPTH``
= 8, which carries 0.75 per ns at a cost of 132 more flops.

L2 request FIFO depth
---------------------

A request takes the slot write (1 ``core_clk`` cycle), the synchronizer and
the load into the output port register (4 ``l2_clk`` cycles), and the read
pointer's synchronizer (3 ``core_clk`` cycles) before its slot is free again,
7.33 ns in all. At 0.3 requests per ns that is 2.2 entries. ``REQ_DEPTH`` = 4
covers it and absorbs bursts of sector misses, which skip the reverse map and
can issue faster.

Links
=====

The MMU link (``core_clk``) and the L2 link (``l2_clk``) are credit links. The
credit counts that each side starts with are given in the Dolly-TL1 interface,
section Parameters.

``L2_REQ_CREDITS`` = 4 keeps L2 requests at 0.3 per ns while a request credit
returns within 4 x 3.33 ns, 16 ``l2_clk`` cycles, of the edge that sent the
request. Four of those cycles go to L2 sampling the request, the credit's
input port register, the counter update and the next load, which leaves L2 12
cycles from sampling a request to driving its credit.

``MMU_CREDITS`` = 2 is enough because a translation request is sent only on a
translation-cache miss, which is rare next to the line rate, and the miss
waits for its translation anyway.

Link hold
---------

After a reset, each link stays down for ``LINK_HOLD`` = 16 cycles of its own
clock, so that traffic that the partner sent before it saw the link drop is
discarded and never lands after the link returns.

Count the edges of the link's clock from the edge that drives ``link_up`` low
at the pin (edge 0). The link-state register inside the slice fell one edge
earlier, when the reset began. The partner must stop within *D* cycles, so its
last transfer is driven on edge *D*, taken by the input port register on edge
*D* + 1, and gated with the link state on edge *D* + 2. The inside link state
rises no earlier than edge ``LINK_HOLD``, because the reset lasts at least one
cycle and the hold adds ``LINK_HOLD`` cycles. Every late transfer is therefore
discarded while *D* + 2 is at most ``LINK_HOLD``. With ``LINK_HOLD`` = 16 the
partner could take 14 cycles. The interface requires 12, which keeps 2 cycles
for the slice's own timing.

While its link is down the slice ignores every inbound valid, credit,
response, fill beat and invalidation on that link, and drives no valid or
credit of its own. The slice restores its own request credits when the link
comes up. A beat counter of a partly received fill line is cleared when the
link drops.

Resets
======

Each reset pin goes through its own two-flop reset synchronizer into its own
domain, which then uses synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. The other domain learns of the reset through the
synchronized link state and holds its half of every crossing in reset while it
sees the link down.

A core reset clears the whole core domain: the skid buffer, the tag pipeline
and bypass rows, every valid, link, LRU and poison bit, the miss FIFO
pointers, the retire queue, the translation cache, the credit counters and the
response buffer. The allocation enable is cleared. The MMU link is held down
during the reset and for ``LINK_HOLD`` core cycles after it. The L2 side sees
the core link drop, resets its halves of the crossings, and holds the L2 link
down until ``LINK_HOLD`` L2 cycles after the L2 side sees ``mmu_link_up`` high
through a two-flop synchronizer. Old reverse-map contents need no clearing,
because no link points at them.

An L2 reset clears the L2 domain and holds the L2 link down during the reset
and for ``LINK_HOLD`` L2 cycles after it. When the core side sees the L2 link
drop, it does three things on one edge. It resets its halves of the three
crossings, so requests that have not crossed and fills and invalidations that
have not been taken are lost. It clears every valid bit, because the lost
invalidations cannot be sent again. It sets the issue-status bit of every miss
issued to L2 and not yet retired, so that each retires with an error. A miss
issued on that same edge gets the error too. Misses not yet issued wait until
the L2 link is up again. The MMU link, its credits and any translation request
in flight are untouched, so a miss that is waiting for its translation goes on
when the translation arrives.

Configuration and flushes
=========================

Configuration packets are taken from the head of the request skid buffer in
order with reads, and reads behind a packet wait until it is done.

``SET_ENABLE`` takes one cycle. Each read uses the enable value of the last
``SET_ENABLE`` ahead of it in request order, so the value travels with the
read from P0. A core reset clears the enable (release 1.2; release 1.1 set
it), and an L2 reset leaves it. With allocation disabled, every read is a no-allocate miss. It
does not read or change tags, valid bits, LRU bits or links. It is translated
and sent to L2 and returns the fill's sectors, and its fill is not written
into the banks and changes no poison bit.

``FLUSH_ALL`` waits until every earlier read has passed the probe, the tag
pipeline is empty, the miss FIFO is empty, the issue stage is idle and no MMU
request is outstanding. Then, in one cycle, it clears every valid bit, every
link and every translation-cache entry. Earlier misses still retire with
their fills, and their lines stay invalid.

``FLUSH_ASID`` drains in the same way and clears the translation-cache entries
of its ASID. It then walks the 64 tag sets, one tag read a set, and clears the
valid bits and link of every way whose stored ASID matches. Waiting for the
MMU to go idle keeps a translation refill in flight from restoring a mapping
that the flush removes.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 15 20 30 35

   * - Clock
     - Period
     - Modes
     - Pin
   * - ``core_clk``
     - 1.000 ns
     - ``func``, ``shift`` at 10 ns
     - middle of the south edge
   * - ``l2_clk``
     - 0.833 ns
     - ``func``, ``shift`` at 10 ns
     - middle of the north edge

The two clocks are asynchronous. Each functional clock has its own tree, with
targets of 250 ps insertion and 50 ps skew against caps of 350 ps and 80 ps.
The caps balance the slice with the address unit and the filter, which share
the core clock. The SRAM clock pins hang on the register tree, not on a
separate macro tree, so each macro is balanced with the registers that launch
its inputs and capture its outputs. The data banks hang on the leaf nearest
their clock pin. The tag macro, the miss FIFO and the two reverse maps hang
on the level above it, so they are clocked about one buffer delay early on
purpose. Their inputs come from registers beside them and must be held 50 ps
past the edge, and their reads start the tag and reverse-map paths, which
gain the same time. Clock buffers tend to pile up around the
macro clusters, and the insertion cap limits how far they can spread, so the
bank pin channels (section Floorplan) leave room for them.

Port budgets are counted from the mean clock arrival at the port registers, so
insertion delay is shared with the neighbouring blocks and does not eat into
the port budgets. Every port register is clocked within 30 ps of that mean.

Clock gates are ``ICG`` cells behind ``tl1_clock_gate``, written in the RTL.
Synthesis infers none, because nothing would drive the test enable of an
inferred gate, and a gate that stays shut in shift stops its chain. Every
register group that loads under an enable sits behind a gate, unless it is
too small to pay for one. A gate drives at most one leaf of the tree, so its
enable is captured only one gate delay ahead of its registers, and a wide
group takes one gate for each slice. From release 1.1 the gates are these.

.. list-table::
   :header-rows: 1
   :widths: 30 22 18 30

   * - Registers
     - Gates
     - Flops a gate
     - Enable
   * - fill slots (``l2_clk``)
     - 16, one a beat
     - 256
     - the beat's write
   * - response head and skid entries
     - 2
     - 1,029
     - the entry's load, or reset
   * - per-set valid bits and LRU
     - 64, one a set
     - 19
     - any update that can reach the set, or reset
   * - per-set link bits
     - 64, one a set
     - 16
     - any update that can reach the set, or reset
   * - bypass rows
     - 16, 32-bit slices
     - 32
     - a probe's allocation, a new line's write
   * - retire queue entries
     - 128, one an entry
     - 14
     - the entry's write
   * - poison bits
     - 64, four lines each
     - 16
     - a retire select of one of the lines, or reset
   * - translation-cache entries
     - 16, two an entry
     - 32
     - the entry's refill
   * - L2 request and invalidation slots
     - 4 and 8
     - 37 and 33
     - the slot's write

Of the 13,875 flops, 12,562 (90.5%) are behind a gate. The rest load every
cycle (pipeline stages, port and synchronizer registers), or are small
groups such as the one-bit issue status entries, for which a gate costs as
much as it saves. No group was left ungated for timing. In release 1.0.1 the
fill slots and the response entries alone were gated, 44.4% of the flops.

Timing budgets
==============

Both functional clocks are closed at the slow corner (SS, 0.63 V, 100 C), and
hold is also met at the fast corner. Cells and nets carry 5% on-chip variation
early and late. The SRAM models are typical only, so their timing carries 10%.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - Budget
     - Figure
     - Derivation
   * - ``core_clk`` setup
     - 970 ps, a nominal path of 924 ps
     - 1,000 ps less 30 ps uncertainty, then 970 / 1.05
   * - ``core_clk`` setup, 1.1 GHz grade
     - 879 ps, a nominal path of 837 ps
     - 909 ps less 30 ps uncertainty, then 879 / 1.05
   * - ``l2_clk`` setup
     - 808 ps, a nominal path of 770 ps
     - 833 ps less 25 ps uncertainty, then 808 / 1.05
   * - hold
     - 10 ps uncertainty
     - both clocks, both corners
   * - tag path
     - at most 700 ps at placement
     - tag SRAM 218 ps, 240 ps with its 10%, then bypass select, 44-bit
       compare and way select
   * - crossings
     - 800 ps maximum delay
     - section Clock crossings
   * - ``shift``
     - 10 ns on both clocks
     - 100 MHz scan shift

The tag read, the compare and the hit-way select are fixed to one cycle. The
700 ps limit at placement leaves 460 ps of logic after the SRAM and keeps 270
ps of the 970 ps for clock skew and routing after the tree.

Port budgets are the period less the uncertainty, the external delay and the
30 ps that a port register may sit off the mean clock arrival. The 5% variation
applies to what remains. The external delays stay in picoseconds at the 1.1
GHz grade, so the block's own share of each ``core_clk`` port shrinks by the
91 ps of the shorter period.

.. list-table::
   :header-rows: 1
   :widths: 22 10 12 14 21 21

   * - Interface
     - Edge
     - Clock
     - External delay
     - Inside the block, 1,000 ps
     - Inside the block, 909 ps
   * - requests and configuration (``req_``)
     - west
     - ``core_clk``
     - 400 ps
     - 540 ps
     - 449 ps
   * - responses (``rsp_``)
     - east
     - ``core_clk``
     - 450 ps
     - 490 ps
     - 399 ps
   * - MMU link (``mmu_``)
     - north
     - ``core_clk``
     - 550 ps
     - 390 ps
     - 299 ps
   * - L2 link (``l2_``)
     - north
     - ``l2_clk``
     - 420 ps
     - 358 ps
     - 358 ps

Every port is registered next to its pin, so each budget covers one buffer
chain and one wire.

SLVT cells are held to at most 35% of the cells, measured by the project's
own script. LVT is not restricted.

Scan
====

After the floorplan, scan replaces every flop with an ``SDFH`` cell, and after
global placement it stitches 20 chains by location. No chain mixes clock
domains. Each domain takes chains in proportion to its flops, each chain is
balanced to within one flop of the others in its domain, and the longest chain
is at most 1.10 times the shortest.

.. list-table::
   :header-rows: 1
   :widths: 12 14 30 22 22

   * - Chains
     - Clock
     - Ports
     - Edge
     - Flops at 8 entries
   * - 0 to 12
     - ``core_clk``
     - ``scan_in[12:0]``, ``scan_out[12:0]``
     - south, on both sides of ``core_clk``
     - 9,110, chains of 700 and 701
   * - 13 to 19
     - ``l2_clk``
     - ``scan_in[19:13]``, ``scan_out[19:13]``
     - north, on both sides of ``l2_clk``
     - 4,765, chains of 680 and 681

The longest chain is 701 / 680 = 1.031 times the shortest. The ports of each
chain sit on the edge of its own clock pin. The ``l2_clk`` flops lie along the
north edge, about 230 um from the south edge, so this keeps the L2 chains'
port nets short. A core chain runs north from its ports and back, and an L2
chain runs south and back. Within each half of a chain the flops of one clock
gate follow each other, so that neighbours share the gate's edge and their
shift paths need no hold buffer. The spare flops (section Size) are on no
chain.

The chain counts follow the flop counts, and the cache size is never chosen
to suit them. Each translation-cache entry adds about 65 core flops and leaves
the ``l2_clk`` domain as it is. The 13 core chains stay within 1.10 times the
680-flop L2 chains up to 748 flops a chain, so they hold up to 17 entries
(about 9,700 core flops, chains of 745 and 746, a ratio of 1.097). Above 17
entries a 14th core chain and one more pair of scan ports are needed.

Every clock gate is an ``ICG`` cell whose ``SE`` pin is driven by ``scan_en``,
so every gated clock runs during shift. The scan ports stand in the RTL with
outputs tied low and are connected by scan insertion. In ``shift`` mode both
clocks run at 10 ns and ``scan_en`` is held high.

Floorplan
=========

Outline
-------

The core is a rectangle 1.4 times as tall as it is wide, with the long edges
east and west. Utilization counts standard cells and macros over the core
area, and starts at 52%. It is judged at placement, before the clock trees and
repair, on the outline as frozen, and must be within one point of 52%. The
routed figure is reported beside it and not judged. The first estimate is
21,300 um2, made of 13,775 um2 of macros and about 7,500 um2 of synthesized
cells with scan.

The core area is 21,300 / 0.52 = 40,960 um2. With height 1.4 times the width
*w*, 1.4 *w*\ :sup:`2` = 40,960 um2, so *w* is about 171 um and the height about
239 um. The first synthesis replaces this estimate. The outline is fixed at
RTL freeze.

The first synthesis gave 8,585 um2 of standard cells and 1,048 um2 more once
its 14,371 flops become scan flops. With the 13,775 um2 of macros that is
23,408 um2, so 52% needs 45,015 um2 of core. On the placement grid (rows of
0.27 um, sites of 0.054 um) at 1.4:1 the core is 179.712 x 252.72 um
(45,416.8 um2, 1.406:1, 51.5% at the start). With a margin of 2.16 um on
every side for the rings, the die is 184.032 x 257.04 um (47,303.6 um2). At 8
translation-cache entries the placement on this outline is at 52.5%.

RTL freeze
----------

The RTL is frozen from the commit that ran every allocating miss through the
reverse-map sequence, and the outline with it: die 184.032 x 257.04 um, core
179.712 x 252.72 um at an offset of 2.16 um. A later change to the RTL needs a
reason from a sign-off report, a review finding or a failing test, and is
recorded with it. Since the freeze, the scan ports have grown to 20 chains with
the L2 chains' ports on the north edge (finding 23 of the Dolly-TL1 design
review), and ``TLB_ENTRIES`` has gone from 15 to 8 for the instance count held
open in the sign-off list (section Size). The outline is unchanged.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 22 8 17 53

   * - Macro
     - Count
     - Size (um)
     - Placement
   * - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - data array east of centre, one column per bank, low halves in the
       south row and high halves in the north row
   * - ``fakeram7_64x256``
     - 1
     - 33.25 x 46.8
     - west of centre, at the height of the request pins, upright so that its
       pins face west toward the probe logic and the request port
   * - ``fakeregfile_128x64``
     - 1
     - 8.36 x 33.6
     - north-west, beside the reverse-map macros
   * - ``fakeram7_256x32``
     - 2
     - 8.36 x 42.0
     - north-west, near the ``mmu_`` pins

The macros have their pins on one long edge, on M4, and block M1 to M4 only,
so signals cross them on M5 to M7. The bank columns are mirrored in pairs
(banks 0 and 1, banks 2 and 3), so that two banks face one pin channel of
18 um between the macros (14 um of rows inside the halos). Each channel holds
the address and write-data registers of its two banks and their hold buffers.
Every macro has a 2 um halo.

.. code-block:: text

     north: mmu_ pins    l2_clk, l2_rst_n, L2 scan ports    l2_ pins
   +--------------------------------+---------------------------------+
   | rmap  rmap  missq  translation |  L2 strip: fill, invalidation   |
   |                    cache,issue |  and request FIFO halves        |
   +------+-----------+--------+----+-+---+-----+-----+---+-----+-----+
   |      |           |        | b0H  |ch | b1H | b2H |ch | b3H | rsp |
   | req_ | tag macro |        |      |   |     |     |   |     |strip|
   | pins,|  (pins    |        +------+   +-----+-----+   +-----+     |
   | skid |   west),  |        | b0L  |ch | b1L | b2L |ch | b3L | xbar|
   |buffer|  probe    |        |      |   |     |     |   |     | rsp_|
   |      |           |        +------+---+-----+-----+---+-----+     |
   |      |           |        | south strip: retire queue      |     |
   +------+-----------+--------+--------------------------------+-----+
     south: core_clk, core_rst_n, scan_en (middle), core scan ports

.. list-table:: Regions of the frozen outline, in die coordinates
   :header-rows: 1
   :widths: 22 18 18 42

   * - Region
     - x (um)
     - y (um)
     - Planned contents
   * - request and probe
     - 2.2 to 56.8
     - 2.2 to 160
     - request pins and skid buffer at the tag macro's height, tag macro
       (16.0 to 49.2, 103.7 to 150.5), probe logic, valid, link and LRU flops
   * - miss path
     - 2.2 to 56.8
     - 160 to 254.9
     - miss FIFO macro (3.9 to 12.2, 218.2 to 251.8), reverse-map macros
       (28.5 to 36.9, from 164.2 and 209.5), translation cache, issue, MMU
       port registers
   * - data array
     - 56.8 to 167.8
     - 43.4 to 219.9
     - eight data macros in columns from x 58.8, 93.3, 114.0 and 149.0, rows
       from y 45.4 and 133.9, and the two pin channels (75.5 to 93.3 and
       130.8 to 149.0)
   * - south strip
     - 56.8 to 167.8
     - 2.2 to 43.4
     - retire queue, bank scheduling and other core logic
   * - L2 strip
     - 56.8 to 181.9
     - 219.9 to 254.9
     - fill, invalidation and request FIFO halves on ``l2_clk``, L2 port
       registers
   * - response strip
     - 167.8 to 181.9
     - 2.2 to 219.9
     - read and write crossbar, response buffer, beside the ``rsp_`` pins,
       which run over the whole east edge

The floorplan script places the macros and pins from the strip widths in the
flow's settings and finds them by query; the placer is free within the core,
so the other contents are where they are planned, not fenced. Fill lines come down
from the L2 strip into the banks and the response strip.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 50 15 20

   * - Edge
     - Ports
     - Pins
     - Mean pitch
   * - west
     - ``req_``
     - 64
     - about 1 um, grouped at mid-height beside the tag macro
   * - east
     - ``rsp_``, ``rsp_data`` in sector order from the south end
     - 1,031
     - 0.25 um over 257 um
   * - north
     - ``mmu_`` over the west part, ``l2_`` over the east part,
       ``l2_clk`` and ``l2_rst_n`` in the middle with the L2 chains' scan
       ports on both sides
     - 418
     - 0.44 um over 184 um
   * - south
     - ``core_clk``, ``core_rst_n`` and ``scan_en`` in the middle, the core
       chains' scan ports on both sides
     - 29
     -

East and west pins use the horizontal layers M4 and M6, north and south pins
the vertical layers M5 and M7. Signals route on M1 to M7. M8 and M9 carry
power only.

Power
=====

Sign-off measures power at the power virus alone. The project's own script
(``make power-workloads``) also measures the bench's ``workload`` run
(sustained full-mask hits) and an idle bench (``tests/idle``: both clocks
running, both links up, no request and no fill), each on the routed netlist
at the typical corner, split by part. The macros' figures are their Liberty
power alone, without the plan's addition that sign-off and the drop analysis
carry. Release 1.1 gates the clock of every register group that loads under
an enable, so at idle nearly every register stands still, and what remains is
the clock network up to the gates, the ungated registers and the macros,
whose views charge each clock edge whatever the enables.

.. list-table:: Power in mW at the typical corner (run 16 for release 1.0.1, run 18 for release 1.1)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12

   * - Workload
     - Release
     - Clock network
     - Registers
     - Combinational
     - Macros
     - Leakage
     - Standard cells
   * - power virus
     - 1.0.1
     - 5.57
     - 14.27
     - 15.00
     - 36.54
     - 1.61
     - 34.91
   * - power virus
     - 1.1
     - 4.09
     - 7.64
     - 15.40
     - 36.51
     - 1.62
     - 27.20
   * - sustained hits
     - 1.0.1
     - 5.14
     - 13.30
     - 11.59
     - 36.22
     - 1.62
     - 30.10
   * - sustained hits
     - 1.1
     - 3.58
     - 6.28
     - 12.32
     - 36.18
     - 1.63
     - 22.26
   * - idle
     - 1.0.1
     - 4.60
     - 9.55
     - 0.01
     - 34.97
     - 1.62
     - 14.23
   * - idle
     - 1.1
     - 2.89
     - 1.75
     - 0.01
     - 34.97
     - 1.63
     - 4.73

Standard cells are the clock network, the registers, the combinational
logic and their leakage, without the macros' 1.55 mW of leakage. The
release's own targets are an idle standard-cell power of at most half of
release 1.0.1's (at most 7.11 mW) and a sustained-hit power below release
1.0.1's (67.87 mW in all), and the project's recovery check judges both.

Power grid and IR drop
======================

Static IR drop must stay within 3% per rail, VDD and VSS, at 1.25 times
power-virus power. Static drop scales linearly with current, so the limit at
the workload's own power is 3% / 1.25 = 2.4%, or 16.8 mV of the 0.70 V supply
at the typical corner, where the sign-off IR check works.
The slice is one flat level whose bumps land on its own M9, so the whole limit
belongs to it. In a hierarchy the limit would be shared out between the
levels, because their drops add. The analysis uses the activity of the
``power_virus`` run and adds 5 mW to each ``fakeram_256x128`` and 3 mW to each
other macro on top of the macros' Liberty power. The Liberty power of the
macros is about 38 mW at the power virus, so the analysis carries about 90 mW
of macros against the stated 52 mW, which is pessimistic and is kept. The
workload's power is 116.6 mW in release 1.1 (run 18), 2.46 W/mm2 of die,
against 124.3 mW in release 1.0.1. Section Power splits it by part.

Bumps and pads
--------------

The bumps sit at a 50 um pitch over the block, in 5 rows of 4 centred on the
die, and VDD and VSS alternate in a checkerboard, so every column and every row
alternates. Each rail has 10 bumps. A bump's landing pad is taken as a 20 um
square, less than half the pitch, which leaves 30 um between pads for the
package's spacing rules. The package drawing replaces this figure, and the drop
must be checked again against it, because the feed spreads over the pad. A pad touches the straps of both rails and
contacts only its own rail's. The analysis feeds each rail at points 2 um apart
along each of its M9 straps under each of its pads: 3 or 4 straps a pad, 320
points a rail. The flow's floorplan stage writes these points from the straps
it draws, and the sign-off configuration reads them.

The GPU may place a slice in any of the four orientations, with either phase
of its checkerboard over the slice. The array is centred, so every placement
puts its bumps on the same 20 sites, and only the rail of each site changes.
The eight placements therefore need two analyses: the phase above, and the
swapped phase, whose feed points (330 a rail) are written from the same
straps into a second file that the power and IR checks read in a run of their
own.

Straps and stacks
-----------------

M8 and M9 carry power only and are filled as far as the rule deck allows.
Straps are at most 2 um wide, and any two M8 or M9 shapes with an edge of 1 um
or longer need 1 um between them, so VDD and VSS straps of 2 um interleave at a
6 um pair pitch over the whole core, and each rail takes a third of each layer:
30 straps a rail on M9, running north-south, and 42 on M8, running east-west.
Narrower straps gain nothing, because the spacing applies to any shape with a
1 um edge. Each crossing of two straps of one rail has a V8 array at a 0.114 um
cut pitch.

M5 straps of 0.216 um run north-south at a 5.4 um pair pitch over the cells
and tap the M1 and M2 rails. The rails sit on the row pitch, so their drop is
set by the spacing of these taps. Over each macro the M5 straps stand 2.16 um
apart and cross the macro's M4 supply pins along their length, so that even the
8.4 um wide miss FIFO and reverse-map macros have three or four crossings on
each pin.
An M5-to-M8 stack joins each M5 strap to every M8 strap of its own rail that it
crosses, with eight rows of cuts at a 0.078 um pitch. Its landings are 0.60 um
across on M6 and 0.19 um on M7, under the 0.64 um width limit of both layers.
There are no M6 straps.

Over the macros M6 is the only east-west signal layer, and it carries the read
data of four banks, 512 wires in each 84 um macro row. An M5-to-M8 stack on
every own-rail M8 strap would put a landing every 6 um along each M5 strap.
Over the data array and the response strip (the box from the west edge of the
data macros to the core's east edge, over both macro rows), stacks therefore
stand on every second own-rail M8 strap only, 12 um apart.

The fill writes were settled before the grid. The write rotation is a level of
AND-OR gates in front of each macro's write data, and placement puts these
gates between the macros and beside the fill line's source, so some write data
crosses a macro east to west. Holding each bank's gates in its own pin channel
was tried and dropped: the fill line then fans out to both channels, and setup
slack at placement fell from +28 ps to -190 ps and clock skew rose to 88 ps.
With the thinned stacks and no M6 straps, global routing ends without overflow
and the fullest gcell, over bank 3 beside the response strip, is at 118% of
what detailed routing can fill, with 1.2% of the die above 100% (run 10).

Drop budget
-----------

The budget shares the 16.8 mV out by layer group, from the kit's resistances:
0.40 ohm a square on M8 and M9, 0.46 on M5, 1.27 and 0.83 on the M1 and M2
rails, and per cut 6.3 ohm on V8, 11.8 on V5 and 8.2 on V6 and V7. The rails
and the macro pins are parallel branches, not shares in series.

.. list-table::
   :header-rows: 1
   :widths: 22 48 15 15

   * - Layer group
     - Estimate
     - Budget
     - Measured
   * - M8 and M9 straps, pads and V8
     - Each rail's third of M8 and M9 acts as a sheet of about 1.2 ohm a
       square, fed over 20 um pads that serve 5,000 um2 each. At the array's
       7.9 uA/um2 the drop from a pad to the middle between pads is about
       7 mV. The north-west corner lies 50 to 55 um from the nearest VSS pad
       and takes about 11 mV. V8 adds under 0.1 mV.
     - 12 mV
     - 10.8 (VSS), 2.7 (VDD)
   * - M5-to-M8 stacks
     - 3.5 ohm a stack. Over the cells one stack serves 32 um2 (0.13 mA,
       0.4 mV); over a macro one serves 26 um2 at 7.9 uA/um2 (0.2 mA,
       0.7 mV). In the pin channels and the response strip one serves
       64.8 um2: 0.9 mV at 3.9 uA/um2, 1.8 mV if the cells drew as much as
       the macros.
     - 1 mV
     - 0.3, 0.4
   * - M5 straps
     - 2.1 ohm/um; 3 um from a stack over the cells (0.2 mV), 6 um over a
       macro at 2.16 um pitch (0.6 mV), 6 um at 5.4 um pitch in the pin
       channels and the response strip (0.8 mV at 3.9 uA/um2)
     - 1 mV
     - 0.7, 0.2
   * - rails and their vias to M5
     - M1 and M2 in parallel, 28 ohm/um, tapped every 5.4 um, and 20 ohm of
       V2 to V4 a tap: 0.2 mV under average cells, about 1 mV beside a large
       clock buffer
     - 2.8 mV
     - 5.0, 6.1
   * - macro pins (parallel to the rails)
     - M4 pins crossed every 2.16 um
     - 1 mV
     - not split
   * - **total**
     -
     - **16.8 mV**
     - 16.8, 9.3 (sign-off: 15.0, 8.3)

The measured shares are those of the worst point of each rail in run 10,
from ``make ir-layers``, which solves the routed grid again with the sign-off
run's instance powers and makes the groups ideal one after another, from the
top down, so that the shares add up. It reads about 12% higher than the
sign-off analysis, whose worst drops are 15.0 mV (2.15%) on VSS, in the
north-west corner at the miss FIFO, and 8.3 mV (1.19%) on VDD, at an
``l2_clk`` tree cell in the pin channel of banks 2 and 3. The top straps stay
within their share. The rails take twice theirs at both worst points, because
each lies at a strong cell (a clock or hold buffer, or the macro's pins) whose
own current runs along the rails and through the V2 to V4 vias to M5. The
whole drop stays within the limit, 2.15% at the workload's power and 2.7% at
1.25 times, but the north-west corner keeps only 1.8 mV of margin.

Clock leaf buffers pile up beside the macro clusters and are the worst points
of the VDD rail. The trees are built from leaf clusters of at most 20
registers within 20 um, so that no leaf needs a cell larger than ``BUFx8``.

Size
====

The requirements put the slice at about 48,000 placed instances. That figure
was an estimate made before synthesis, and it left out two large groups of
cells. Every ASAP7 flop with a scan twin has only an inverted output (QN), so
most flops drive an inverter, and placement, the clock trees and repair add
port buffers, repeaters on the three 1,024-bit buses, clock buffers and hold
cells on the SRAM inputs. The first synthesis at 16 entries gave 58,451 cells,
14,371 of them flops, and its trial placement 66,389 placed instances without
taps.

``TLB_ENTRIES`` moves the count most, at about 145 instances an entry. It may
be set from 8 to 24, and throughput does not depend on it. From the trial
placement's count, 8 is the legal size nearest to 48,000, and ``TLB_ENTRIES``
is set to 8. The cache size is the only change made for the count, and nothing
else is added or removed to move it. The planned size is therefore corrected
to the placed count at ``TLB_ENTRIES`` = 8, with the breakdown below. Placed
instances are standard cells and macros, without taps, fill and decap.

Release 1.1 recovers cells that carry no function, on the same outline
(runs 16 and 17). Clock gates take the hold multiplexers of the gated
registers out of synthesis, the scan chains follow the clock gates, the SRAMs
whose inputs come from registers beside them are clocked one level early, a
tree of its own carries the scan enable, the placer keeps no repair of its
own, and an ECO on the extracted routed design repairs the last hold misses.
The planned size was corrected again to its routed count, 60,873 placed
instances against 70,986 in release 1.0.1.

Release 1.1's layout had 1,302 hold buffers, 1,287 clock-tree cells, 2,235
placement repair buffers and 2,066 buffers of setup repair after the trees
(run 17, trial 8). Of its instances, 6,186 were inverters behind QN-only
flops. The kit's inverting complex gates come in fractional sizes only, and
three attempts to let synthesis fold the inverters into them added more repair
buffers than they removed (run 17), so they stay.

Release 2.0 adds the reverse map's 64-flop set copy and its clock gate, and
takes the translation sequencer's dead arm out. Its first synthesis gave
51,459 cells (51,831 in release 1.1, run 29), and the planned size is corrected
again to its routed count, **59,603** placed instances, which the project's
size check holds within 1,500. The table is written by
``scripts/size_breakdown.py`` from release 2.0's placement and routed layout
(run 31). The 560 spare cells (70 groups of a NAND2, a NOR2, an inverter, a
buffer, an AO22, an XOR2, a scan flop and a tie cell) are left out of the
count by name. Utilization at placement is held under 53% in the frozen
outline and is 52.0%, against 52.5% in release 1.0.1. The routed figure is
reported beside it without a judgement.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Group
     - Placement
     - Routed
   * - flops (``SDFH``)
     - 13,939
     - 13,939
   * - inverters driven by a flop's QN
     - 6,209
     - 6,177
   * - clock gates (``ICG``)
     - 383
     - 383
   * - input and output port buffers
     - 1,533
     - 1,533
   * - buffers and inverters of placement repair
     - 2,943
     - 2,145
   * - buffers of the scan enable tree
     - 403
     - 403
   * - clock-tree buffers and inverters
     - none
     - 1,255
   * - hold buffers
     - none
     - 1,082
   * - buffers of timing repair after the trees
     - none
     - 1,637
   * - other logic
     - 31,059
     - 31,037
   * - macros
     - 12
     - 12
   * - **placed instances**
     - **56,481**
     - **59,603**
   * - spare cells, not counted
     - 560
     - 560
   * - taps, not counted
     - 7,991
     - 7,991
   * - fill and decap, not counted
     - none
     - 103,928
   * - utilization
     - 52.0%
     - 52.8%

Verification
============

The specification and a Python reference model in ``model/`` come before the
RTL. The self-checking SystemVerilog testbench is written from the
specification by an engineer who did not write the RTL. It has its own
scoreboard and its own L2, MMU and texture-filter models, runs in Verilator
with a watchdog, and finishes every run together within 40 seconds. You select
a run with ``+test=NAME`` and, for random traffic, ``+seed=N``.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Run
     - Traffic
     - Passes when
   * - ``workload``
     - sustained full-mask hits with ``rsp_ready`` high
     - scoreboard clean, ``FIGURE hit_gbps`` at least 128 and
       ``FIGURE hit_latency_cycles`` at most 6
   * - ``power_virus``
     - every miss followed by two reads of its own set, full masks, data that
       alternates between ones and zeros, fills at the full L2 rate,
       invalidations of lines that are not resident in the spare reverse-map
       cycles
     - it prints bank duty and fill rate, with all four banks busy every cycle
       and one fill beat per ``l2_clk`` cycle
   * - ``fill_rate``
     - miss-only stream within a few pages
     - it prints L2 requests per ns and fill beats per ``l2_clk`` cycle, which
       must reach one
   * - ``random`` seeds 1 and 2
     - mixed reads, packets, invalidations, faults and back-pressure, opening
       with back-to-back new-line misses to two sets followed by a repeat of
       the first line, with an L2 reset about every 60 background steps and a
       core reset about every 160
     - scoreboard clean, no duplicate L2 request for a line already resident
   * - ``core_reset``
     - core reset alone in mid-traffic, pulses of 1, 2, 3 and ``LINK_HOLD``
       cycles with a credit and a fill in flight, a read in the first cycle
       after the reset ends, and in the last two pulses MMU and L2 traffic
       held back to the last edge of the drop latency, a core reset with
       every way of every set resident, and a core reset overlapping an L2
       reset in both orders of release with a read on the first core edge
       after each pin rises
     - scoreboard clean, no credit counter above its reset value, both
       partners sent on edge 12 after their link fell, every line read
       before a reset misses once after it
   * - ``l2_reset``
     - the same for an L2 reset, an invalidation of a resident line 0 to 3
       ``l2_clk`` cycles before the reset followed by a read of it, a lost
       request with a sector miss behind it, a translation pending at the
       reset, an invalidation waiting for the link to return, and a sector
       miss probed beside the error retire of a faulting line whose way a
       late sequence had linked, sent at 12 offsets, and an L2 reset with
       every way of every set resident
     - scoreboard clean, no credit counter above its reset value, the pending
       miss completes, L2 sent on edge 12 after the drop and on the first
       edge after the return, and an invalidation of the sector miss's line
       removes it
   * - ``flush``
     - ``FLUSH_ALL``, ``FLUSH_ASID`` and ``SET_ENABLE`` in mid-traffic, a page
       remapped by the MMU model with a refill for its ASID in flight, both
       flushes over every way of every set, a per-ASID flush between two
       lines of one reverse-map index, each victim choice of the pseudo-LRU
       tree and no-allocate reads in every set, then random reads of eight
       lines a set
     - scoreboard clean, no read after a flush uses the old mapping, the L2
       request count of every line equals that of the plan's replacement
       rule
   * - ``inv_race``
     - invalidations against fills and at each cycle of a miss's reverse-map
       sequence, synonyms, reverse-map evictions, a replaced way re-linked by a
       late miss, a cancelled fill with a hit queued behind it, and the
       invalidation path held at ``INV_DEPTH`` behind ``rsp_ready`` low while
       misses run their sequences and the fills of the invalidated lines wait,
       and the replaced-way case in every set
     - scoreboard clean, one L2 request for each line that must stay resident,
       every invalidation credit spent for at least 200 ``l2_clk`` cycles in a
       row
   * - ``faults``
     - translation faults, a fault followed by a mapped retry, poisoned
       sectors read by later hits, and one-sector hits behind a faulting line
       in every way of every set
     - scoreboard clean
   * - ``backpressure``
     - ``rsp_ready`` low and credits withheld on every link, and misses queued
       behind a held translation until the probe stops
     - scoreboard clean, nothing lost or duplicated, every credit count of
       the MMU and L2 links reached, 128 misses in flight with no L2 request
       sent
   * - ``stalled_drop``
     - ``rsp_ready`` low with 0 to 3 hits ahead of a miss, then an L2 link
       drop while its fill waits, and the same for a lost fill in every way
       of every set
     - scoreboard clean, the miss and the hits on its sectors return
       ``rsp_error`` when the fill was lost, and the line misses afterwards

The ``power_virus`` run also writes the activity for power and IR analysis.

Each case of the interface and of this plan is checked by at least one run.
The runs that reach every set check each set's valid, link, LRU and poison
state, and their clock enables, at the ports.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Run
   * - hit bandwidth and latency
     - ``workload``
   * - bank duty, fill rate
     - ``power_virus``, ``fill_rate``
   * - mixed traffic, duplicate requests
     - ``random``
   * - L2 and core resets in random traffic
     - ``random``
   * - core reset alone, pulse lengths, drop latency
     - ``core_reset``
   * - core reset with every line resident
     - ``core_reset``
   * - core and L2 resets overlapped, each order of release
     - ``core_reset``
   * - L2 reset alone, lost requests, pending translation
     - ``l2_reset``
   * - L2 reset with every line resident
     - ``l2_reset``
   * - ``FLUSH_ALL`` and ``FLUSH_ASID`` over every set
     - ``flush``
   * - per-ASID flush unlinks its ways
     - ``flush``
   * - victim choice and no-allocate reads in every set
     - ``flush``
   * - invalidations against fills, sequences and synonyms
     - ``inv_race``
   * - new line unlinks a replaced way, every set
     - ``inv_race``
   * - faults and poison
     - ``faults``
   * - poison of every sector of every line
     - ``faults``
   * - back-pressure and credit limits
     - ``backpressure``
   * - lost fill behind held responses
     - ``stalled_drop``

Errors and missing responses after a reset
------------------------------------------

The scoreboard accepts ``rsp_error`` or a missing response only where the
interface allows it, and checks every other response in full. It matches
each L2 request at the pins to the reads that may have sent it, in read order
with the read's own line and mask, and it places the core's view of an L2 link
drop on the third core edge after ``l2_link_up`` falls at the pin.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Read
     - Accepted outcome
   * - outstanding when the core domain enters reset (interface, section
       Core reset)
     - no response
   * - sent the only request for its line and mask, and that request
       reached the pins before a drop (interface, sections Reads and L2 reset)
     - ``rsp_error`` or its own fill, exact in line and version. Data is a
       failure when the fill did not reach the slice whole.
   * - outstanding at a drop with no request at the pins yet (interface,
       section L2 reset)
     - ``rsp_error`` for at most ``REQ_DEPTH`` reads a drop, and only for
       reads ahead of the first request sent after the link returns
   * - allocating hit on a sector of such a lost miss, accepted no later than
       three core cycles after the fall (interface, section Reads)
     - ``rsp_error``
   * - every other read, after any reset
     - data, or ``rsp_error`` only for its own translation fault, which takes
       one fault of its page looked up after the read was accepted

The interface leaves three cases open, and the scoreboard takes these rules:

* A request with more than one candidate read (two reads of one line with one
  mask, one a hit) may be lost for each of them, because the pins do not show
  which read sent it.
* A read accepted in the third core cycle after the fall may be ordered before
  or after the drop. The interface speaks of a two-flop synchronizer, and a
  user of a synchronizer expects one cycle of uncertainty, as for the resets.
* A hit can read poison only until the drop's clear or the miss's error retire,
  because after either the line is invalid and the read misses. A user expects
  poison to follow the miss that set it, not to outlive the line.

Each run prints these figures as lines that begin with ``resets:``.

Release 1.2's bench is the patched copy that ``eco/bench.patch`` makes. It
sends ``SET_ENABLE`` 1 after the power-on reset and after every core reset,
except where a case needs the enable clear, and its scoreboard clears its own
enable with the design's on a core reset. It adds these cases:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case of release 1.2
     - Run
   * - reads after the power-on reset miss without allocating, a second read
       of a line included, until ``SET_ENABLE`` 1, and the first read after it
       allocates
     - ``core_reset``
   * - a core reset in mid-traffic clears the enable again, with the same
       checks after it
     - ``core_reset``
   * - a line allocated before a core reset misses once after the following
       ``SET_ENABLE`` 1
     - ``core_reset``
   * - an L2 reset alone leaves the enable as it was, set and clear
     - ``l2_reset``

The two translation-cache branches for a link that falls while a
translation waits, and for an unused state code, are not reached. The MMU
link falls only for a core reset, which returns the sequencer to idle in the
same edge, and the state register never holds its fourth code.

Limits reached
--------------

The L2 and MMU models hold every limit at the value of the Dolly-TL1
interface, section Parameters. They start with its credit counts, may keep
sending for up to 12 cycles after a link falls, and L2 returns a request
credit as it takes the request, independently of the fill. Each run prints
the most that it reached of each limit, measured at the ports:

* credits, as the partner model counts what it sent and has not yet got back
  (MMU and L2 requests from the slice, fill lines and invalidations from L2)
* first reads in flight, the READs taken and not yet answered that are the
  first read of their line since the last flush or core reset. These must
  miss, so the count is a floor on the misses in flight. It includes reads in
  the skid buffer and the response buffer, so it can pass 128.
* response hold, the longest run of cycles with ``rsp_valid`` high and
  ``rsp_ready`` low
* drop latency, the latest edge after ``link_up`` fell at the pin on which the
  partner drove a valid or a credit, counted from the edge that drove it low

The ``core_reset``, ``l2_reset``, ``inv_race`` and ``backpressure`` runs fail
when they miss a limit that they are written to reach. The ``l2_reset`` run
also sends an invalidation on the first edge after ``l2_link_up`` rises. The
figures below are those of run 20, the sign-off command's design, bench,
coverage and mutants checks on this testbench, whose twelve runs took 10.5 s
of simulation together.

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 10 10 10 10 10 10

   * - Run
     - MMU credits (2)
     - L2 request credits (4)
     - line credits (4)
     - invalidation credits (8)
     - first reads in flight (128)
     - response hold (cycles)
     - L2 drop latency (12)
     - MMU drop latency (12)
   * - ``workload``
     - 1
     - 1
     - 4
     - 0
     - 63
     - 0
     - 0
     - 0
   * - ``power_virus``
     - 1
     - 1
     - 4
     - 8
     - 38
     - 0
     - 0
     - 0
   * - ``fill_rate``
     - 1
     - 1
     - 4
     - 0
     - 128
     - 0
     - 0
     - 0
   * - ``random`` seed 1
     - 2
     - 4
     - 4
     - 1
     - 60
     - 427
     - 10
     - 0
   * - ``random`` seed 2
     - 2
     - 4
     - 4
     - 1
     - 71
     - 523
     - 9
     - 0
   * - ``core_reset``
     - 2
     - 3
     - 4
     - 1
     - 129
     - 0
     - 12
     - 12
   * - ``l2_reset``
     - 1
     - 3
     - 4
     - 1
     - 128
     - 0
     - 12
     - 0
   * - ``flush``
     - 1
     - 2
     - 4
     - 1
     - 129
     - 0
     - 0
     - 0
   * - ``inv_race``
     - 1
     - 1
     - 4
     - 8
     - 129
     - 457
     - 0
     - 0
   * - ``faults``
     - 1
     - 4
     - 4
     - 0
     - 36
     - 0
     - 5
     - 0
   * - ``backpressure``
     - 2
     - 4
     - 4
     - 1
     - 128
     - 2056
     - 0
     - 0
   * - ``stalled_drop``
     - 1
     - 1
     - 4
     - 0
     - 2
     - 85
     - 0
     - 0

Models
------

The in-order pipeline, with tag updates at the probe and fills installed at
retire, is the protocol of this block. Two small Murphi models check it before
the miss-path RTL is written. You run them with ``make model``, outside CI.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Model
     - Checks
     - Leaves out
   * - ``model/link.m``
     - L2 request, fill and invalidation with their credits, and the MMU
       request and response with theirs, against partners that drop traffic
       after a nondeterministic delay up to the drop latency, with either
       reset at any time. A message that a state does not expect is an error.
       It checks that no credit count exceeds its reset value, that fills match
       requests in order, and that every miss retires without deadlock.
     - data values, the cache state, and synchronizer timing beyond the order
       of events
   * - ``model/pipeline.m``
     - probe, miss and retire queues, issue, reverse map and retire, cycle by
       cycle, with their tables, the two bypass rows and the one-cycle
       tag-write wait as the only stall and bypass. Two-sector masks, L2 loss,
       faults and invalidations are concurrent rules. It checks that a line
       sits in at most one way of its set, that at most one settled valid way
       holds each physical line and owns its reverse-map entry, that no read
       gets data from before an invalidation that preceded its probe, that no
       unfilled or poisoned sector is returned without an error, that every
       fill belongs to a miss sent to L2, and that requests drain.
     - the translation cache and the MMU link (a translation is a
       nondeterministic good or faulting result), the crossing delays (the
       core sees an L2 reset some cycles after it), configuration packets,
       and pseudo-LRU beyond two ways

Each model runs at the smallest size at which requests collide, and each
variant that puts back a rejected rule must fail on a named property, so
every check is seen to fail once. The runs below were made with 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 28 42 14 16

   * - Run
     - Settings
     - States
     - Result
   * - link, MMU
     - MMU link alone, hold 16, partner drop within 12, liveness
     - 2,886
     - pass
   * - link, L2
     - L2 link alone, hold 16, drop within 12
     - 3,400,034
     - pass
   * - link, L2 drain
     - L2 link with liveness, no invalidations
     - 1,361,838
     - pass
   * - pipeline
     - 1 set of 2 ways, 2 sectors, 3 tags of which 2 are synonyms, 2 misses
       in flight, invalidations, L2 loss and faults
     - 5,228,690
     - pass
   * - pipeline, bypass
     - 2 sets, 3 requests in flight, masks {0} and {0,1}, no invalidations,
       resets or faults
     - 750,257
     - pass
   * - pipeline, drain
     - masks {0,1}, liveness
     - 340,050
     - pass
   * - nine variants
     - blind victim clear, no new-line flag, MMU link dropped by an L2 reset,
       one bypass row, probe update winning every clear, sector miss skipping
       its sequence on a linked way, short link holds (two), an ungated and a
       late-gated view of the L2 link
     - up to 943,657
     - each fails

The whole set takes about ten minutes. The models found four rules that the
plan states above: every allocating miss runs the reverse-map sequence (a
sector miss on a way that a late sequence had linked to an older line's entry
otherwise stayed valid with no entry); a sector-miss probe sets only its mask
bits on top of any clear of the same cycle, and a new-line probe overrides
them all; the core's view of the L2 link is gated by the core's own link flop
and taken straight from the link synchronizer, never from a later register;
and ``LINK_HOLD`` must exceed both the partner's drop latency and the
crossing's round trip, which 16 cycles does with margin.

The models leave out metastability skew between synchronizers (only the order
of clock edges varies), run the MMU and L2 links apart with one-slot crossings,
2-beat fills and one credit of each kind, and check L2 liveness without
invalidations. The pipeline model leaves out configuration packets,
no-allocate misses, the skid buffer, response back-pressure and the ``va1413``
link bits (one reverse-map index a set), abstracts the translation cache to a
result of one or more cycles that may fault, and starts the reverse map
invalid.

Other checks
------------

The slice is built as one flat level, so there is no hierarchy whose flat
timing would need a check of its own.

Short project scripts simulate scan shift through every chain and run a short
four-state simulation in which no control output is unknown after reset. A CI
script holds the placed design and the flow settings to the floorplan and scan
targets in this plan: utilization, keep-outs, pin sides, macro orientation,
chains and routing layers. The project's size check holds the routed design to
the planned count of section Size within 1,500 instances, the spread between
two routed runs of the same RTL, and judges utilization at placement.

Speed grade at 1.1 GHz
======================

The 1.1 GHz grade is the same slice closed for a core period of 0.909 ns at
SS in the frozen outline, as release 2.0. Its limits are the slice's with the
core period at 0.909 ns, the macros' power for IR at 1.1 times (5.5 and
3.3 mW), and sustained hits of at least 140.8 GB/s. The port budgets stay in
picoseconds, because the neighbours' paths run on the same silicon at the same
corner, so the slice's own share of each port path shrinks by 91 ps. The
L2 clock stays at 1.2 GHz.

Release 1.2's layout, timed at the grade's period, misses setup by 34.1 ps at
SS in ``func``, with 472 failing endpoints and a TNS of -4.39 ns (run 25).
Hold is unchanged. The bench already reaches the grade's figures on release
1.2's RTL: 140.81 GB/s at a hit latency of 4 cycles, and a power virus with a
bank duty of 0.997 (run 24). The figures in the next sections up to
Translation cache were estimates from run 25, made before anything was
built, and stay as the reasons for the changes. Section Release 2.0 as built
gives what was built and measured.

Failing cones
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 30 30

   * - Cone
     - Endpoints
     - Slack, routed / synthesis (ps)
     - Cause
     - What the grade takes
   * - ``u_rmap.compare_set`` to the set state's link and valid bits and
       their clock gates
     - 431
     - -29.6 / +28.5
     - 23 to 26 levels: a 64-to-1 select of the compared set's link and valid
       bits, the kill decision, and a 6-to-64 decode back into every set.
       Ideal clocks leave only 20 to 30 ps, which the skew takes.
     - RTL: a one-hot copy of ``compare_set``, loaded from the same next-set
       select a cycle ahead, takes the decode off the path (about 3 levels,
       40 to 60 ps). It adds 64 flops and no cycle to any read or
       invalidation.
   * - ``u_retire.head_valid`` to the retire stage's bank select and error
     - 5
     - -22.4 / -34.4
     - The choice between the retire queue's head and the probe's entry
       comes first, and the bank select and error are decoded behind it.
     - RTL: decode both candidates' selects in parallel and choose with
       ``head_valid`` last. The hit path keeps its 4 cycles. A register here
       instead would make it 5, still within the limit of 6.
   * - ``u_req_in.entry_line`` to ``u_tag_probe.p1_state``
     - 13
     - -34.1 / +241.8
     - The launch register is clocked 37 ps after the capture register, and
       nine of the 14 cells are RVT.
     - Placement of the skid buffer beside the tag probe, LVT on the path,
       and useful skew (the capture register's leaf later by 30 to 40 ps, if
       the paths that leave ``p1_state`` have that slack, which run 25 did not
       read).
   * - ``u_tag_probe.p1_line`` to ``p2_mq_valid``, and the set state's link
       bits to themselves and to their gates
     - 22
     - -18.4 to -4.9 / +179 to +281
     - Wires and repair buffers; the gates are clocked a level ahead of their
       leaves (60 to 81 ps of skew).
     - Vt on the R-heavy paths (0 of 14 cells SLVT on the first), and the set
       state's clock gates on the leaf level of their registers.
   * - ``u_l2_core`` fill pointer synchronizer to ``u_retire.rq_space``
     - 1
     - -3.3 / +179.2
     - Wires.
     - Placement.

No port path fails. ``rsp_data`` keeps 5.6 ps and ``rsp_ready`` 18.8 ps, so
the response register and the response buffer's clock gate must stay at the
east edge, and nothing may be added behind them.

The SLVT share is 4.4% against the cap of 35%. The worst cone already holds
18 SLVT cells of 27, so Vt alone cannot close it. On the other cones, LVT and
SLVT on the worst paths are estimated at 10 to 20 ps each. The leakage of
the whole slice is 1.6 mW at TT, and those cells' share of it grows with
each step down in threshold.

Wire length
-----------

The chains are stitched in clock-gate order since release 1.1, which cost
54,836 um of routed wire against the y order (run 26), mainly around the fill
beat registers of ``u_l2_link``, which no failing cone touches. The order saves
about 2,200 hold buffers and stays.

Power and IR drop
-----------------

At the grade's clock the power virus draws 126.3 mW, against 116.6 mW at
1.0 GHz. The worst static drop is 16.1 mV (2.30%) on VSS in the bump phase of
the integration guide's table and 15.0 mV (2.14%) on VDD in the swapped
phase, against 16.8 mV, with 2.87% against 3% at 1.25 times the power (run
25). The worst places are those of release 1.2, beside the miss FIFO macro in
the north-west corner, 50 to 55 um from the nearest VSS bumps. The 0.7 mV left
is about 4% of the drop, so the grid can stay only if release 2.0 adds less
than about 4% to the current drawn in that corner. The one-hot set copy and
the parallel retire decode lie elsewhere. Vt changes in the corner's clock
leaves and TLB registers, or more logic there, would need a wider VSS strap on
M8 and M9 over the corner or the clock leaves moved off it, decided by an IR
run at placement.

Translation cache
-----------------

Four lines of ``tl1_tlb.sv`` are proven unreachable in the slice (run 27):
the return to ``SEND`` on a fallen MMU link while waiting, and the default arm
of the state register. Release 2.0 removes them. Synthesis of the unit alone
saves about five word-level cells, and the two branch arms stop counting as
misses in coverage. The unit then relies on the MMU link falling only in a
core reset, which the proof's assumption states.

Release 2.0 as built
--------------------

The RTL took the two changes that the cones asked for and no other: the
reverse map's one-hot copy of its compare set (64 flops behind one clock
gate, loaded at each lookup and cleared after each compare) and the retire
stage's parallel decode of its two candidates, with the translation
sequencer's dead arm removed. No pipeline table, stall or bypass changed, so
the pipeline model was not rerun, and the hit latency stays 4 cycles.
Synthesis at 909 ps gave 51,459 cells, and the planned size follows the
routed count (section Size). The request skid's cone and the set state's
link-bit cones met after the tree without an RTL change, so the placement
and useful-skew steps proposed for them were not needed.

**RTL freeze of the grade.** The grade's RTL is frozen at commit 9ae522b on
timing after the clock tree with propagated clocks at 0.909 ns at SS, with
the scan enable free, the clock gates, the 5% OCV derates and the 30 ps
uncertainty in: +10.7 ps and no failing endpoint on the first layout (run 29,
``make grade-stages``). Each cone's slack at placement, after the tree and
routed is in that run's record. A later RTL change needs a reason from a
sign-off report, a review finding or a failing test.

The layout was built at 0.909 ns on the frozen outline. A placement rule
keeps the set copy and its gate out of the north-west corner where run 25's
IR hot points lie (two flops moved, none inside after legalization), and the
tree stage lifts the leaves whose sinks arrive after 250 ps one level up their
tree (run 30).

.. list-table:: Release 2.0 against the grade's estimates
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Estimate (run 25)
     - Built (runs 29 to 31)
   * - setup at SS, ``func`` at 909 ps
     - -34.1 ps on release 1.2's layout; the set copy estimated at 40 to
       60 ps on its cones
     - +84.4 ps signed off; after the tree +10.7 ps on the first layout
       (the freeze) and +26.2 ps on the release layout
   * - set copy's cones after the tree
     - 3 levels fewer, 40 to 60 ps
     - +85.2 ps (link bits), +119.3 ps (valid bits), against +33.9 to
       +42.3 ps in trial t0 without the copy
   * - retire head's cones after the tree
     - -22.4 ps routed on release 1.2's layout, met once decoded in parallel
     - +109.7 ps (bank select), +110.3 ps (error)
   * - ``rsp_data`` port slack at the grade
     - 5.6 ps, the register clocked early
     - +91.5 ps, the register within 9 ps of the mean
   * - power at the power virus, 1.1 GHz
     - 126.3 mW
     - 127.05 mW
   * - worst static drop, 1.1 GHz, table's / swapped phase
     - 16.1 / 15.0 mV, 0.7 mV left
     - 16.1 / 15.0 mV
   * - hold at FF
     - +6.9 ps
     - +6.3 ps
   * - SLVT share
     - 4.4%
     - 8.3%
   * - leakage at TT
     - 1.6 mW
     - 1.66 mW, of it 1.55 mW in the macros


Derivative with wide data banks
===============================

The derivative ``tl1_slice_wide`` builds each of the four data banks from one
``fakeram7_256x256`` macro, the GPU's wider SRAM, in place of release 2.0's
two ``fakeram_256x128`` macros (``u_low`` with bits 127:0 and ``u_high`` with
bits 255:128). A bank row is still one 256-bit sector, so the sector rotation,
the crossbars and the pipeline do not change. The function, the top module
``tl1_slice``, the ports and their pin positions, the outline, the clocks, the
modes (``func`` and ``shift``), the port budgets, the hit latency and the
bandwidth are those of release 2.0. The derivative is signed off at 1.0 GHz
only, and the grade of section Speed grade at 1.1 GHz does not apply to it.

The kit's views of the two macros have the same timing and power tables and
the same leakage, 128.9 uW a macro. Four fewer macros therefore save 4 x 128.9
uW = 0.52 mW of release 2.0's 1.66 mW of leakage at TT.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.0
     - Derivative
   * - data macros
     - 8 x ``fakeram_256x128``, 16.72 x 84.0 um
     - 4 x ``fakeram7_256x256``, 33.25 x 84.0 um
   * - macros in all
     - 12
     - 8
   * - macro area
     - 13,775 um2
     - 13,711 um2
   * - leakage of the data macros at TT
     - 1.03 mW
     - 0.52 mW
   * - core clock signed off
     - 1.0 and 1.1 GHz
     - 1.0 GHz
   * - sign-off configuration
     - ``tl1_slice``, ``tl1_slice_1100mhz``
     - ``tl1_slice_wide``

Choice of the product
---------------------

One define, ``TL1_WIDE_BANKS``, chooses the product, and only two files read
it. In ``rtl/tl1_data_banks.sv`` it puts one 256-bit wrapper, ``u_wide``, in
each bank in place of ``u_low`` and ``u_high``. In ``rtl/tl1_sram_data.sv`` it
widens the wrapper's data ports to 256 bits and puts ``fakeram7_256x256``
inside. The choice cannot sit in the wrapper alone, because the bank module
would still instantiate two wrappers a bank. The define selects the instances
inside the existing ``g_bank`` loop, with no generate branch, because a branch
adds a scope to the name of every data macro. Without the define, release
2.0's source after preprocessing and its instance names
(``u_data_banks.g_bank[0].u_low.u_ram``) are unchanged, so release 2.0 still
builds from the same commit.

A parameter cannot choose the product, because the design file of the
sign-off command sets defines and never parameters. With a parameter, every
RTL check of the derivative would judge release 2.0's banks. The derivative's
design file, ``design_wide.json``, sets the define for the RTL and for the
bench, and the flow passes it to synthesis and to the equivalence checker. The
bench runs the project's behavioural model of ``fakeram7_256x256``, which
behaves as the other macros' models do (section Units and memories).

You build any target of the derivative with ``make PRODUCT=tl1_slice_wide
<target>``, in a build folder of its own, ``build/wide``. ``make
signoff-wide`` is the derivative's whole sign-off call. Without ``PRODUCT``
the build is release 2.0's.

Data array
----------

The data flow sets the array. The write data come down from the L2 strip in
the north, and the read data go east to the crossbar and the response strip
beside the ``rsp_`` pins. A macro's signal pins all lie on M4 along one long
edge:

* ``rd_out`` in a band of about 37 um at the south end, from y 0.05 to 36.8 um
  in the macro
* ``wd_in`` from y 39.7 to 76.5 um
* the address, write enable, chip enable and clock at the north end

The macros block M1 to M4, so over a macro M5 and M7 (vertical) and M6
(horizontal) carry signals, and M6 is the only east-west layer there.

The four macros stand in two rows of two at release 2.0's row heights, banks
0 and 1 in the south row and banks 2 and 3 in the north row. The even banks
form the west column in orientation MY, with their pins east, and the odd banks
form the east column in R0, with their pins west. The two banks of each row
therefore face one pin channel, which holds their address and write-data
registers, their hold buffers and their clock pins. The floorplan's
``--wide-channel`` setting of 40 um puts the columns 40 um apart macro to
macro, 36 um between the 2 um halos. This keeps the array inside release 2.0's
array box, which holds four columns of 16.72 um, two channels of 18 um (between
banks 0 and 1 and between banks 2 and 3) and a gap of 4 um between banks 1 and
2, which stand back to back. Both arrays have 40 um of channel width in all,
and their macros take 66.5 um and 66.88 um of the width.

.. list-table:: Data macros of the derivative (origins in die coordinates)
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Bank
     - x (um)
     - y (um)
     - Orientation
     - Pins
   * - 0
     - 59.184
     - 45.36
     - MY
     - east
   * - 1
     - 132.192
     - 45.36
     - R0
     - west
   * - 2
     - 59.184
     - 133.92
     - MY
     - east
   * - 3
     - 132.192
     - 133.92
     - R0
     - west

The origins lie on the macro grid of 0.432 by 2.16 um, which leaves 39.76 um
between the columns. The east edge of the array is at x 165.44 um, 16.4 um from
the core's east edge, so the crossbar and response strip keeps its 16 um.
The tag, miss FIFO and reverse-map macros, the strips (east 16 um, north 36 um,
probe 14 um, miss channel 16 um) and the pins are those of release 2.0. The
pins are taken from release 2.0's pin plan, and the floorplan check compares
each pin's name, layer, shape and position with release 2.0's floorplan.

Each row's two banks put 512 read wires into the channel, and these must cross
the east macro eastward on M6 to reach the crossbar and response strip. The M6
pitch in the kit's technology LEF is 0.064 um. The power grid's M5-to-M8
stacks land on M6 with 0.60 um across the layer. Over the array and the strip
they stand on every second own-rail M8 strap only (section Straps and stacks),
so two rows of landings, one for each rail, cross each 12 um of height, and
each row takes about 12 tracks with its spacing.

.. list-table:: M6 tracks over the east macro of one row
   :header-rows: 1
   :widths: 18 12 12 14 18 26

   * - Span
     - Height
     - Tracks
     - Landing rows
     - Tracks free of landings
     - 512 wires take
   * - read band
     - 36.7 um
     - 574
     - 6
     - about 502
     - 89% of the tracks, 102% of the free ones
   * - whole macro
     - 84.0 um
     - 1,313
     - 14
     - about 1,145
     - 39% of the tracks, 45% of the free ones

The read band alone therefore cannot carry the 512 wires once the landings
are counted. The read data spread north in the channel over the full height of
the macro before they cross it, where they need less than half of the free
tracks. The write data come down the same channel from the L2 strip, and a
write gate that placement puts east of a macro adds wires over it on M6 as
well. Release 2.0 carries the same 512 wires over bank 3's macro in each row,
across a macro half as wide.

The other arrangement puts both columns in MY, with the pins east. The east
column's read data then go straight into the strip, and only the west bank's
256 wires cross each east macro, which halves the M6 load over the east
macros. The write rotation and the read crossbar would then be split between
the channel and the east strip, and the fill data would fan out to both. The
facing pair was chosen, as the reviewed plan has it, because it keeps release 2.0's
crossbar placement and one channel for both banks' pins. The alternative was
not built.

Standard cells
--------------

The placer is free within the core, so the logic is expected in these places
and not fenced into them:

* the read crossbar and the write rotation in the channel, beside both banks'
  pins, and in the east strip with the response buffer, as in release 2.0
* the L2 fill storage and the other ``l2_clk`` halves of the crossings in the
  north strip, under the ``l2_`` pins, from which the fill data come down into
  the channel
* the probe logic west of the tag macro, in the probe strip beside the request
  pins
* the retire queue and bank scheduling in the south strip, and the miss path
  in the north-west, as in release 2.0

Release 2.0's placement density map (``runs/tl1_slice_density.png``) leaves
the south-west of the core, below the tag macro, nearly empty, while its IR hot
spots lie in the dense north-west corner at the miss FIFO. The derivative
keeps release 2.0's keep-out box in that corner (x 0 to 60 um, y 205 to 257.04
um on the die), and the place stage keeps the reverse map's set copy and its
clock gate out of it. The derivative's density map is drawn with ``make
PRODUCT=tl1_slice_wide density-picture`` and committed as
``runs/tl1_slice_wide_density.png``, beside release 2.0's.

The derivative's placement (run 34) follows these places. The channel holds
cells over its whole height, at about 30 to 60% of its free area in 4 um
bins, densest beside the macro edges, and the east strip, the north strip,
the probe strip and the north-west corner are fuller, as in release 2.0. The
south-west third of the core stays nearly empty, because no port and no macro
pin lies there and placement draws nothing to it.

IR drop
-------

The limit is the specification's 2.4% static drop per rail at the power
virus, which is 3% at 1.25 times its power. The bumps, their pads and the feed
points are those of release 2.0, because the floorplan writes the same
feed-point file for both products, and the drop is judged at both phases of
the checkerboard.

The analysis adds a fixed power to each macro on top of its Liberty power
(section Power grid and IR drop), and each bank must keep the current that
release 2.0 gives it. In release 2.0 a bank is two macros, each at 5 mW on top
of about 2.8 mW of Liberty power at the power virus, 2 x (5 + 2.8) = 15.6 mW.
The wide macro has the tables of one 128-bit macro, so its Liberty power is
that of one macro, about 2.8 mW. It must therefore carry 10 + 2.8 = 12.8 mW on
top of it, the two base macros' 10 mW and the Liberty power of the second
macro, which is rounded up to 13 mW. Each bank then carries 15.8 mW, 8.1
uA/um2 over its macro against 7.9 uA/um2 over release 2.0's, and the shares of
section Drop budget hold. The tag, miss FIFO and reverse-map macros carry 3 mW
each, as in release 2.0. The analysis then carries about 91 mW of macros,
against about 90 mW in release 2.0.

Clocks, scan and size
---------------------

The clocks are those of release 2.0. ``core_clk`` and ``l2_clk`` each have
their own tree, with targets of 250 ps insertion and 50 ps skew against caps
of 350 ps and 80 ps, and the tree stage lifts each leaf whose latest sink
arrives after 250 ps one level up its tree. The four data macros' clock pins
stand in the channel. Hung on a copy of the nearest leaf, as release 2.0's
data macros are, they arrived at 261 and 262 ps, among the latest sinks, so
the derivative clocks them from the level above a leaf, as the tag, miss FIFO
and reverse-map macros are clocked, from 23 ps before to 2 ps after the mean arrival. The
derivative also lifts a leaf that is left alone behind a parent whose other
leaves were lifted, and removes the parent. Both rules are settings of the
tree stage that release 2.0 leaves off, so its layout does not change. The
derivative's layout is built at the 1.0 GHz core period, while release 2.0's
was built at the grade's 0.909 ns.

Scan is that of release 2.0, full scan with 20 chains, 13 of them on
``core_clk``, and the longest chain at most 1.10 times the shortest. The 560
spare cells are placed by release 1.1's rule.

The RTL is release 2.0's apart from the banks. Synthesis of the derivative at
1.0 ns gave 52,645 cells, 13,939 of them registers, against 51,459 cells for
release 2.0 at 909 ps (section Size). The routed layout holds 59,642 placed
instances (run 34), 39 more than release 2.0's 59,603, so the planned count
of section Size serves both products, and the project's size check holds each
within 1,500 of it.
