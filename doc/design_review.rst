=======================
Dolly-TL1 design review
=======================

Before any design work, the plan was reviewed by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it, recomputed its budgets, and reported only faults that they
could show with a failing case. Findings 1 to 12 are the result, and the plan
was fixed as the table states. Cases 13 to 16 come from a later review of the
revised plan, and the plan was fixed for them in the same way. Findings 17
to 19 come from the protocol models, run before the miss-path RTL was final.
Findings 20 to 23 come from a review of the plan's power grid, routing over
the data array, size and scan. Findings 24 to 29 come from a review of the
changed plan by a reviewer who had no part in the changes: the new grid and
its drop budget, the fill-write route, the clock leaf clusters, the corrected
size and the scan split. Findings 30 to 34 come from a review, by a reviewer
with no part in it, of the plan for release 1.1 (clock gating, hold and repair
buffers, spare cells) against the requirements and release 1.0.1. Findings 35
to 37 come from a review, by a reviewer with no part in it, of the plan for
release 1.2 (the bench on release 1.1, and the allocation enable's reset value
changed by a metal-only ECO) against the requirements, release 1.1 and the
bench. Finding 38 comes from a trial of the bench at the core period of the
1.1 GHz speed grade. Findings 39 to 42 come from a review, by a reviewer with
no part in it, of the plan's section Speed grade at 1.1 GHz, the baseline
runs of release 1.2 at 0.909 ns and the release 2.0 job against the
requirements and the grade's limits. Findings 43 to 47 come from a review of
the plan and limits of the derivative with wide data banks (the plan, section
Derivative with wide data banks), and each row names the run of its check.

The bench runs are named as in the plan, section Verification. The two models
are ``model/link.m`` (messages and links) and ``model/pipeline.m`` (the
pipeline cycle by cycle).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The power virus could not run. Every allocating miss took a write cycle
       of the one-port tag macro, so hits plus twice the misses could not
       exceed one a cycle. At 0.3 fills a cycle only 0.4 hits fitted and the
       banks were busy 70% of cycles.
     - high
     - A read of the set being written compares against the bypass row
       without a macro read, so a miss followed by a read of its own set
       costs no bubble. The power virus is built on that pattern.
     - ``power_virus``, which prints bank duty and fill rate and fails below
       four banks every cycle or one beat per ``l2_clk`` cycle
   * - 2
     - Reverse-map steps capped the fill rate. Clear, lookup and insert each
       took both macros, four cycles a miss, so misses issued at 0.25 a cycle
       against the 0.3 that full-rate fills need.
     - high
     - Per-line link bits in flops replace the clear, a miss costs one lookup
       and one write cycle, and the plan states the reverse-map cycle budget.
     - ``fill_rate``, which must reach one fill beat per ``l2_clk`` cycle
   * - 3
     - Poison per line was cleared by a sector miss. A read of sector 0
       missed, a read of sector 1 of the same line followed as a sector miss,
       and a hit on sector 0 queued behind. The first miss lost its request
       and set poison, the sector miss retired good and cleared it, and the
       hit returned the previous line's sector 0 without an error.
     - high
     - Poison is kept per sector. An error retire sets it on the sectors it
       was to fill, and only a fill of that sector clears it.
     - ``faults`` (fault, then a mapped retry), ``l2_reset`` (lost request
       with a sector miss behind it), ``model/pipeline.m`` with two-sector
       masks and L2 loss
   * - 4
     - An L2 reset lost queued invalidations. An invalidation of a resident
       line sat in the crossing when the L2 reset came, L2 did not send it
       again, and later reads hit the stale line.
     - high
     - An L2 reset alone clears every valid bit in the core domain, and every
       miss sent to L2 but not retired retires with an error.
     - ``l2_reset``, with an invalidation of a resident line 0 to 3 ``l2_clk``
       cycles before the reset and a read of that line after it,
       ``model/link.m`` with link resets
   * - 5
     - A short reset let in-flight link traffic land. After a one-cycle core
       reset, a credit that the MMU had sent before it saw the drop was
       counted, so the slice held one credit too many. A partial fill line
       could land in the same way.
     - high
     - Each link stays down for ``LINK_HOLD`` cycles after a reset, the slice
       ignores all inbound traffic while its link is down, and the partner
       must stop within the drop latency.
     - ``core_reset`` and ``l2_reset`` with pulses of 1, 2, 3 and
       ``LINK_HOLD`` cycles and a credit and a fill in flight, and partner
       traffic on the last edge of the drop latency, checking that no credit
       count exceeds its reset value, ``model/link.m`` with a
       nondeterministic partner drop delay
   * - 6
     - A per-ASID flush kept stale translations. After a page of an ASID was
       remapped and the flush sent, the translation cache kept the old
       mapping, and a refill in flight could restore it.
     - high
     - A per-ASID flush drains like a full flush, including outstanding MMU
       requests, and clears that ASID's translation-cache entries.
     - ``flush``, with a remap and a refill for the flushed ASID in flight
   * - 7
     - An invalidation fell inside a miss's reverse-map sequence. A sector
       miss cleared its own line's entry and wrote it again, and an
       invalidation of that line between the two found nothing.
     - medium
     - Nothing else uses the reverse map between a miss's lookup and its
       write, so a sector miss that rewrites its own entry is never seen
       half done.
     - ``inv_race``, with an invalidation at each cycle of a miss's sequence,
       ``model/pipeline.m`` with invalidations as a concurrent rule
   * - 8
     - Cancellation was read as skipping the bank write. A hit queued behind
       a cancelled fill then returned the previous line's data.
     - medium
     - A cancelled fill is still written into the banks and returned. Only
       the valid bits stay as the invalidation left them.
     - ``inv_race``, with an invalidation between the L2 request and the
       retire and a hit queued behind
   * - 9
     - Counted from the ideal clock edge, a 275 ps tree left the L2 outputs
       22 ps short, and the 350 ps cap left them 94 ps short.
     - medium
     - No design change. Port budgets are counted from the mean clock arrival
       at the port registers, so insertion is shared with the neighbours. The
       plan now states this and keeps port registers within 30 ps of the mean.
     - sign-off timing after the clock tree, with port budgets and skew at
       the port registers
   * - 10
     - Scan balance within 2% of the mean was infeasible. About 8,400 core
       and 4,700 L2 flops on 16 single-domain chains leave chains 4.4% short
       in one domain and 2.6% long in the other at the best split.
     - medium
     - Chains are split between the domains in proportion, balanced within
       one flop inside each domain, and the longest is at most 1.10 times the
       shortest.
     - CI floorplan and scan check on the stitched placement, scan shift
       simulation through every chain
   * - 11
     - The size control compared the wrong count. ``TLB_ENTRIES`` was set from
       the synthesized count, while placement adds 5,000 instances or more,
       and the cell area estimate was below the flops alone.
     - low
     - ``TLB_ENTRIES`` is set from a trial placement's count, and the area
       estimate is 7,500 um2, which gives a core of about 171 x 239 um.
     - synthesized and placed counts of the trial recorded in ``runs/``, CI
       utilization check
   * - 12
     - Reverse-map clears hit younger lines. A miss for line Y took line X's
       way but had not issued, and an invalidation of X found X's entry and
       cleared Y, so Y was fetched twice. Synonym and eviction clears did the
       same.
     - low
     - A replaced line's link is cleared at the probe, and a clear driven by
       the reverse map acts only on a line whose link points at the entry. An
       error retire can still clear a younger line in the same way. That is
       safe and rare, so it is left.
     - ``inv_race``, where Y must still hit and exactly one L2 request is sent
       for Y, duplicate-request count in ``random`` seeds 1 and 2
   * - 13
     - A blind clear of a victim's entry could erase another line's entry.
       Miss X took a way at an index where both entries were linked, and miss
       B replaced line V at the same index. X issued first, found V's entry
       unlinked and took it. B's blind clear then erased X's entry, and a
       later invalidation of X found nothing.
     - high
     - No blind clear. The victim's entry is left stale, and the link holds
       PA[14:13] so that it names exactly one entry.
     - ``inv_race`` with this sequence, ``model/pipeline.m``
   * - 14
     - A late-issuing miss linked a way that another line had taken. With
       issue stalled on a translation, a new line E replaced line A in its
       way. A then issued and linked the way, so E looked like a sector miss
       on a linked line and was never entered. A later invalidation of E
       found nothing.
     - high
     - Every allocating miss runs the reverse-map sequence, a sector miss too,
       and always writes its entry and overwrites the link of its way. A
       later model run found that a ``new_line`` flag alone was not enough:
       a sector miss on a way that a late sequence had linked to another
       line's entry still skipped its own.
     - ``inv_race`` with a translation stall and this sequence,
       ``model/pipeline.m``
   * - 15
     - An L2 reset alone also dropped the MMU link. A miss waiting for its
       translation never got it, was not counted as sent to L2, and held the
       miss FIFO and every later response forever.
     - high
     - Only a core reset drops the MMU link. An L2 reset leaves the MMU link,
       its credits and requests in flight as they are.
     - ``l2_reset`` with a translation pending at the reset, ``model/link.m``,
       ``model/pipeline.m``
   * - 16
     - One bypass row could not serve two consecutive new-line misses. Misses
       to sets 5 and 6 followed each other, and a repeat of the first line
       skipped its macro read on set 5's write. It then compared against set
       6's row and hit the wrong way or missed falsely.
     - high
     - Two bypass rows with their set numbers, the row to be written next and
       the row just written, chosen by set, newest first.
     - ``random`` seeds 1 and 2, which open with this sequence,
       ``model/pipeline.m``
   * - 17
     - A sector miss skipped its reverse-map sequence because its way looked
       linked. After an L2 reset, an older miss's late sequence had linked the
       way to that miss's entry, another line had taken the way and faulted,
       and a sector miss on the new line found the link set. The line stayed
       valid with no entry of its own.
     - high
     - Every allocating miss with a good translation runs the sequence, at
       the stated cost of two reverse-map cycles a miss.
     - ``l2_reset``, which sends the sector miss at 12 offsets from the
       fault so that one probe meets the error retire, then invalidates its
       line and reads it again. The sign-off fault check plants the skip
       (``tests/faults/finding17_skip.patch``) and ``l2_reset`` fails on a
       stale hit. ``model/pipeline.m`` (its variant with the skip fails)
   * - 18
     - A probe's update that overrode every clear of its line in the same
       cycle dropped a link set to a sector-miss line, and kept sectors valid
       that an invalidation of the same cycle should have cleared.
     - high
     - A new-line probe overrides every same-cycle update of its line. A
       sector-miss probe sets only its mask bits on top of the clears, and a
       link set of the same cycle is kept.
     - ``model/pipeline.m`` (its variant with the override fails),
       ``inv_race``
   * - 19
     - The core's view of the L2 link, taken ungated or through one more
       register, let a miss be sent on a link that a core reset had just
       dropped, or let the core take a fill across a pointer jump.
     - high
     - The core's view is the synchronized L2 link state ANDed with the
       core's own link flop, used straight from the synchronizer, which is
       never slower than the pointer synchronizers.
     - ``model/link.m`` (its ungated and late-gated variants fail),
       ``core_reset``, ``l2_reset``
   * - 20
     - The top straps could not give each rail half of M8 and M9. The rule
       deck asks for 1 um between M8 or M9 shapes with an edge of 1 um or
       longer, and straps are at most 2 um wide, so a VDD and a VSS strap
       repeat every 6 um and each rail gets a third of each layer. The straps
       grouped under one rail's bumps were fed only every 100 um, and 80 to
       130 mV of drop lay along them. At the data array's 7.9 uA/um2, even
       one feed point a strap leaves about 13 mV in M8 and M9 alone.
     - high
     - VDD and VSS straps interleave at a 6 um pair pitch over the whole core,
       and each pad contacts only the straps of its own rail. Every strap
       under a pad is fed at points a few um apart, which leaves about 4 mV
       over the array, and the drop is budgeted layer by layer with figures.
       Narrower straps do not help, because the 1 um spacing applies to any
       shape with a 1 um edge.
     - sign-off IR drop on the routed design, with the drop of each rail and
       a table of hot spots before and after the change (run 09), and the
       sign-off rule deck on the new grid (run 10)
   * - 21
     - Via-stack landings decided how many tracks the crossbar lost. With M8
       filled, an M5-to-M8 stack on every M8 strap of its own rail put a
       0.54 um M6 landing every 3 um along each M5 strap column, which took
       about 24% of the east-west M6 tracks across a strap pair. Over the
       macros M6 is the only east-west signal layer, and the read data of
       four banks (512 wires in each 84 um macro row) and the fill writes
       needed more tracks than were left. Fill writes that crossed the array
       from the response strip would add 1,024 east-west wires.
     - high
     - Over the data array and the response strip, stacks stand on every
       second M8 strap of their own rail and have narrow landings, and there
       are no M6 straps. The route of the fill writes was settled before the
       grid was sized (plan, section Straps and stacks). The M5 drop over a
       macro rises to about 1 mV.
     - global-route overflow and setup timing at global route for each grid
       trial (run 09), and detailed routing and the rule deck on the final
       grid (run 10)
   * - 22
     - Statements about the translation cache had gone stale. The scan
       paragraph gave flop counts for 8 entries that came from a synthesis at
       16, the opening still gave 16 entries, and the size section said that
       nothing was removed just after entries had been removed to meet the
       count. The plan did not say that the split of 13 core and 7 L2 chains
       fails above 17 entries, gave the best 16-chain split as 1.147 where it
       is 1.149, and missed that the cell rails sit on the row pitch, so that
       their drop is set by the spacing of the M5 taps.
     - low
     - The plan refers to ``TLB_ENTRIES`` rather than to a count, and says
       that the cache size is the only change made for the instance count.
       It states that 13 core and 7 L2 chains hold up to 17 entries and that
       above that a 14th core chain and scan port are needed, and that the
       rail drop is set by the M5 tap spacing.
     - CI floorplan and scan check on the stitched placement at the chosen
       size
   * - 23
     - The L2 chains' scan ports lay on the far edge. Every scan port was on
       the south edge, while the ``l2_clk`` flops sit along the north edge
       about 230 um away, which gave 14 port nets of about 3.2 mm in all.
     - medium
     - The ports of the L2 chains are placed on the north edge beside
       ``l2_clk``, and those of the core chains on the south edge.
     - CI floorplan and scan check (pin sides and chain ends), shift-mode
       timing of the scan ports
   * - 24
     - The thinned stacks cover cells too. The box over the data array and
       the response strip also holds the two pin channels and the response
       strip, where the M5 straps stand 5.4 um apart, so one stack serves
       64.8 um2. At the array's 7.9 uA/um2 that is 0.51 mA a stack, 1.8 mV in
       the stack and 1.6 mV along M5, each over its 1 mV share.
     - medium
     - None in the grid: the sign-off drop in the channels and the strip is
       at most 8.3 mV in all (run 10), and the measured stack and M5 shares at
       the worst points are at most 0.4 and 0.7 mV, because the cells there
       draw far less than the macros' 7.9 uA/um2. The plan's estimates now
       give both cases.
     - sign-off IR drop and ``make ir-layers`` on the final layout (run 10)
   * - 25
     - The south-east corner is as far from a VDD bump as the north-west
       corner is from a VSS bump (57 um from the nearest pad's edge), and it
       lies in the response strip. At 7.9 uA/um2 a sheet model gives 12.2 mV
       there from the top straps alone, and 16.5 mV with the shares of
       finding 24.
     - medium
     - None in the grid: the sign-off analysis puts the worst VDD point at
       8.3 mV, in the pin channel of banks 2 and 3, and the east-edge points
       at about 5 mV (run 10). The hot-spot table lists the east-edge points
       by rank, so the corner is watched.
     - sign-off IR drop with the hot-spot table (runs 09 and 10)
   * - 26
     - The stack landings (0.60 um on M6, 0.19 um on M7) are not among the
       widths that the kit's LEF lists for M6 and M7 wires, and the kit's
       via rules generate no eight-row array at a 0.078 um cut pitch.
     - medium
     - None: the landings are the power grid's own vias, which the grid
       generator builds from the cut rules, and the sign-off rule deck, which
       holds the width, spacing and enclosure rules of M6, M7 and V5 to V7,
       passes on them.
     - sign-off DRC on the final grid (run 10)
   * - 27
     - Global routing ends with the fullest gcell, over bank 3, at 118% of
       what detailed routing can fill and 1.2% of the die above 100%, and the
       plan sets no limit before the grid is frozen.
     - medium
     - None in the grid: detailed routing ends with no violation and the
       rule deck passes, which are the limits that matter. A trial that kept
       the fill writes off the macros cost 190 ps of setup (run 09).
     - detailed routing and sign-off DRC (run 10)
   * - 28
     - The plan's region table still used the 171 x 239 um first estimate,
       so the response strip ended short of the east pins and the tag
       macro's region was narrower than the macro and its halo.
     - low
     - The table now gives the regions of the frozen outline in die
       coordinates, with the response strip over the full east edge and the
       tag macro upright with its pins west.
     - CI floorplan and scan check (macro sites, pin sides)
   * - 29
     - The drop limit is 2.4% of 0.70 V, 16.8 mV. At the slow corner's
       0.63 V it would be 15.1 mV, and the north-west corner would fail.
     - low
     - None: the sign-off IR check works at the typical corner's 0.70 V, as
       its report states, and the plan says so.
     - sign-off IR drop (run 10)
   * - 30
     - The recovery targets taken as sign-off goals. A power virus of
       124.9 mW would fail a ``power_mw`` goal, and ``--release`` allows
       nothing open.
     - high
     - The targets of release 1.1 are the project's own. The project's
       recovery check (``make checks``) judges them, and a missed one stands
       in ``signoff/pending`` under a key without a colon, so the sign-off
       verdict stays on the specification's limits.
     - the release run (run 18) and ``scripts/recovery_check.py``
   * - 31
     - A clock gate inferred by synthesis has no ``scan_en`` on its test
       enable, so a gate that stays closed in shift stops its chain.
     - high
     - Synthesis infers no gate. Every gate is a ``tl1_clock_gate`` in the
       RTL, whose ``SE`` is driven by ``scan_en``.
     - the scan shift check on the routed netlist, every gate open (runs 17
       and 18)
   * - 32
     - One gate for ``line_link`` (1,024 flops, the +72.4 ps path) captures
       its enable about 150 ps early at SS and fails setup.
     - medium
     - A gate drives at most one leaf of the tree (16 to 37 registers), so
       the enable is captured one gate delay early. ``line_link`` and the
       valid bits take two gates a set.
     - the enable table of run 16, and setup at SS after the trees (runs 17
       and 18)
   * - 33
     - The size check holds 70,986 within 1,500, the targets remove about
       7,600 instances, and spare cells would count.
     - medium
     - The planned count is derived again from the routed 1.1 layout in the
       plan's Size section, and spare cells are counted apart by name.
     - ``make checks`` on the 1.1 layout (run 18)
   * - 34
     - The stitcher takes every scan flop and stops on an unclocked spare,
       and a new chain order moves the L2 chain ends that the crossing entry
       names.
     - medium
     - Spares are made after stitching and skipped by name in the stitcher
       and the tree step. The crossing entry is renewed from the new chain
       list.
     - the flow through stitching with spares, and the sign-off crossings
       check (run 18)
   * - 35
     - A new test that finds a fault of release 1.1, kept in ``tb/`` while
       1.1's RTL stays, fails the slice's bench, gate-level, mutant and fault
       checks, so both configurations cannot pass.
     - high
     - Such a test stays in ``tb/`` with a row of the slice's configuration in
       ``signoff/pending``, and its fix joins the ECO's patch if spare cells
       can carry it. The slice's configuration then runs without the release
       bars and the README says that 1.1 fails the test.
     - the bench run on release 1.1 (run 20) and the release call (run 23)
   * - 36
     - With the enable at 0 after each core reset in mid-traffic, the core
       reset run's last-line check gives one L2 request whether or not the
       valid bits were cleared, and a scoreboard whose own enable resets to
       1 counts the new case's second miss as a duplicate.
     - medium
     - The patched bench sends ``SET_ENABLE`` 1 after the power-on reset and
       after every core reset, except in the no-allocate case, and its
       scoreboard's enable resets to 0 with the design's.
     - the patched bench's core reset run, and the mutants of the ECO's
       configuration (runs 22 and 23)
   * - 37
     - The guide asked for ``SET_ENABLE`` 1 at bring-up only, while a core
       reset can come at any time. A slice reset later stays disabled for
       good, at about 40 GB/s, and nothing at the ports shows it.
     - medium
     - The interface and the integration guide ask for ``FLUSH_ALL`` and
       ``SET_ENABLE`` 1 after every core reset, and say what a disabled slice
       looks like.
     - the interface (section Configuration packets) and the integration
       guide (section Bring-up), and the bench's case of a core reset in
       mid-traffic (runs 22 and 23)
   * - 38
     - The power virus fixed its miss share for a 1.0 GHz core against the
       1.2 GHz L2. At a core period of 0.909 ns the L2 returns at most 0.273
       lines a core cycle, so the request port stalls, the bank duty is 0.921
       and the bench fails, and the grade's power and IR cannot be measured.
     - high
     - The virus derives its miss share from the two clock periods, and the
       bench's other waits, windows and watchdogs follow the periods. At the
       specification's clocks the request sequence is unchanged.
     - the power virus run of the 1.1 GHz configuration (run 24)
   * - 39
     - At 909 ps the port budgets were not derived again, and ``rsp_data``
       passed release 1.2's layout by 5.6 ps only because its register was
       clocked about 5 ps early, so a new tree that clocks it 15 ps late fails
       the port check.
     - high
     - The plan's budget table has a 909 ps column (449 ps for ``req_``, 399
       ps for ``rsp_``, 299 ps for ``mmu_``, 358 ps for ``l2_``, each with the
       30 ps port-register window), and the response register and its gate
       stay at the east edge. The clock-tree record gives each port
       register's arrival against the mean and its port slack at the grade.
     - the grade's port checks on the release 2.0 layout (``rsp_data`` +91.5
       ps, ``rsp_ready`` +84.4 ps, ``rsp_data``'s registers -6.3 to +9.0 ps
       from the mean; the first layout +73.2 and +55.4 ps; runs 29 and 31,
       ``make port-registers``)
   * - 40
     - The IR fallback, a wider VSS strap, is already at the deck's widest,
       and placement, where it was to be decided, holds none of the clock
       cells that make five of the ten worst VSS points; the one-hot copy
       would add ungated flops and leaf buffers in that corner.
     - high
     - The copy's 64 flops are clocked through the gate wrapper and kept out
       of the north-west corner by a placement rule that the place stage
       checks after legalization. IR is judged after the tree and hold repair
       at both bump phases, with the hot spots before and after.
     - IR at both phases on the first layout and on the release layout, and
       the sign-off IR checks under both configurations (runs 29 and 31)
   * - 41
     - The freeze gate "placed timing within 5%" is met by release 1.2's RTL
       unchanged (-34.1 ps), and placed timing has no skew, which costs run
       25's cones 30 to 81 ps.
     - medium
     - The grade's RTL freeze is declared on timing after the tree, with
       propagated clocks at 0.909 ns at SS, and each cone's slack is given at
       placement, after the tree and routed.
     - the cone table by stage (``make grade-stages``) in the record that
       declares the freeze (run 29)
   * - 42
     - Removing the translation sequencer's dead arm leaves ``cover_149`` and
       ``never_149`` unreached under a free link, so the sequencer proof
       reports 18 of 20 and fails.
     - low
     - The expected table changes in the same commit as the removal; the
       assertions under the slice's link stay as the rule's check.
     - ``make formal-tlb`` in CI: 20 of 20 as expected, and 18 of 20 with a
       mismatch on the old RTL (commit 3278e2a)
   * - 43
     - A parameter cannot choose the product under the sign-off command,
       whose design file sets defines and never parameters. Every RTL check
       of the derivative would then build release 2.0's banks and judge the
       base.
     - high
     - One define, ``TL1_WIDE_BANKS``, chooses the product. The derivative's
       design file sets it for the RTL and the bench, and the flow passes it
       to synthesis and to the equivalence checker.
     - the derivative's design and bench checks, with four lines of the
       ``fakeram7_256x256`` model in each of the twelve bench logs and none
       under release 2.0's configurations (run 35), and the command's
       equivalence check of the derivative, 6 of 6 items (run 36)
   * - 44
     - The choice cannot sit in the data SRAM wrapper alone, because the bank
       module instantiates two wrappers a bank. A generate branch in the bank
       module adds a scope to the name of every data macro of release 2.0, so
       release 2.0 rebuilt from the derivative's commit would no longer equal
       the released layout and views.
     - high
     - The define is read in the bank module and the wrapper, inside the
       existing loop and with no generate branch, so that without it release
       2.0's preprocessed source and instance names are unchanged.
     - release 2.0 rebuilt from the derivative's commits 5ad7fa0, 8fcbbf6
       and c6601e5, with ``6_final.def`` equal and the database's fingerprint
       ``9e4f73f5``, release 2.0's (run 35)
   * - 45
     - The bench already has the sign-off command's maximum of twelve runs,
       so a new run for the sequence that catches mutant 20 cannot be added.
     - medium
     - Mutant 20's sequence goes into the existing ``inv_race`` run.
     - the mutant check under ``tl1_slice`` and ``tl1_slice_1100mhz`` with
       the sequence in ``inv_race``: 29 of 30 caught, with mutant 20 still
       surviving, because it changes nothing, which ``make
       formal-rmap-link`` proves; the sequence catches the same stuck bit in
       way 0 (run 35)
   * - 46
     - With 10 mW for each wide macro, a bank carries 10 + 2.8 = 12.8 mW in
       the IR analysis against release 2.0's 2 x (5 + 2.8) = 15.6 mW. The
       derivative's banks would draw less current than the base's for no
       physical reason, and its drop would read low.
     - medium
     - 13 mW for each ``fakeram7_256x256``, derived in the plan from the two
       base macros' 10 mW and the Liberty power of the second macro, about
       2.8 mW, rounded up, so that a bank carries 15.8 mW.
     - the derivative's IR checks at both bump phases at 119.09 mW against
       release 2.0's 117.29 mW: 1.08% / 2.10% and 1.95% / 1.09% for VDD /
       VSS, within 2.4% (runs 36 and 37)
   * - 47
     - The derivative's CI left out its early sign-off run, its coverage and
       its mutants, so a change that breaks the derivative only in those
       checks would pass CI.
     - medium
     - CI runs the derivative's bench step with coverage and mutants, its
       flow through placement, its equivalence check, its early sign-off run
       and its floorplan check.
     - CI on a fresh clone with an empty build folder and ``HOME``: 13 of
       13 steps passed, five of them the derivative's, in 954 s against the
       20-minute aim (run 38)
