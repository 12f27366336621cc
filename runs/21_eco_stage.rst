=================================================
Run 21: the release 1.2 ECO on release 1.1's spares
=================================================

The ECO stage of ``eco/eco.mk`` ran on the routed release 1.1 layout of run
18, rebuilt byte for byte in the build folder, at 4 threads. It patched a copy
of the sources with ``eco/rtl.patch``, synthesized the copy with the release's
own script, planned the change on the spare cells and routed it. The stage
took under three minutes from the patched sources to the GDS.

Plan
====

``eco/find_patch.py`` evaluates every register's next state in both
syntheses and in the routed netlist on 4,096 random patterns of the
registers, ports and macro outputs. The routed netlist first has to agree
with its own synthesis at every register, which it did at all 13,875. One
register changes::

   eco: 1 registers change their next state: u_cfg.alloc_enable
   eco: u_cfg.alloc_enable: old next state on _051563_, 32 nets within 6 levels
   eco: u_cfg.alloc_enable: next state = and(_051563_, net37654), 1 spare cells
   eco: u_cfg.alloc_enable: spare group 28, 7.0 um and 5.7 um from the register

``net37654`` is a buffered copy of the synchronized core reset's inverse, so
the new next state is the old one held low in reset. The plan takes the
``AO22x1`` of group 28 as a two-input AND, with ``B1`` and ``B2`` left on the
group's low tie. The review of the plan had expected an inverter and a NOR2;
the search tries one-cell forms first, and the AND form serves.

Routing
=======

``eco/spare_eco.tcl`` reconnected four pins on the routed database, took the
wires off the four nets whose pins changed and routed them again::

   eco: 4 nets to route: _051563_ eco_u_cfg_alloc_enable_next net37654 spare_28_low
   eco: detailed routing done, 0 violations left
   eco: 172768 instances as in the release

Detailed routing took 8.7 s. The router moved one more net, ``_011096_``,
which lies within 10 um of the patch. The flow's own report gives the same
worst setup and hold slack as release 1.1's final stage (+44.8 ps and
+7.2 ps, over all path groups), and the new path from the reset
synchronizer through the spare AND to the enable has +294.5 ps.

The sign-off command's frozen check, run on its own, passed all eleven
items: ports, pins, pin order, outline, placement, base layers, the clock tree
and the wires and vias of V7, M8, V8 and M9 are unchanged, with
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` at 0
and ``nets_rerouted`` at 5.

Equivalence
===========

The equivalence checker proved the patched synthesis equal to the patched
RTL in 29 s (``make eco-equivalence``). On the routed ECO netlist it found no
relation between the registers within its 900 s budget, with the stages of
either synthesis as hints, and ended with no answer (exit 2). The same
command proves release 1.1's routed netlist equal to its RTL in 37 s. The
routed ECO netlist is therefore proved by the sign-off command's equivalence
check against the patched synthesis, in the whole runs.

Checks seen failing
===================

Each check that the stage adds was run once on a bad input:

- ``find_patch.py`` with the released synthesis given as the patched one
  stops with ``the patch changes no register`` (exit 1).
- ``find_patch.py`` on a routed netlist in which the inverter that drives the
  enable's old next state was changed into a buffer stops with ``the routed
  netlist and its synthesis differ at 1 registers``.
- ``check_eco.py`` given the layout before fill as the ECO's misses
  ``eco_cells`` (103,344 instances removed) and ``eco_nets_rerouted`` (the
  new net unrouted), and exits 1.

Sign-off checks of the layout
=============================

Before the bench patch was written, the sign-off command ran every check of
the ECO's configuration that needs no testbench, at 8 threads
(``--only size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,
routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,
constrained,exceptions``)::

   SIGNOFF PARTIAL tl1_slice_eco (not signed off): 20 passed; not applicable: antenna

The equivalence check proved the routed ECO netlist equal to the patched
synthesis, and the RTL check matched it to the patched RTL. Setup slack at SS
is +56.9 ps in ``func`` and +89.2 ps in ``shift``, and hold slack at FF is
+6.9 ps in both modes, all as in release 1.1. The wire length grew by 34 um to
867,153 um, and the deck found no marker beyond the stock ones.

Not run here
============

The patched testbench, coverage, mutants, power, IR and the whole sign-off
run of the ECO come in later runs.
