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
