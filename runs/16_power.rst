=====================================
Run 16: power at three workloads
=====================================

Sign-off measures the power of the slice on the ``power_virus`` run alone.
This run reports the release 1.0.1 layout at three workloads, each split into
the clock network, the registers, the combinational logic, the macros and
leakage, at the typical corner that sign-off uses.

What was run
============

``make power-workloads`` (``scripts/power.mk``, taken into the Makefile with
``include scripts/power.mk``) runs each workload on the routed netlist in the
simulator, as the hand-off views do for the power virus, and reads its
activity into the timer with the typical Liberty of every threshold flavour,
the macros' views, the flow's extraction of the routed layout and the
functional constraints. It takes the routed files as they stand and does not
start the flow. The release 1.0.1 layout was copied into the build folder,
and ``POWER_SIGNOFF_RUN`` named the sign-off run of that release.

.. list-table::
   :header-rows: 1
   :widths: 15 55 30

   * - Workload
     - Traffic
     - Activity window
   * - ``power_virus``
     - the bench's ``power_virus`` run
     - whole run, 3,953.5 ns
   * - ``workload``
     - the bench's ``workload`` run: 128 misses to warm the cache, 8 single
       hits, then 2,000 back-to-back hits
     - whole run, 2,665.5 ns, with the hit stream from 655 to 2,661 ns
   * - ``idle``
     - ``tests/idle/idle_tb.sv``: both resets released, both links up 33
       core cycles later, then 4,000 core cycles with no request, credit,
       fill or invalidation
     - whole run, 4,046 ns

All three passed on the netlist with no unknown net time. The activity
annotated all 298,613 pins in each. The timer gives 8,754 clock pins the full
rate of their clock (ungated flops, the SRAM clock leaves and the trees), and
the script found that rate in the activity file for every one of them, also
at idle. The gated clocks take the file's activity.

Results
=======

.. list-table:: Power at the typical corner, mW
   :header-rows: 1

   * - Workload
     - Clock network
     - Registers
     - Combinational
     - Macros
     - Leakage
     - Total
   * - ``power_virus``
     - 5.57
     - 14.27
     - 15.00
     - 36.54
     - 1.61
     - 73.00
   * - ``workload``
     - 5.14
     - 13.30
     - 11.59
     - 36.22
     - 1.62
     - 67.87
   * - ``idle``
     - 4.60
     - 9.55
     - 0.01
     - 34.97
     - 1.62
     - 50.74

The clock network is every instance whose outputs all drive clocks (the
trees' buffers and inverters, the clock gates and the SRAM clock leaves),
with the switching power of the clock nets. The registers are the flops,
with the internal power of their clock pins. The first four parts hold
internal and switching power, and leakage holds the leakage of every part.

Idle draws 70% of the power virus. The macros' Liberty charges every clock
edge (1.345 pJ in ``fakeram_256x128``) whatever the enables, and the SRAM
clocks are not gated, so the macros draw 35.0 mW with nothing to do. Most of
the 9.55 mW of the registers at idle is the clock-pin power of flops on
ungated clocks.

Agreement with sign-off
=======================

Sign-off reports 124.3 mW on ``power_virus``. It adds 5 mW to each of the
eight ``fakeram_256x128`` and 3 mW to each of the other four macros on top of
their Liberty power (the ``[power]`` table of the locked limits), 52.0 mW in
all. The table above leaves that addition out. With it, the power virus comes
to 125.0 mW, 0.70 mW (0.56%) above sign-off, and the script passes its
comparison, which fails beyond 3%.

.. list-table:: Power virus by the timer's groups, leakage included, mW
   :header-rows: 1

   * - Group
     - Sign-off
     - This run, with the 52.0 mW
     - The same with sign-off's extraction
   * - clock
     - 5.46
     - 5.61
     - 5.46
   * - sequential
     - 14.23
     - 14.28
     - 14.23
   * - combinational
     - 14.61
     - 15.02
     - 14.68
   * - macro
     - 90.00
     - 90.09
     - 90.00
   * - total
     - 124.30
     - 125.00
     - 124.36

With sign-off's own typical extraction in place of the flow's, the gap falls
to 0.07 mW (0.05%), all of it in the combinational logic. The extractions
therefore account for 0.63 mW, and the two simulations of the activity for
the rest: sign-off runs the bench in two states, this run in four states from
random register contents.

Checks seen to fail
===================

Each case made ``make power-workloads`` exit non-zero:

.. code-block:: text

   POWER_SAIFS=power_virus=<a file that does not exist>
   power: power_virus: ERROR: no activity file ...

   POWER_SAIFS=idle=<the idle activity cut after 600,000 of its 1,206,581 lines>
   power: idle: 209936 of 298613 pins annotated (70.30%)
   power: idle: FAIL: the activity annotates 70.30% of the pins (at least 95.0)

   POWER_IDLE_ARGS=+hold_l2_reset
   [213.0 ns] idle: ERROR: links not up 200 core cycles after reset (mmu_link_up 1, l2_link_up 0)
   power: idle: FAIL: activity run failed: the simulator exited with 1

   POWER_SIGNOFF_RUN left at its default, where no sign-off run was
   power: ERROR: no sign-off run in build/signoff/tl1_slice to compare with

Not measured
============

* Glitch power. The simulations have no cell delays.
* The hit stream alone. Each activity file covers its whole run, so the
  ``workload`` figure includes the warm-up misses of its first 655 ns.
* The macros' own power. It comes from the kit's abstract views, typical
  only and blind to the enables, so the idle figure of the macros is an
  upper bound, and sign-off's addition stays out of the table.
* Other corners, the shift mode and other seeds. Every run used seed 1.
