=======================================
Run 09: power grid and clock leaf cells
=======================================

Before
======

Run 05 left the static drop ten times over its limit. To have a starting point
on the present design, the sign-off command's power and IR checks, with the
slack and clock checks, were run on the layout of commit 865e8e0 (8 entries,
20 chains, the old grid): one 1.6 um M9 strap a rail under each bump column,
fed at one point a bump, M8 pairs at 25 um and M6 straps at 5.4 um.

.. code-block:: text

   fail drop/VDD: 25.892 % (at most 2.4), 181 mV at sram_clock_leaf_8 (15.552, 249.75)
   fail drop/VSS: 24.292 % (at most 2.4), 170 mV at u_miss_fifo.u_sram.u_macro (8.068, 234.72)

Setup slack was +66.1 ps in the functional mode and +181.0 ps in the shift
mode at the slow corner, and hold slack +7.3 ps in both at the fast corner.
The ten worst places of each rail, all in the north-west corner, are in
``09_ir_before.rst`` (written by ``scripts/ir_hotspots.py`` from the command's
voltage files), with the maps ``09_drop_vdd_before.png`` and
``09_drop_vss_before.png``.

Trials
======

Each trial ran the flow from the floorplan to the GDS. The drop was judged by
the sign-off command's power and IR checks, or first by the project's own layer
analysis (``make ir-layers``), which reads 10 to 30% higher than the command.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Grid
     - Worst VDD
     - Worst VSS
     - Global route
     - Setup at global route
   * - old grid (commit 865e8e0)
     - 181.2 mV, 25.89%
     - 170.0 mV, 24.29%
     - first pass 16,237 tracks over, none at the end
     - +39.0 ps
   * - 2 um straps interleaved at 6 um, stacks of four rows, M5 0.12 um, thinned
       stacks over the array
     - grid check failed
     - grid check failed
     - 12,048 tracks over, none at the end
     - +34.3 ps
   * - the same, with the thinned stacks' M6 patches removed
     - 18.6 mV, 2.66%
     - 31.0 mV, 4.42%
     - 12,724 tracks over, none at the end
     - +46.6 ps
   * - stacks of eight rows, M5 0.216 um
     - 9.9 mV (own)
     - 22.5 mV (own)
     - 15,485 tracks over, none at the end
     - +43.1 ps
   * - and M5 straps 2.16 um apart over each macro
     - 6.3 mV, 0.90%
     - 15.7 mV, 2.24%
     - 16,037 tracks over, none at the end; fullest gcell 119%
     - +20.9 ps

The first trial failed the command's grid check: removing the thinned stacks'
vias left the landing patches that the grid generator adds beside them, 345
pieces of VDD alone cut off from the net. The patches now go with their vias,
and the floorplan stage checks that each rail is in one piece.

In the second, both rails failed at the miss FIFO macro. The own analysis put
most of the drop in the stacks (four cuts a level) and in the 0.12 um M5
straps, of which a macro 8.4 um wide had only one or two crossing each supply
pin. Eight-row stacks and wider M5 straps halved it, and close M5 straps over
every macro brought both rails within the limit. The last grid is the one
committed (commit 10a2873, with the stack and strap settings in the flow).

Holding each bank's write rotation in its own pin channel, so that no fill
write crosses a macro, was tried on the first grid and dropped: setup slack at
placement fell from +28.4 ps to -189.9 ps, because the fill line then fans out
to both channels, and clock skew rose to 88 ps.

Clock leaf cells
================

On the committed grid, seven of the ten worst VDD points were clock cells of
``BUFx12f`` to ``BUFx24``, which drove leaf clusters of up to 64 registers
beside the data array, the response strip and the north-west macros. The trees
are now built from leaf clusters of at most 20 registers within 20 um
(commit f0979aa). On the same netlist (commit 3cd0246) and grid:

.. list-table::
   :header-rows: 1

   * - Figure
     - Leaf clusters as built before
     - 20 registers within 20 um
   * - worst VDD drop
     - 6.8 mV, 0.97%
     - 6.4 mV, 0.91%
   * - clock cells among the 10 worst VDD points, largest
     - 7, ``BUFx24``
     - 4, ``BUFx8``
   * - worst VSS drop
     - 15.6 mV, 2.23%
     - 15.8 mV, 2.26%
   * - clock cells among the 10 worst VSS points
     - 5
     - 3
   * - ``core_clk`` insertion and skew, slow corner
     - 234 ps, 26 ps
     - 241 ps, 57 ps
   * - setup slack at global route, after repair
     - +20.9 ps
     - +50.8 ps

The skew rise stands against the plan's 50 ps target (the cap is 80 ps). A
trial on the final netlist with the tree builder's skew aim cut from 40 to
20 ps gave the same at the tree stage (271 ps latest, 58 ps skew at the slow
corner), so the aim was left as it was.

The worst VSS point stays in the north-west corner whatever the clock cells
do: it lies 50 to 55 um from the nearest VSS bumps, and the top straps carry
about 12 mV of its drop there. It is the grid's thinnest margin.

After
=====

The whole sign-off run on commit c359085 (run 10) judged the final layout:
both rails are within the limit, and setup slack is no worse than before in
either mode.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (commit 865e8e0)
     - After (run 10, commit c359085)
   * - worst VDD drop at the workload's power
     - 181.2 mV, 25.89%
     - 8.3 mV, 1.19%
   * - worst VSS drop at the workload's power
     - 170.0 mV, 24.29%
     - 15.0 mV, 2.15%
   * - worst drop at 1.25 times the power (limit 3%)
     - 32.4%
     - 2.68%
   * - power at the power-virus workload
     - 124.6 mW
     - 124.3 mW
   * - setup slack at the slow corner, func / shift
     - +66.1 / +181.0 ps
     - +72.4 / +200.9 ps
   * - hold slack at the fast corner, func and shift
     - +7.3 ps
     - +10.3 ps
   * - rule deck
     - 64 markers of M6.W.2 (run 05)
     - none

.. code-block:: text

   PASS  ir           2 of 2 items passed, 2270 s
   PASS  drc          3 of 3 items passed, 2793 s

The ten worst places of each rail after the changes are in
``09_ir_after.rst``, with the maps ``09_drop_vdd_after.png`` and
``09_drop_vss_after.png``. The VSS places all lie in the north-west corner,
led by the miss FIFO macro (15.0 mV) and the hold and logic cells beside it.
The VDD places lie in the pin channel between banks 2 and 3 and along the
response strip, led by an ``l2_clk`` tree cell (8.3 mV); four of the ten are
clock cells, none larger than ``BUFx12f``.

By layer group (``make ir-layers`` on run 10, which reads about 12% higher
than the sign-off analysis), the worst VSS point takes 10.8 mV in the top
straps, 0.3 in the stacks, 0.7 in M5 and 5.0 in the rails and their vias; the
worst VDD point 2.7, 0.4, 0.2 and 6.1. The plan's drop budget sets these
against its shares.
