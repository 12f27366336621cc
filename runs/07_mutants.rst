=============================
Run 07: mutants
=============================

This run answers two survivors of run 04, traces the memory that the sign-off
command's mutant bench needs in the C++ compiler to one statement of the
retire stage, and moves the project's own check to a single bench build. The
RTL is that of commit 865e8e0 (``TLB_ENTRIES`` = 8, 20 scan ports), and the
bench that of c3e9cfa.

Survivors 566 and 516
=====================

Mutant 566 ties ``stage_alloc`` in the retire stage to 0. The retire stage can
take a fill while the response buffer is full; the response then waits in the
stage and the line stays in the fill FIFO until the stage moves. If the L2
link drops meanwhile, the line is lost, the response becomes an error, and the
stage sets poison on the miss's sectors, so that hits queued behind it on
those sectors return ``rsp_error`` as well (the plan, section Ordering rules,
rule 3, and the interface's list of error cases in section Reads). The mutant
sets no poison, and those hits return the data that the banks took at the
retire.

The new run ``stalled_drop`` holds ``rsp_ready`` low, puts zero to three hits
ahead of an allocating miss and two hits on the miss's sectors and a hit of
another line behind it, lets the fill cross, and resets L2. With two or more
responses ahead the response buffer is full, so the miss and the hits behind
it on its sectors must return ``rsp_error``. With fewer they must return
data. After the links return, the line must miss once. The run takes 0.03 s.
It passes on the design with 30 seeds (different clock phases), and fails on
the mutant with each of them:

.. code-block:: text

   BENCH FAIL t=446.500 ns: READ #17 id 917 (asid 10 va 000000a35000 mask 0111,
   accepted 356.5 ns): data returned where rsp_error is required

Mutant 516 removes the reset of the poison flops, and no input sequence can
show it. Only a hit reads poison, and a hit needs every requested sector valid
at its probe. A core reset clears every valid bit, and a sector becomes valid
again only at the probe of an allocating miss, which is older than the hit in
the retire queue. That miss's retire writes the poison of exactly its own
sectors (a fill clears it, an error or a lost fill sets it) before the hit
retires. Every poison bit that a hit reads has therefore been written since
the reset. The own check has no proof to set such a mutant aside, so it stays
a survivor.

The command's mutant bench
==========================

``signoff run signoff/tl1_slice.toml --only mutants -j 4`` was run under a
virtual memory limit of 14 GB (``ulimit -v 14000000``). Verilator wrote two
C++ files of 47 MB for the flattened design, each holding one function:

.. list-table::
   :header-rows: 1

   * - File
     - Function
     - Lines
     - Compile
   * - ``Vbench___024root__5.cpp``
     - ``Vbench___024root___nba_sequent__TOP__17``
     - 481,833
     - ``-O1``: grew by about 1.9 GB a minute and stopped at the limit after
       9 minutes
   * - ``Vbench___024root__2__Slow.cpp``
     - ``Vbench___024root___stl_sequent__TOP__15``
     - 484,666
     - ``-O0``: 2.8 GB, compiled

.. code-block:: text

   cc1plus: out of memory allocating 65536 bytes after a total of 11289706496 bytes
   error run: make exited with 2: ... Vbench___024root__5.o] Error 1

Of the first function's lines, 477,406 are 32 assignments, one for each
32-bit word of a 1,024-bit temporary. Each is a tree of 3,825 conditionals on
the flattened ``u_retire.stage_line``, with each of the 256 poison registers
as a leaf 15 times. The temporary is the new poison vector of a lost fill:

.. code-block:: systemverilog

   end else if (stage_lost && stage_alloc) begin
     poison[stage_line] <= poison[stage_line] | stage_mask;

Flattened, the indexed read is a 256-way mux and the indexed write a select
for every line of the whole vector, and Verilator copies the read into every
word of the written value. The two retire updates write ``candidate_poison``,
which other logic reads as well, and their temporaries stay at 2,195 lines.
The tag probe's per-line state, which holds most of the flat design's cells
(run 04), is not what the compiler spends its memory on. Reading
``poison[stage_line]`` into a wire of its own first does not help: the
generated files came out byte for byte the same size, and that run was
stopped.

Rewrite of the poison update
----------------------------

The update can be written per line, so that each line compares the index and
keeps its own bits and nothing reads poison through an index. The RTL is
frozen, so the rewrite is not applied:

.. code-block:: diff

     // Poison per sector of every line
     logic [255:0][3:0] poison;
   + logic [255:0][3:0] poison_next;
   ...
     // Update poison at retire
   + for (genvar line = 0; line < 256; line++) begin : g_poison
   +   logic error_here;
   +   logic write_here;
   +   logic lost_here;
   +
   +   assign error_here = fire_error && candidate_alloc && candidate_line == line;
   +   assign write_here = !(fire_error && candidate_alloc) && fire_write && candidate_line == line;
   +   assign lost_here = !(fire_error && candidate_alloc) && !fire_write && stage_lost && stage_alloc && stage_line == line;
   +   assign poison_next[line] = error_here ? poison[line] | candidate_mask
   +                            : write_here ? poison[line] & ~candidate_mask
   +                            : lost_here ? poison[line] | stage_mask
   +                            : poison[line];
   + end
   +
     always_ff @(posedge clk) begin
       if (rst) begin
         poison <= '0;
   -   end else if (fire_error && candidate_alloc) begin
   -     poison[candidate_line] <= candidate_poison | candidate_mask;
   -   end else if (fire_write) begin
   -     poison[candidate_line] <= candidate_poison & ~candidate_mask;
   -   end else if (stage_lost && stage_alloc) begin
   -     poison[stage_line] <= poison[stage_line] | stage_mask;
   +   end else begin
   +     poison <= poison_next;
       end
     end

Yosys proves the rewritten ``tl1_retire`` equal to the present one
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``, 55 s):
7,208 equivalence cells proven and none unproven. A copy whose lost-fill
update ORs ``candidate_mask`` in place of ``stage_mask`` leaves 1,024
unproven, so the proof does fail on a wrong rewrite.

With the rewrite in a copy of the tree, the same command built its bench in
about two minutes, with 3.9 MB as its largest C++ file and 533 MB as the
compiler's peak, and finished the check in 8 minutes 16 s:

.. code-block:: text

   OPEN  mutants  1 of 2 items passed, 492 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

The control set passed with 18 of 20. Its two survivors (90 and 106) lie in
the rewritten lines, where each stops the lost-fill update of one line (217
and 20), which ``stalled_drop`` does not reach. The survivors over all
modules are bit 21 of the translation cache's hit PPN, the free-entry choice
of the translation cache, a sector-fill and a link-clear term of one line each
in the tag probe, a compare constant of the per-ASID walk, and bit 787 of the
response skid entry.

The own check in one build
==========================

``make mutants`` built the bench once for each mutant, which took 24 of the
26 minutes of CI. It now elaborates each drawn mutant alone with Verilator's
lint (a mutant that does not elaborate is replaced, as a failed build was
before), writes every drawn mutant into one copy of the RTL as a choice around
the expression that holds it, and builds that bench once. Each run selects
its mutant with ``+mutant=N``, and ``+mutant=0`` is the design itself:

.. code-block:: systemverilog

   stage_alloc <= ((mutant_selected == 566) ? (1'b0) : (candidate_alloc));

The draw, the bars, the seed and the report are unchanged. Mutants 566, 647,
890 and 1009 were also built alone, each as a bench of its own, and each
failed first in the same run as in the single build, or passed every run.
A bench that checks nothing makes the check fail with 0 of 30 and 0 of 20.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 07
   * - builds
     - one a mutant, 6 at 2 threads side by side
     - one, 4 threads
   * - caught over all modules
     - 26 of 30 (26 needed)
     - 26 of 30
   * - caught in control logic
     - 18 of 20 (14 needed)
     - 19 of 20
   * - survivors
     - 516, 592, 890, 1008, 566, 1006
     - 516, 592, 890, 1008, 1006
   * - time of the step
     - 20 minutes alone, 24 in CI
     - 141 s (34 s elaborating, 94 s building, 12 s of runs)

The CI steps were timed alone with ``make ci-mutants``, which runs the bench
step first: the bench step (lock, design, bench and coverage) took 130 s and
the mutant step 141 s. The whole ``make ci`` was not run, because it runs the
layout flow. Its other steps took about 8 minutes before, so it should now end
within the 20-minute aim, but that is not measured.

Open points
===========

- 592, 890, 1008 and 1006 still survive for the reasons that run 04 gives,
  and 516 survives although no input reaches it.
- The bench now has 12 runs, the most that the sign-off command allows.
- The command's mutant check still cannot run on the present RTL. With the
  rewrite it runs but fails the bar over all modules.
- The own check needs every mutated expression to close on its own line
  group. An ``if`` condition that spans lines would stop it with an error.
  None is in the RTL.

The rewrite in the RTL
======================

The per-line poison update of section Rewrite of the poison update went into
the RTL with commit 3cd0246, and the bench was extended with commit 4848135.
Yosys proves the new ``tl1_retire`` equal to the one before it with the same
script: 7,208 equivalence cells proven and none unproven, in 46 s. The copy
whose lost-fill update ORs ``candidate_mask`` again leaves 1,024 unproven,
and the script stops with an error. The command's lock, design and bench
checks pass with all 12 runs.

The command's mutant check
--------------------------

``signoff run signoff/tl1_slice.toml --only mutants -j 4`` now runs on the
tree itself, under ``ulimit -v 16000000``. On the bench of commit c3e9cfa it
had the same eight survivors as the trial on a copy:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 466 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent, 1 set aside)

Each survivor sits in the logic of one cache line, one translation-cache
entry or one bit of the response skid entry, which no run reached. The bench already has the 12 runs
that the command allows, so each answer is a sweep added to an existing run,
and its expected results come from the specification. Line *n* below is way
*n* mod 4 of set *n* / 4.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Test that catches it
   * - 2
     - ``tl1_tlb.sv`` 91, bit 21 of one entry's term of the hit PPN stuck
       at 0
     - ``flush``: after a ``FLUSH_ALL``, eight pages fill the translation
       cache and a second line of each page is read. Each page's PPN has
       high and low bits in the first round and their complement in the
       second. No earlier PPN in the bench set a bit above bit 15.
   * - 26
     - ``tl1_tlb.sv`` 100, bit 0 of the free-entry index of one entry stuck
       at 0
     - the same test: the second line of each page must send no MMU
       request, because eight translations fit after a flush (the plan,
       section Miss path)
   * - 22
     - ``tl1_tag_probe.sv`` 493, the ASID walk of set 37, way 3, compares
       against set 39
     - ``flush``: a per-ASID flush over every way of every set, with the two
       ASIDs in a checkerboard of set parity and way, so that two sets whose
       numbers differ in one bit hold different ASIDs in the same way
   * - 21
     - ``tl1_tag_probe.sv`` 160, the sector-fill condition of line 29
       inverted
     - ``inv_race``: sector 0 of a line in every way of every set, then a
       sector-1 miss on each line, which must send exactly one L2 request,
       and a hit
   * - 28
     - ``tl1_tag_probe.sv`` 496, the link clear of line 103 inverted
     - ``inv_race``: the same lines are then invalidated, and each must miss
       once afterwards
   * - 25
     - ``tl1_rsp_out.sv`` 79, bit 787 of the skid entry stuck at 0
     - ``backpressure``: odd pages take the complement of their PPN. Bit 787
       carries PA[26], which was 0 for every page that met back-pressure.
   * - 90, 106
     - ``tl1_retire.sv`` 243 and 246, the lost-fill poison update of lines
       217 and 20
     - ``stalled_drop``: a fill lost behind two held responses in every way
       of every set. The hits behind the miss must return ``rsp_error``, and
       after the ways below are filled again the line's refetch must clear
       the poison for the hit behind it.

Each sweep reads its lines in order after a flush or a link drop, so that
each line takes the lowest free way of its set, and gives the four lines of a
set distinct VA[14:13], so that no reverse-map eviction moves them. Every
survivor was also written by hand into a copy of the RTL (2 and 26 for several
entries) and failed a run, and the unmutated copy passed every run. In the
command's check each fails as follows:

.. code-block:: text

   2:   READ #138 ... sector 0 holds page 82bdf6, not a translation the MMU gave since the last flush
   21:  inv_race: sector miss and hit in set 7 way 1: 2 L2 requests for line 001280047, expected 1
   22:  flush: set 37 way 3 after the flush of ASID 12: 0 L2 requests for line 0010200e5, expected 1
   25:  READ #57 ... sector 3 holds no line's data (f7f25936...)
   26:  flush: 4 MMU requests for pages whose translations are cached
   28:  READ #1096 ... sector 0 is version 0 of line 0012800d9, older than invalidated version 1
   90:  READ #2639 ... data returned where rsp_error is required
   106: READ #277 ... data returned where rsp_error is required

With the extended bench both bars pass:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 375 s
           all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The one set aside is an address bit of a reverse-map macro inverted at every
access, which the command's rule covers.

The own check on the new RTL
----------------------------

The own check draws from the RTL text, so the rewritten retire stage moved its
numbers. With seed 1 it now draws 1,120 places. Its five survivors on the old
bench are the cases of run 04 under new numbers: 542 (poison reset removed,
516 before), 609 (``retire_idle`` inverted, 592), 907 (the sector-fill flag of
P2 reset to 1, 890), 1025 (1008) and 1023 (1006).

907 is now caught. The flag reset to 1 adds the mask in the probe register to
the valid bits of the way that it names, on the first edge after the reset.
During a reset of three edges or more the probe registers load the request
skid buffer's first entry, which still holds the request when a single one
was taken since the previous reset. ``core_reset`` now reads a single line between
two resets, the second of 2 and 4 cycles, and the read after the second must
miss. With the mutant it hits after the 4-cycle reset:

.. code-block:: text

   READ #315 id 0 (asid 1 va 000001605080 mask 1111, accepted 4817.5 ns): sector 0 holds page 0061e0,
   not a translation the MMU gave since the last flush

The other four change no output. 542 and 1025 are argued in run 04 and above.
The output of 609 drives nothing at the top. The stray cycle of 1023 falls
while the MMU link is down, where the translation cache takes no response.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - command, all modules
     - 24 of 30 (26 needed), fails
     - 30 of 30, passes
   * - command, control logic
     - 18 of 20 (14 needed)
     - 20 of 20
   * - command, time
     - 466 s
     - 375 s, beside the own check
   * - own check, all modules
     - 26 of 30 (26 needed)
     - 27 of 30
   * - own check, control logic
     - 19 of 20 (14 needed)
     - 19 of 20
   * - own check, time
     - 164 s
     - 246 s, beside the command
   * - simulated time of the 12 runs
     - 72 us
     - 116 us
   * - wall time of the 12 runs
     - 1.8 s
     - 5.3 s
   * - command's bench check
     - 82 s
     - 124 s

The wall times after the change were taken on a busier machine. The
``backpressure`` run, whose length did not change, took 0.15 s before and
0.29 s after. ``stalled_drop`` grew most, from 0.6 us to 39 us of simulated
time, because every line needs its own L2 reset.

Open points
-----------

- The sign-off list still holds the row for the command's mutant check, with
  the reason that its bench cannot be compiled. That is no longer true, and
  the command reports that nothing fails under the row.
- The sweeps rely on the way choice of the plan (lowest free way first). A
  design that places lines otherwise would fail them, and they would then
  need the way choice dropped from the checks.
- The bench's L2 model holds 4 invalidation credits where the interface gives
  ``INV_DEPTH`` = 8, so the upper half of the invalidation FIFO is never
  filled. This was left as it is because ``power_virus`` gives the activity
  for power analysis.
- Only seed 1 of each check was run.

A probe's update in another way
===============================

On the RTL of commit 04a32f6 the command's check drew a new control survivor,
107: in ``tl1_tag_probe.sv`` line 488 the way compare of the pending update
of set 40, way 0, is stuck at 1, so every sector or new-line probe of set 40
also writes way 0. Rule 1 of the plan's section Ordering rules lets a probe
change only its own line. The every-line sweep of ``inv_race`` read the same
mask in every way, so the stray write changed nothing. Commit 514f5f4 ends
that sweep with sector misses that differ by way (sector 2 of way 1, then
sector 2 of ways 0, 2 and 3 and sector 3 of way 0, then sector 3 of way 1),
each of which must miss once. The checks follow a settle because a read just
behind a probe of its set uses the forwarded update, not the flops. The
mutant, written by hand into a copy of the RTL, failed with seeds 1 to 6,
and so did the same change on set 17, way 1. The unchanged copy passed all
12 runs. ``signoff run signoff/tl1_slice.toml --only
lock,design,bench,mutants -j 4`` under ``ulimit -v 16000000`` then passed
every check that it ran, in 430 s for the mutants:

.. code-block:: text

   107: READ #1473 id 0 (asid 6 va 000000681400 mask 0100, ...): sector 2 holds no line's data
   PASS  mutants      2 of 2 items passed, 430 s
           control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - command, all modules
     - 30 of 30
     - 30 of 30
   * - command, control logic
     - 19 of 20
     - 20 of 20
   * - simulated time of the 12 runs
     - 116.2 us
     - 117.6 us
   * - ``inv_race``
     - 8.8 us
     - 10.1 us

The project's own mutant check was not run on this bench.
