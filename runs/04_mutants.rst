=============================
Run 04: mutants
=============================

The sign-off command's mutant check could not run on this design. It
flattens the whole design into one module with its 150 mutant selects, and
Verilator's C++ for that module held one translation unit of 47 MB, whose
compiler process grew past 43 GB at ``-O1`` and was killed by the kernel on
the 48 GB machine:

.. code-block:: text

   error  mutants  run: make exited with 2: c++: fatal error: Killed signal
                   terminated program cc1plus
   Out of memory: Killed process 22159 (cc1plus) total-vm:51830296kB,
                  anon-rss:43486728kB

Most of that module is the tag probe's per-line state (9,646 of the 11,349
word-level cells of the flat design). The item stays open with a reason that
starts with ``tool:``, and the project's own check, ``make mutants``
(``scripts/mutants.py``), stands in for it. It draws 30 mutants over all
modules and 20 in control logic from the RTL text with a fixed seed, builds
the bench for each and runs its runs until one fails, and holds the same bars
(26 of 30, 14 of 20). Unlike the command's check it has no proof to set aside
a mutant that changes no output, so such mutants count as survivors.

Seed 1, on commit fc8ff22, in 20 minutes at 6 builds side by side:

.. list-table::
   :header-rows: 1

   * - Set
     - Caught
     - Survivors
   * - all modules
     - 26 of 30 (26 needed)
     - 516, 592, 890, 1008
   * - control logic
     - 18 of 20 (14 needed)
     - 566, 1006

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place and change
     - Why it survives
   * - 516
     - ``tl1_retire.sv`` 234, poison reset removed
     - a sector is always filled or poisoned before a hit reads it after
       reset, so left-over poison is not seen; no test found
   * - 592
     - ``tl1_retire.sv`` 331, ``retire_idle`` inverted
     - the output drives nothing at the top; the RTL keeps an unused port
   * - 890
     - ``tl1_tag_probe.sv`` 361, sector-fill flag reset to 1
     - after reset the probe's update lands on whatever line the probe
       registers hold; a case that re-reads the last probed line after a
       core reset was added and does not catch it
   * - 1008
     - ``tl1_tlb.sv`` 73, response-fault flop reset to 1
     - read only together with its valid flop, which is reset
   * - 566
     - ``tl1_retire.sv`` 285, ``stage_alloc`` stuck at 0
     - needs a fill held in the response stage by back-pressure while the L2
       link drops, a combination that no run makes
   * - 1006
     - ``tl1_tlb.sv`` 71, response-valid flop reset to 1
     - its stray cycle after reset falls while the MMU link is still down

Each survivor is a listed weakness of the bench. 592 also shows an unused
port, which the frozen RTL keeps.

Run 07 has since caught 566 with a new run, shown that no input reaches 516,
and traced the compiler's memory to the retire stage's poison update rather
than to the tag probe.
