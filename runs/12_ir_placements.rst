==========================================
Run 12: IR drop at every allowed placement
==========================================

The sign-off IR result of run 10 holds for one phase of the GPU's bump
checkerboard over the slice, with 1.8 mV of margin on VSS in the north-west
corner. A copy placed one 50 um step further, or mirrored, meets the other
phase. This run judges that phase on the layout of run 10.

``make feed-placements`` (commit ddf608b) wrote the feed points of the eight
placements that the integration guide allows: the orientations R0, MX, MY and
R180, each in both phases. The bump array is centred on the slice, so every
placement puts its bumps on the same twenty sites, and only the rail of each
site changes. Each placement's file equals one of two:

.. code-block:: text

   feeds: signoff/power_sources.toml holds the feed points of R0_even
   feeds: signoff/power_sources_swapped.toml holds the feed points of R0_swapped
   feeds: R0_even       645 lines, the same feed as R0_even
   feeds: R0_swapped    665 lines, the same feed as R0_swapped
   feeds: MX_even       645 lines, the same feed as R0_even
   feeds: MX_swapped    665 lines, the same feed as R0_swapped
   feeds: MY_even       665 lines, the same feed as R0_swapped
   feeds: MY_swapped    645 lines, the same feed as R0_even
   feeds: R180_even     665 lines, the same feed as R0_swapped
   feeds: R180_swapped  645 lines, the same feed as R0_even
   feeds: every one of 8 placements is served by the 2 kept files

The swapped phase has 330 feed points on each rail against 320, because
more of its pads cover four straps of their own rail.

The sign-off command's power and IR checks then ran with the swapped file
(``signoff run signoff/tl1_slice.toml -D feed=signoff/power_sources_swapped.toml
--only power,ir -j 4``, its own output folder):

.. code-block:: text

   PASS  power        4 of 4 items passed, 792 s
   PASS  ir           2 of 2 items passed, 1180 s
           note: static, with ideal supplies: VDD at the 330 points of power.sources; VSS at the 330 points of power.sources
   figures: power_mw=124.3
   drop/VDD  2.0019 % (at most 2.4), 14 mV at u_miss_fifo.u_sram.u_macro (8.068, 235.104)
   drop/VSS  1.1383 % (at most 2.4), 7.97 mV at clkbuf_1_0__f_l2_clk (133.38, 168.48)

.. list-table:: Worst drop of each rail at 124.3 mW, and at 1.25 times
   :header-rows: 1

   * - Phase
     - VDD
     - VSS
   * - of the integration guide's table (run 10)
     - 8.3 mV, 1.19% (1.49%)
     - 15.0 mV, 2.15% (2.68%)
   * - swapped (this run)
     - 14.0 mV, 2.00% (2.50%)
     - 8.0 mV, 1.14% (1.42%)

The drop moves to the rail whose bumps lie furthest from the north-west
corner: in the swapped phase the corner's nearest bump is VSS, so the miss
FIFO macro there becomes the worst VDD point, 14.0 mV against 15.0 mV on VSS
before. Both phases are within 2.4% at the workload's power and 3% at 1.25
times, so no placement fails, and the grid stays as it is. The integration
guide now allows every orientation in either phase on the bump sites, with
these figures, and asks for a run of its own only for a placement off the
sites or another pad size. ``12_ir_swapped.rst`` and ``12_ir_swapped.csv``
hold the ten worst points of each rail, written by ``scripts/ir_hotspots.py``
(``make ir-hotspots``), and ``12_drop_swapped_vdd.png`` and
``12_drop_swapped_vss.png`` the drop maps (``make ir-maps``). The IR report
view adds the same tables and maps, from the same run made by ``make views``.

Not covered: a placement off the bump sites, and any pad size other than the
assumed 20 um.
