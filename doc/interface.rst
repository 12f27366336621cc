===================
Dolly-TL1 interface
===================

``tl1_slice`` takes read requests and configuration packets on its west edge
and returns one response per read, in request order, on its east edge. On its
north edge it has a credit link to the GPU MMU for translations and a credit
link to L2 for line requests, fills and invalidations. The request, response
and MMU ports run on ``core_clk``. The L2 link runs on ``l2_clk``, which is
asynchronous to ``core_clk``.

Every port is registered next to its pin. Inputs are captured in a flop before
any logic, and outputs come straight from a flop. All signals are active high
except the two resets. A transfer on a valid/ready port takes place on a
rising edge of the port's clock at which valid and ready are both high.

Parameters
==========

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Name
     - Value
     - Meaning
   * - ``TLB_ENTRIES``
     - 8, legal 8 to 24
     - translation-cache entries, a parameter of ``tl1_slice``. The 20 scan
       chains hold up to 17 entries. Above that a 14th core chain and its
       pair of scan ports are needed (the plan, section Scan).
   * - ``MMU_CREDITS``
     - 2
     - MMU request credits that the slice holds when its MMU link comes up
   * - ``L2_REQ_CREDITS``
     - 4
     - L2 request credits that the slice holds when its L2 link comes up
   * - ``FILL_DEPTH``
     - 4
     - line credits that L2 holds when the L2 link comes up
   * - ``INV_DEPTH``
     - 8
     - invalidation credits that L2 holds when the L2 link comes up
   * - ``LINK_HOLD``
     - 16
     - cycles of a link's own clock for which the link stays down after a
       reset ends
   * - drop latency
     - 12
     - cycles of its own clock within which a partner must stop sending after
       the link drops

The plan derives these figures in its sections Clock crossings and Links.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz, or 1.1 GHz in the speed grade that release 2.0
       adds (section Speed grade)
   * - ``l2_clk``
     - in
     - 1
     -
     - L2 clock, 1.2 GHz, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core domain reset, active low
   * - ``l2_rst_n``
     - in
     - 1
     - asynchronous
     - L2 domain reset, active low

Section Resets gives what each reset does.

Request port
============

.. list-table::
   :header-rows: 1
   :widths: 15 8 8 14 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``req_valid``
     - in
     - 1
     - ``core_clk``
     - a request is offered
   * - ``req_ready``
     - out
     - 1
     - ``core_clk``
     - the slice can take a request. It is registered and does not depend on
       ``req_valid`` in the same cycle.
   * - ``req_op``
     - in
     - 2
     - ``core_clk``
     - 0 ``READ``, 1 ``SET_ENABLE``, 2 ``FLUSH_ALL``, 3 ``FLUSH_ASID``
   * - ``req_addr``
     - in
     - 48
     - ``core_clk``
     - For ``READ``, the virtual address, with bits [6:0] ignored. For
       ``SET_ENABLE``, bit 0 is the new allocation enable and the other bits
       are ignored. Ignored by the flushes.
   * - ``req_asid``
     - in
     - 8
     - ``core_clk``
     - For ``READ``, the address space of the address. For ``FLUSH_ASID``,
       the ASID to flush. Ignored by the other packets.
   * - ``req_mask``
     - in
     - 4
     - ``core_clk``
     - For ``READ``, bit *k* asks for sector *k*, bytes 32\ *k* to
       32\ *k* + 31 of the line. An all-zero mask is read as 4'b1111. Ignored
       by the packets.

You can send one request a cycle. Reads and packets are handled in the order
in which they are taken.

Configuration packets
---------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Packet
     - Fields
     - Effect
   * - ``SET_ENABLE``
     - ``req_addr[0]``
     - writes the allocation enable. Every read taken after the packet uses
       the new value, and every read taken before it the old one.
   * - ``FLUSH_ALL``
     -
     - invalidates every line and every translation. Reads taken after it wait
       until it is done, and none of them hits a line or uses a translation
       that was present before it.
   * - ``FLUSH_ASID``
     - ``req_asid``
     - invalidates every line and every translation of one ASID. Reads taken
       after it wait until it is done, and no read of that ASID hits a line or
       uses a translation that was present before it.

A packet gives no response. A flush waits until every earlier miss has been
sent to L2 and no translation is outstanding, so it can take many cycles. A
``FLUSH_ASID`` then takes at least 64 more cycles, one for each set.

The allocation enable is the only software-visible register.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Register
     - Width
     - Reset
     - Meaning
   * - allocation enable
     - 1
     - 0
     - When set, reads allocate lines. When clear, every read is a
       no-allocate miss.

The enable resets to 0 from release 1.2 on. Release 1.1 and earlier reset it
to 1. The GPU's boot firmware reads through the slice before the driver has
set up its address spaces, and those lines must not stay in the cache. A
core reset clears the enable, and an L2 reset alone leaves it as it is.

After every core reset, at bring-up and at any later time, send
``FLUSH_ALL`` and then ``SET_ENABLE`` with ``req_addr[0]`` = 1 before the
traffic that must hit. The flush drops the translations that earlier reads
left, because a no-allocate miss is still translated. A slice that stays disabled still answers every read
correctly, as a no-allocate miss at the fill rate (about 40 GB/s against the
128 GB/s of hits), and nothing at the ports shows it.

Response port
=============

.. list-table::
   :header-rows: 1
   :widths: 15 8 8 14 55

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``rsp_valid``
     - out
     - 1
     - ``core_clk``
     - a response is offered. It is registered.
   * - ``rsp_ready``
     - in
     - 1
     - ``core_clk``
     - the filter can take the response
   * - ``rsp_data``
     - out
     - 1,024
     - ``core_clk``
     - sector *k* in bits [256\ *k* + 255:256\ *k*], byte *i* of the line in
       bits [8\ *i* + 7:8\ *i*]. Sectors outside ``rsp_mask`` are zero. All
       bits are zero when ``rsp_error`` is high.
   * - ``rsp_mask``
     - out
     - 4
     - ``core_clk``
     - the effective sector mask of the read
   * - ``rsp_error``
     - out
     - 1
     - ``core_clk``
     - the translation faulted, the fill was lost to an L2 link drop, or a
       requested sector is poisoned

Every ``READ`` gets exactly one response, in the order in which the reads were
taken. Once ``rsp_valid`` is high, it and the response stay unchanged until
the response is taken. You can hold ``rsp_ready`` low for as long as you like,
and the slice then stops taking requests once its queues are full.

Reads
=====

A read is a hit when its line (VA[47:7] and ASID) is present and every
requested sector is valid. A hit returns the data of those sectors. Hits
sustain one line a cycle, 128 GB/s at 1.0 GHz and 140.8 GB/s at 1.1 GHz. With
nothing ahead of it, a hit taken on edge *n* sets ``rsp_valid`` on edge *n* + 4
(the plan, section Hit path), so it can be handed over on edge *n* + 5. The
latency in cycles is the same at both clocks.

Any other read is a miss and sends one L2 request for the physical line with
the read's own mask, unless its translation faults.

* A new-line miss places the line in a way of its set and marks its requested
  sectors valid at once, so later reads of those sectors hit and wait in order
  behind it.
* A sector miss, on a line that is present but lacks a requested sector,
  marks its requested sectors valid in the same way. Its fill rewrites every
  sector of its mask.
* With allocation disabled, a read is a no-allocate miss. It neither looks at
  nor changes the cache, and its fill is returned but not kept.

A miss returns the sectors of its own fill. A hit returns, for each sector,
the data that the most recent earlier miss on that sector of the line brought
in. The way that a new line takes, and how the reverse map invalidates lines,
are given in the plan, sections Field layouts and Ordering rules.

Translations are cached and keep being used until a ``FLUSH_ALL``, or a
``FLUSH_ASID`` of their ASID, removes them. When the MMU changes a mapping,
you must send one of these flushes. A fault is not cached, so the next miss to
that page asks the MMU again.

A read gets ``rsp_error`` with zero data in these cases:

* its own translation faulted,
* its own L2 request was lost to an L2 link drop (section Resets),
* it hit a requested sector that an earlier miss was to fill and that miss
  retired with an error, and no later fill of that sector came between them.

An allocating miss that retires with an error also invalidates its line, no
later than the edge that first offers its response, so later reads of the line
miss and fetch it again.

MMU link
========

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mmu_link_up``
     - out
     - 1
     - ``core_clk``
     - the link is up. It is registered.
   * - ``mmu_req_valid``
     - out
     - 1
     - ``core_clk``
     - one translation request, which spends one credit
   * - ``mmu_req_vpn``
     - out
     - 32
     - ``core_clk``
     - VA[47:16]
   * - ``mmu_req_asid``
     - out
     - 8
     - ``core_clk``
     - ASID of the request
   * - ``mmu_req_credit``
     - in
     - 1
     - ``core_clk``
     - each cycle high returns one request credit
   * - ``mmu_rsp_valid``
     - in
     - 1
     - ``core_clk``
     - one response, always taken
   * - ``mmu_rsp_ppn``
     - in
     - 24
     - ``core_clk``
     - PA[39:16]
   * - ``mmu_rsp_fault``
     - in
     - 1
     - ``core_clk``
     - no valid translation. ``mmu_rsp_ppn`` is ignored.

When ``mmu_link_up`` rises, the slice holds ``MMU_CREDITS`` credits. It sends
a request only while it holds a credit. The MMU returns a credit for each
request that it has taken, with ``mmu_req_credit`` high for one cycle per
credit, and answers every request exactly once, in request order, with
``mmu_rsp_valid`` high for one cycle. There is no ready on responses.

``mmu_link_up`` falls only for a core reset (section Resets). From release 2.0
on, the translation sequencer relies on this: a request that waits for its
answer is ended by the core reset, not by the link alone.

L2 link
=======

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 52

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``l2_link_up``
     - out
     - 1
     - ``l2_clk``
     - the link is up. It is registered.
   * - ``l2_req_valid``
     - out
     - 1
     - ``l2_clk``
     - one line request, which spends one credit
   * - ``l2_req_line``
     - out
     - 33
     - ``l2_clk``
     - PA[39:7]
   * - ``l2_req_mask``
     - out
     - 4
     - ``l2_clk``
     - the sectors that the slice needs
   * - ``l2_req_credit``
     - in
     - 1
     - ``l2_clk``
     - each cycle high returns one request credit
   * - ``l2_fill_valid``
     - in
     - 1
     - ``l2_clk``
     - one fill beat
   * - ``l2_fill_data``
     - in
     - 256
     - ``l2_clk``
     - beat *k* of a line is sector *k*, byte *i* of the sector in bits
       [8\ *i* + 7:8\ *i*]
   * - ``l2_fill_credit``
     - out
     - 1
     - ``l2_clk``
     - each cycle high returns one line credit
   * - ``l2_inv_valid``
     - in
     - 1
     - ``l2_clk``
     - one invalidation
   * - ``l2_inv_line``
     - in
     - 33
     - ``l2_clk``
     - PA[39:7] of the line to invalidate
   * - ``l2_inv_credit``
     - out
     - 1
     - ``l2_clk``
     - each cycle high returns one invalidation credit

Requests
--------

When ``l2_link_up`` rises, the slice holds ``L2_REQ_CREDITS`` request credits.
It sends a request only while it holds a credit. L2 returns the credit when it
has taken the request from its input buffer, independently of the fill. To
keep requests at the full fill rate, L2 must drive the credit within 12
``l2_clk`` cycles of the edge at which it samples the request. A slower return
lowers the rate and is otherwise correct.

Fills
-----

While the link stays up, L2 answers every request with exactly one fill line,
in request order. A line is always four beats, 0 to 3 in order, whatever the
request's mask. Beats need not be in consecutive cycles, and the beats of two
lines never interleave. L2 holds ``FILL_DEPTH`` line credits when the link
comes up, spends one before the first beat of each line, and gets one back for
each cycle in which ``l2_fill_credit`` is high. At full rate L2 sends one beat
per ``l2_clk`` cycle, 0.3 lines per ns. To reach it, L2 must drive the first
beat of a line that waits for a credit no later than the second ``l2_clk``
edge after the edge that drives ``l2_fill_credit`` high.

Invalidations
-------------

L2 holds ``INV_DEPTH`` invalidation credits when the link comes up, spends one
for each invalidation and gets one back for each cycle in which
``l2_inv_credit`` is high. Credits return in the order in which the
invalidations were sent. L2 must send an invalidation for every line that it
has sent to the slice and whose data then changes. An invalidation of a line
that the slice does not hold has no effect other than its credit. You can
send an invalidation at any time, also while a fill of the same line is on
its way.

Link drop
=========

The rules are the same for both links. Each partner uses its own link's clock.

While a link is down, the slice ignores every valid, credit, response, fill
beat and invalidation that comes in on it, and drives no valid or credit of
its own. A partly received fill line is discarded.

When ``link_up`` falls at the pin, the partner must, within the drop latency
(section Parameters) counted from that edge, stop sending and drop everything
that it holds for the slice: queued requests, responses and fills not yet
sent, and invalidations. L2 restores its ``FILL_DEPTH`` line credits and
``INV_DEPTH`` invalidation credits for when the link comes up again. The
partner may send again from the edge after it samples ``link_up`` high. The
slice restores its own request credits when the link comes up.

Pin timing
==========

The external delays are counted from the mean clock arrival at the port
registers. Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output
drives 8 fF.

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 20 25

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
   * - ``req_``
     - west
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``rsp_``
     - east
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - ``mmu_``
     - north
     - ``core_clk``
     - 550 ps
     - 550 ps
   * - ``l2_``
     - north
     - ``l2_clk``
     - 420 ps
     - 420 ps

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - shift enable. Hold it low in functional operation.
   * - ``scan_in[12:0]``
     - in
     - 13
     - ``core_clk``
     - bit *k* is the input of chain *k*, on the south edge
   * - ``scan_out[12:0]``
     - out
     - 13
     - ``core_clk``
     - bit *k* is the output of chain *k*, on the south edge
   * - ``scan_in[19:13]``
     - in
     - 7
     - ``l2_clk``
     - bit *k* is the input of chain *k*, on the north edge beside
       ``l2_clk``
   * - ``scan_out[19:13]``
     - out
     - 7
     - ``l2_clk``
     - bit *k* is the output of chain *k*, on the north edge beside
       ``l2_clk``

Each chain holds flops of one clock only and shifts at 100 MHz on that clock.
``scan_en`` sits on the south edge beside ``core_clk``. The plan, section Scan,
gives the chain lengths. Until scan is inserted, ``scan_out`` is tied low.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - same set, one read after another
     - Results do not change. The second read behind a new-line miss meets its tag
       write. It follows with no bubble if it reads the miss's set, and
       otherwise waits one cycle.
   * - same line, read behind a miss
     - A read whose sectors the miss has marked valid is a hit. It waits in
       order and returns the miss's fill data.
   * - same line, read of sectors not yet asked for
     - The read is a sector miss and sends its own L2 request for its whole
       mask.
   * - same way, new line replaces a line whose fill is in flight
     - The older fill is still written and returned to its own read. Reads
       taken before the replacement return the older line's data, and later
       reads of the older line miss.
   * - same way, error retire and a younger line
     - The error retire clears the valid bits of its way even when a younger
       line has taken it. The younger read still gets its own data, and the
       next read of that line misses and fetches it again.
   * - same bank
     - One retire operation uses the banks each cycle, in request order, so
       hits and fill writes never compete.
   * - same reverse-map index
     - At most two lines that share {PA[14:13], set} own an entry at a time.
       A third takes an unused or stale entry where there is one, and
       otherwise evicts the line that owns macro 0's entry, whose next read
       misses. Which of the two lines owns macro 0's entry depends on
       reverse-map contents that no reset clears, so which one is evicted is
       free.
   * - synonym, two virtual lines of one physical line
     - When the newer line's miss is sent to L2, the older line is
       invalidated and its next read misses. Until then both can hit and
       return the same physical data.
   * - invalidation against a fill in flight
     - The fill is still written and returned to its own read, and reads
       that hit the line before the invalidation return it too. The line
       stays invalid, so later reads miss.
   * - invalidation against a read
     - The order is free for every read taken before ``l2_inv_credit``
       returns the invalidation's credit. A read taken after that never gets
       data that L2 sent before the invalidation. This holds also when the
       invalidation and the read's probe fall in one cycle.
   * - flush against misses in flight
     - The flush waits until every earlier miss has been sent to L2. Those
       misses retire with their fills and return them, and their lines stay
       invalid.
   * - enable change against misses in flight
     - Each read uses the enable of the last ``SET_ENABLE`` taken before it.
       An earlier allocating miss still keeps its fill. A no-allocate read of
       that line sends its own request.
   * - flush against invalidations
     - The order is free, and neither waits for the other.
   * - translation refill against ``FLUSH_ASID``
     - The flush waits until no MMU request is outstanding, so a refill never
       restores a mapping that the flush removed.
   * - each reset against traffic
     - Section Resets.

Resets
======

Each reset pin is asynchronous and resets one clock domain. The domain samples
its pin through a two-flop synchronizer, so its logic enters reset two or
three rising edges of its clock after the pin falls and leaves it two or three
rising edges after the pin rises. Hold a pin low for at least one full cycle
of its domain's clock.

No port accepts a transfer while the logic behind it is in reset. During a
core reset ``req_ready`` and ``rsp_valid`` are low, the MMU link is down, and
the L2 link goes down within four ``l2_clk`` cycles of the core domain
entering reset, before the L2 side resets its half of the crossings. During an
L2 reset the L2 link is down. While a link is down the slice ignores
its inbound signals (section Link drop).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Control output
     - Core reset
     - L2 reset
   * - ``req_ready``
     - low
     - not affected
   * - ``rsp_valid``
     - low
     - not affected
   * - ``mmu_link_up``
     - low, and for ``LINK_HOLD`` core cycles after
     - not affected
   * - ``mmu_req_valid``
     - low
     - not affected
   * - ``l2_link_up``
     - low from at most four ``l2_clk`` cycles after the core domain enters
       reset until ``LINK_HOLD`` L2 cycles after the L2 side sees
       ``mmu_link_up`` high through a two-flop synchronizer
     - low, and for ``LINK_HOLD`` L2 cycles after
   * - ``l2_req_valid``, ``l2_fill_credit``, ``l2_inv_credit``
     - low while ``l2_link_up`` is low
     - low while ``l2_link_up`` is low

The data outputs are meaningful only with their valid.

Core reset
----------

A core reset empties the cache, the translation cache and every queue, and
clears the allocation enable. Every read taken before it that has not been
answered is dropped without a response, and so is a read taken in the two or
three cycles before the domain enters reset. Both links drop, so the MMU and L2
drop their traffic for the slice.

``req_ready`` is high again by the fourth ``core_clk`` rising edge after
``core_rst_n`` rises. A read taken then misses, because the cache is empty,
and completes once both links are up. It does not allocate, and neither does
any read until a ``SET_ENABLE`` with ``req_addr[0]`` = 1 is taken, so a
second read of the same line misses again.

L2 reset
--------

An L2 reset drops the L2 link only. The request and response ports keep
working, and the MMU link, its credits, any translation in flight and the
allocation enable are not touched. When the core side sees the link drop, on one edge:

* requests that have not crossed to the L2 side, and fills and
  invalidations that have not been taken, are lost,
* every line in the cache is invalidated, because the lost invalidations are
  not sent again,
* every miss that was sent to L2 and has not retired will retire with
  ``rsp_error``.

The core side sees the drop a few cycles after ``l2_link_up`` falls at the
pin (a two-flop synchronizer, then one edge for the clear). A read accepted
before that edge is ordered before the reset: it may hit a line whose
invalidation was lost, and it returns that line's data. The two reads taken
last before that edge can fall on either side of it. A read still in the
request skid buffer is ordered after the reset, and a read probed on the edge
before looks up the cache as before the reset, while the sectors that its miss
marks valid stay valid. Reads that hit before the drop return their data.
Misses that had not been sent to L2, and every read after the drop, wait until
the L2 link is up again and then complete normally. A miss that waits for its
translation during the reset completes when the translation arrives.

Both resets
-----------

When both resets overlap, each domain behaves as above, and each link comes
up ``LINK_HOLD`` cycles after the later of the resets that holds it down.

Speed grade
===========

Release 2.0 is signed off at a core clock of 1.0 GHz and, as the 1.1 GHz
grade, at 1.1 GHz (0.909 ns at SS). The L2 clock stays at 1.2 GHz and the scan
shift at 100 MHz. The ports, their protocols, the parameters and the latencies
in cycles are the same at both clocks. The external delays of the port budgets
stay in picoseconds, so the slice's own share of each ``core_clk`` port path is
91 ps shorter at the grade (the integration guide, section Port budgets).

Derivative with wide data banks
===============================

The derivative ``tl1_slice_wide`` changes nothing at the ports. Its top
module is ``tl1_slice``, with the same ports, parameters, protocols, pin
timing, behaviour, latencies in cycles and bandwidth as release 2.0 at
1.0 GHz, so this specification applies to it as it stands. Only the data
macros inside differ, one 256-bit macro a bank in place of two 128-bit ones.
The derivative is signed off at 1.0 GHz only, and section Speed grade does
not apply to it.
