# Dolly-TL1

Dolly-TL1 is the texture L1 cache slice of a desktop GPU, one per shader
multiprocessor, built flat as the block `tl1_slice` on ASAP7 at a 1.0 GHz
core clock. It holds 32 KB in 64 sets of 4 ways with virtual tags, takes one
128-byte line request a cycle, returns hits on a 1,024-bit port four cycles
later, and sends misses in order through a 15-entry translation cache and a
reverse map to L2, whose fills cross from the 1.2 GHz L2 clock. Twelve
SRAM macros hold the tags, the miss FIFO, the reverse map and the data.

![Routed layout](runs/tl1_slice_layout.png)

## Status

The slice is **not signed off**. The last whole `signoff run` (run 05 in
`runs/`, on the sources of commit c44fef7 with the flow scripts of 8d8f5bc)
ended in SIGNOFF FAIL with these items open, each listed in
`signoff/pending`. A later commit lowered the clock trees' slew aim from 60
to 50 ps for margin on the clock-slew limit. On that flow a partial run of
the clocks, slack, electrical, routing and placement checks passed, with
38 ps of clock slew, setup +87.8 ps and hold +7.2 ps (run 06); the other
checks stand from run 05.

- **IR drop**: 26.0% on VDD and 24.5% on VSS at the power-virus power,
  against 2.4%. At 2.75 W/mm2 most of the drop lies along the single M9
  strap of each rail between two bumps; the run record gives the cause and
  the next grid.
- **DRC**: 64 markers of M6.W.2 at the M5-to-M8 via stacks of the grid.
- **Mutants**: the command's mutant bench cannot be compiled on this machine
  (a pending row with a `tool:` reason); the project's own check stands in and
  passes, 26 of 30 and 18 of 20 caught, with six survivors listed in
  `runs/04_mutants.rst`.
- **Record**: `runs/signoff.csv` has not been written yet.
- Two targets that the command does not measure: 70,121 placed instances
  against about 48,000, and 54.4% utilization against 52%.

Closed: function (bench, coverage, gate-level runs), equivalence and RTL
match, structure, crossings, placement, macros, grid connectivity, routing,
power, LVS, every timing check in both modes at all three corners, and the
goals. The RTL and the outline are frozen (die 184.032 x 257.04 um, core
179.712 x 252.72 um; `doc/plan.rst`, section RTL freeze).

## Targets and results

Measured in run 05 (commit c44fef7) unless the row says otherwise.

| target | limit | measured |
|---|---|---|
| hit bandwidth | at least 128 GB/s | 128 GB/s (bench `workload`) |
| hit latency | at most 6 cycles | 4 cycles (bench `workload`) |
| power-virus bank duty, fill rate | every bank every cycle, one beat per L2 cycle | 0.994, 0.981 beats per L2 cycle (bench `power_virus`) |
| setup slack, func and shift, SS | at least 0 | +81 ps, +163 ps, TNS 0 |
| setup at placement (ideal clocks), core_clk / l2_clk | within 5% of the period | +14.4 / +163.6 ps, TNS 0 (run 01) |
| hold slack, func and shift, SS and FF | at least 0 | +8 ps |
| clock insertion, core_clk / l2_clk | target 250 ps, cap 350 ps | 205 / 217 ps mean, 222 / 234 ps max (`make checks`) |
| clock skew, core_clk / l2_clk | target 50 ps, cap 80 ps | 26 / 38 ps (`make checks`) |
| port registers from the mean arrival | at most 30 ps | 16 / 20 ps (`make checks`) |
| SLVT share | at most 35% | 2.2% (finish-stage report) |
| static IR drop, VDD / VSS | at most 2.4% at the workload's power | **26.0% / 24.5%** (open) |
| DRC | no marker beyond a stock block's | **64 M6.W.2** (open) |
| placed instances | about 48,000 | **70,121** (open) |
| utilization | 52% at the start | 51.5% at the start, 54.4% routed |
| routing layers | signals on M1 to M7 | M2 to M7 used, M8 and M9 power only |
| scan | 16 chains, longest at most 1.10 times the shortest | 11 x 869 or 870 and 5 x 953, 1.097 (`make floorplan-check`) |
| scan shift simulation | every chain shifts its pattern | 16 of 16 chains, lengths and polarity right, 18 clock gates open (`make checks`) |
| four-state simulation | no control output unknown after reset | 0 unknown outputs in 124 core and 148 L2 cycles (`make checks`) |
| mutants (own check) | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 (`make mutants`, commit fc8ff22) |
| coverage | 90% of lines and branches | passed |

## Hand-off

`make views` writes the hand-off views into `build/views/`: the GDS, an
abstract LEF, a Liberty timing model for the slow and the fast corner (each
written in a session with one corner and from constraints without the
driving-cell lines), the routed netlist, the SPEF and the SDC. The
power-virus activity and the IR report are the sign-off run's
(`build/signoff/tl1_slice/power/` and `ir/`). The slice is one flat level, so
there is no flat timing across a hierarchy to check. Figures that rest on the
SRAM macros' views are estimates, because those views are typical-only
abstracts.

The locked limits give drivers and loads only to the interface ports in the
functional mode, so the sign-off configuration adds the same driver and load
for the clock, reset and scan ports.

## Using the repository

The test command is

    make ci

which runs the reference-model tests, the sign-off command's lock, design and
bench checks, the flow through placement with its gates, the equivalence of
the placed netlist with the RTL, the early sign-off on the placed design and
the floorplan and scan check, and the project's mutant check. It ends with a
line `N passed, N failed`. `.ci/run` installs what it needs and calls it. A
run from an empty build folder passed all seven steps in 26 minutes on 15
cores, 24 of them in the mutant step, which runs beside the others; the rest
takes about 8 minutes.

| command | what it builds |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and the GDS |
| `make views` | the hand-off views: GDS, abstract LEF, Liberty per corner, netlist, SPEF, SDC |
| `make checks` | the project's own checks: clock insertion and skew, SLVT share, scan shift, four-state simulation |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run |
| `make model` | the Murphi protocol models (outside CI, about ten minutes) |

Each stage is redone only when the content of its inputs changes. Make
`build/` a link to a cache folder if you want results to outlive the
checkout.

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also needs the team's synthesis,
place-and-route, four-state simulation and equivalence tools, Verilator,
OpenROAD, KLayout, Python 3.11 with pytest, rumur for the models, and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `tools/README.rst`
lists the versions and which tool runs each step.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the plan (the specification with floorplan and clocking), the interface, the design review |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the macro models |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | the SDC of each mode, `func` and `shift` |
| `flow/` | the layout stages and the floorplan, pin, scan and gate scripts |
| `scripts/`, `tests/` | the project's own checks and their test benches |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the team tools |
| `ci/`, `.ci/` | the CI steps |
