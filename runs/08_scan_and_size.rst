=====================================
Run 08: cache size and scan structure
=====================================

Run 05 had ``TLB_ENTRIES`` at 15, chosen because 16 scan chains cannot split
the two clock domains within the 1.10 balance rule at 8 entries. The size rule
picks the legal value nearest the planned size from the trial placement, which
is 8, and the cache size is never chosen for the scan plan. So the cache went
back to 8 entries, and the balance rule is now met by the chain structure: the
RTL declares 20 scan ports, and the stitcher gives each domain chains in
proportion to its flops. The L2 chains' ports moved to the north edge beside
``l2_clk``, next to the flops they serve, and the L2 chains run south and back
north toward them (commit 865e8e0).

The stitcher stops if the best split of the flops differs from the split that
the pins were placed for (``SCAN_CORE_CHAINS`` in the flow settings). The
floorplan and scan check now also checks each chain's port edge, and it was
seen to fail with one L2 scan output moved to the south edge.

.. list-table:: Flow from synthesis to GDS on commit 865e8e0
   :header-rows: 1

   * - Figure
     - Run 05 (15 entries, 16 chains)
     - Run 08 (8 entries, 20 chains)
   * - flops on ``core_clk`` / ``l2_clk``
     - 9,568 / 4,765
     - 9,110 / 4,765
   * - chains on ``core_clk``
     - 11 of 869 or 870
     - 13 of 700 or 701
   * - chains on ``l2_clk``
     - 5 of 953
     - 7 of 680 or 681
   * - longest against shortest
     - 1.097
     - 1.031
   * - synthesized cells
     - 56,969
     - 55,315
   * - utilization
     - 54.4% routed (not recorded at placement)
     - 52.5% at placement
   * - setup slack at placement, ``core_clk``
     - not recorded
     - +28.9 ps

With 8 entries the 13 and 7 split holds up to 17 entries (745 or 746 core
flops a chain, 1.097); a larger cache needs a 14th core chain and scan port.

Utilization is now judged at placement, before the clock trees and timing
repair, against 52% within one point: 52.5% passes. The synthesized estimate
(50.7% with scan flops) is shown beside it without a judgement. The routed
figure and the placed count of the final run are given in the sign-off record
(run 10), where the planned size is corrected to them.
