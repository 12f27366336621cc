=====================================================================
Run 40: the derivative's views and own checks on the 800 ps layout
=====================================================================

Run 39 left the derivative's views stopped at its slow timing model and its
own checks not run. This run builds both layouts again on a new machine,
finds why the model check stopped, and runs the derivative's own checks. It
ran in the project's checkout at commit 9544aae (the check's change is
commit becee66), at 8 threads.

Layouts
=======

``make final`` and ``make PRODUCT=tl1_slice_wide final`` from an empty build
folder gave ``6_final.odb`` with the SHA-256 that starts with ``3f268b86``
and ``55d23c16``, run 39's layouts, in about five minutes side by side.

The slow model's one figure
===========================

``make PRODUCT=tl1_slice_wide build/wide/views/tl1_slice_slow.lib`` stopped
as in run 39: of 5,964 figures, one differs by more than the check's 3 ps,
``req_valid`` hold fall, 116.53 ps in the model against 110.70 ps in the flat
design. The typical model stopped on the same figure (112.41 against
108.80 ps), and the fast model passed with it at +2.61 ps (111.20 against
108.59 ps). Every other figure agreed within 0.69 ps at SS.

Scratch sessions of the router, with the model job's libraries, layout and
constraints, not committed, read the figure in several ways:

.. list-table::
   :header-rows: 1

   * - Session at SS
     - ``req_valid`` hold, rise / fall
   * - the router's model, as the views write it
     - 109.20 / 116.53 ps
   * - the same model written with ``scan_en`` free, without the four
       crossing exceptions, with the clocks asynchronous, at 1 and 4 threads
     - 109.20 / 116.53 ps, unchanged
   * - the router's flat timing (the check's side)
     - 109.20 / 110.70 ps (fall: to ``u_req_in.write_ptr``, data arrival
       134.53 ps, required 245.23 ps)
   * - the router's flat timing without outside loads
     - 109.20 / 110.70 ps
   * - OpenSTA's flat timing of the routed netlist with the same SPEF and
       constraints
     - 109.16 / 110.62 ps
   * - the router's model without derates
     - 90.80 / 98.44 ps
   * - the router's flat timing without derates
     - 90.80 / 92.30 ps
   * - OpenSTA's model, which leaves derates out
     - 90.76 / 92.22 ps

Both flat timers agree on the flat figure, and OpenSTA's model agrees with
flat timing without derates, so the router's model writer gives this one
figure 6 ps more than its own flat timing does; the rising figure and every
other port agree. The fastest rising path into the same register
(``req_valid`` rising to ``write_ptr`` rising, 128.64 ps) paired with the
falling edge's required time gives 116.60 ps at SS, close to the model's
116.53, but 110.11 against 112.41 ps at TT, so that reading does not explain
it either. The cause inside the model writer was not found.

The error lies on the safe side: a top that reads the model holds
``req_valid`` 5.83 ps longer than it needs to at SS. Commit becee66 lets the
model check accept such a figure only where it is listed
(``--known PORT:FIGURE:EDGE:PS``), only on the safe side (later for setup,
hold and late output delays, earlier for early ones) and only up to the
listed bound, prints it as known and writes it into the model's header.
The derivative lists ``req_valid:hold:fall:6``; release 2.0 lists none. On
the derivative's slow model:

- with the entry, the check passes and names the figure (5.83 ps on the
  safe side); typical passes with 3.61 ps; fast says the figure is within
  the tolerance at that corner;
- with a bound of 5 ps it fails on the figure;
- with the flat figure raised to 121.0 ps, so that the model would be the
  unsafe one, it fails;
- with a misspelt port it fails (no such figure compared).

Own checks of the derivative
============================

``make PRODUCT=tl1_slice_wide checks`` on ``55d23c16``, before its sign-off
run and power workloads existed in this build folder: the clock-tree, SLVT
and scan-shift checks passed; the recovery and port-register checks failed
because their inputs (``power_workloads.json``, the sign-off run's timing)
were missing, and the pending check with them. Figures:

- ``core_clk`` at SS: 9,174 sinks, 213.2 to 243.3 ps, mean 229.3 ps, skew
  30.0 ps; ``l2_clk``: 4,765 sinks, 205.6 to 238.2 ps, mean 227.1 ps, skew
  32.6 ps; both under the plan's 250 ps target. Port registers -13.6 to
  +9.2 ps (``core_clk``) and -21.4 to +6.4 ps (``l2_clk``) of the mean.
- SLVT 3.8% of 60,066 cells; 60,074 placed instances; utilization 51.7%
  placed, 52.7% routed.
- 20 chains: 706/705 flops on ``core_clk``, 681/680 on ``l2_clk``.

The derivative's latest ``core_clk`` register now arrives at 243.3 ps, so
its own row in ``signoff/pending`` (253 ps on the 833 ps layout) was removed
in commit 4d842be, which leaves the list empty. The whole own checks run
again in the derivative's release call (run 42).
