=====================================================
Run 03: translation-cache size against the scan plan
=====================================================

``TLB_ENTRIES`` was first set to 8, the legal size nearest to the planned
48,000 placed instances (run 01 placed 66,389 at 16). The CI flow then
stopped in scan stitching:

.. code-block:: text

   scan stitch: 9112 flops on core_clk, 4765 on l2_clk
   Error: place.tcl, 34 scan stitch: the longest chain would be 1.149 times the shortest

With 16 single-domain chains, the 4,765 ``l2_clk`` flops need 5 chains of
953, and the 11 ``core_clk`` chains must then hold at least 866.4 flops each
(953 / 1.10). Eight entries leave 9,112 core flops, which gives 1.150 with 11
and 5 chains and 1.147 with 10 and 6. Each entry adds 65 flops, so 15 is the
smallest size that meets the plan.

.. list-table::
   :header-rows: 1

   * - ``TLB_ENTRIES``
     - core flops
     - chains
     - longest / shortest
   * - 8
     - 9,112
     - 11 x 828, 5 x 953
     - 1.150
   * - 15
     - 9,568
     - 11 x 869 or 870, 5 x 953
     - 1.097

``TLB_ENTRIES`` is 15, and every bench run passes at 8 and at 15 entries.
