==========================================
Run 01: first synthesis and trial placement
==========================================

The first synthesis of the full RTL at the slow corner (``TLB_ENTRIES`` = 16)
and a trial placement with scan flops, clock gates, OCV and uncertainty in,
before any clock tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Synthesis
     - Placement
   * - cells
     - 58,451 (58,439 standard cells, 12 macros)
     - 66,389 cells and 7,991 taps and end caps
   * - standard-cell area
     - 8,585 um2
     - 24,260 um2 with macros, 53% of the core
   * - flops
     - 14,371 (9,606 on ``core_clk``, 4,765 on ``l2_clk``)
     - 16 chains, 11 of 873 or 874 flops and 5 of 953
   * - setup WNS, ``core_clk``
     - -243 ps (ideal clocks, fan-out wires)
     - +14.4 ps, TNS 0
   * - setup WNS, ``l2_clk``
     -
     - +163.6 ps, TNS 0
   * - SLVT share
     - 5.3%
     - 9.4%

The outline was sized from this synthesis: 179.712 x 252.72 um of core at
51.5% starting utilization (cells, scan growth and macros), 1.406:1.

The worst synthesis path ran from the reverse-map compare registers through
the link read port into the per-line valid flops; placement repair closed it.
The tag path (macro, bypass select, compare, way select) arrived at 761 ps at
the probe register and 829 ps at the per-line state, over the plan's 700 ps
budget at placement but within the period. About 13,000 of the synthesized
cells are inverters behind flops, because every ASAP7 flop with a scan twin
has only an inverted output, which is the main reason the count is far above
the planned 48,000. ``TLB_ENTRIES`` was then set from this count (run 03).

A second placement whose only change was the scan-port constraints gave
-48.8 ps on ``core_clk``: placement moves this clock by about 60 ps between
runs, so later runs judge timing after the tree, not here.
