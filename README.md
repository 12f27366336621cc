# Dolly-TL1

Dolly-TL1 is the texture L1 cache slice of a desktop GPU, one per shader
multiprocessor, built flat as the block `tl1_slice` on ASAP7 at a 1.0 GHz
core clock. It holds 32 KB in 64 sets of 4 ways with virtual tags, takes one
128-byte line request a cycle, returns hits on a 1,024-bit port four cycles
later, and sends misses in order through an 8-entry translation cache and a
reverse map to L2, whose fills cross from the 1.2 GHz L2 clock. Twelve SRAM
macros hold the tags, the miss FIFO, the reverse map and the data.

![Routed layout: macros by role, pins and power grid](runs/tl1_slice_layout_small.png)

## Status

Release 1.2 is commit 8973a6e, release 1.1 with one functional change
made in metal alone: the allocation enable now resets to 0, so that every
read after a core reset is a no-allocate miss until a `SET_ENABLE` with
`req_addr[0]` = 1 is taken (the interface, section Configuration packets;
the integration guide, section Bring-up). Release 1.1's RTL, bench and
scripts stay as they are, and `make` still rebuilds release 1.1's database
byte for byte. The change is a patch in `eco/` applied to a copy of the
sources in the build folder, and a scripted ECO stage on release 1.1's routed
database connects one spare cell and reroutes the touched nets.

Both configurations are **signed off** by the machine's sign-off command.
`make signoff` on commit 22a65eb, from a fresh clone with an empty build
folder (run 23 in `runs/`), built release 1.1 and then the ECO to GDS, and
ran the whole `signoff run` with the release bars on each: **SIGNOFF PASS**
for `tl1_slice` (release 1.1 with the new bench, 30 checks passed, the record
among them) and for `tl1_slice_eco` (release 1.2, 31 checks passed, the
frozen check and the record among them). The project's own checks passed with
the three clock-tree rows below listed, and every ECO target was met. The
call's views step stopped at the IR report, because the report's script
would not choose between the two limits files in `signoff/`. Commit 8973a6e
gives it the limits file, which changes nothing else, and `make eco-views`
then finished the 20 hand-off views of the ECO layout in the same build folder.
Both layouts' DEF files equal those of runs 18 and 22 byte for byte. The ECO
configuration's first whole run, with `--record`, was run 22.

| release | commit | sign-off |
|---|---|---|
| 1.2 | 8973a6e | run 23, `make signoff` on 22a65eb from a fresh clone with `--release` on both configurations: SIGNOFF PASS, views finished on 8973a6e; run 22, the ECO with `--record` |
| 1.1 | 82cef02 | run 19, `make signoff` from a fresh clone with `--release`: SIGNOFF PASS; run 18, the same layout with `--record` |
| 1.0.1 | 55245d0 | run 15, `make signoff` from a fresh clone with `--release`: SIGNOFF PASS |
| 1.0 | 6fbc791 (tagged `v1.0` where it was made) | run 10 (commit c359085, `make signoff` from a fresh clone) and run 11 (commit 7baf15e, `--release`): SIGNOFF PASS |

A clone does not always carry the tags, so each release is named by its
commit. Releases 1.1 and 1.0.1 stay buildable from their commits. The bench
of release 1.2's commit is that of release 1.1 with new cases (run 20), and
`eco/bench.patch` adds the cases of the new reset value. After 8973a6e the
commits change no RTL, flow script or layout. A rebuild of release 1.1 on
commit 20ef1dc gave its placed and routed DEF files byte for byte (run 26),
and the ECO's stages take the patched RTL alone, which did not change. The
commits change the bench (run 24), so that
it runs at any core clock and checks every response around a reset exactly,
and they add the 1.1 GHz grade's configuration and its baseline (run 25).

### The 1.1 GHz grade

Release 2.0 is to close the same slice for a core clock of 1.1 GHz at SS
(0.909 ns) in the frozen outline, signed off under `tl1_slice` and under
`tl1_slice_1100mhz`, whose locked limits are the slice's with the core period
at 0.909 ns, the macros' power for IR at 1.1 times and sustained hits of at
least 140.8 GB/s. Until then `signoff/tl1_slice_1100mhz.toml` judges
release 1.2's layout, and **its setup check fails**. The miss stands in
`signoff/pending` with its figure. Only the timing, power, IR, design, bench,
coverage and mutant checks of that configuration were run, not a whole run.
The measurements of run 25, on release 1.2's layout:

| figure | limit | release 1.2 at 0.909 ns |
|---|---|---|
| setup at SS, `func` | at least 0 | **-34.1 ps**, TNS -4.39 ns, 472 of 29,563 endpoints (431 of them behind the reverse map's set select) |
| same, synthesis alone at 909 ps with ideal clocks | | -34.4 ps, 5 endpoints (the retire head's select) |
| hold at FF | at least 0 | +6.9 ps (unchanged) |
| port paths | budgets in ps, as at 1.0 GHz | all met, `rsp_data` +5.6 ps the narrowest |
| power at the power virus | | 126.3 mW (116.6 mW at 1.0 GHz) |
| static drop, table's / swapped bump phase | at most 2.4% | VSS 2.30% (16.1 mV) / VDD 2.14% (15.0 mV); 2.87% / 2.68% at 1.25 times, limit 3% |
| bench (run 24) | 140.8 GB/s, bank duty and fill rate at least 0.95 | 140.81 GB/s at 4 cycles, bank duty 0.997, 0.983 fill beats per L2 cycle; mutants 100% / 100% |

The plan's section Speed grade at 1.1 GHz says, cone by cone, what the grade
will take. Those are estimates, and nothing was changed for them.

Release 1.2 against release 1.1, from runs 18, 20, 21 and 22:

| figure | 1.1 | 1.2 |
|---|---|---|
| cells added, removed, moved (sign-off frozen check) | not applicable | 0, 0, 0 |
| spare cells used, left | 0, 560 | 1 (`spare_28_ao`, an AO22 as a two-input AND), 559 |
| nets rerouted | not applicable | 5: 4 of the patch, 1 neighbour (`_011096_`) |
| setup slack at SS, `func` / `shift` | +56.9 / +89.2 ps | +56.9 / +89.2 ps |
| hold slack at FF, `func` and `shift` | +6.9 ps | +6.9 ps |
| power at the power virus (sign-off) | 116.6 mW | 116.6 mW |
| static drop VDD / VSS, table's / swapped bump phase | 6.77 / 14.6, 13.7 / 6.5 mV | 6.77 / 14.6, 13.7 / 6.5 mV |
| wire length | 867,119 um | 867,153 um |
| DRC, LVS | 0 markers beyond the stock ones; clean | the same |
| bench: runs, simulation | 12 runs, 7.5 s (run 18), 10.5 s with the new bench (run 20) | 12 runs, 9.7 s (patched bench) |
| bench figures | 128 GB/s, 4 cycles, 0.994, 0.981, 0.309 | 128 GB/s, 4 cycles, 0.995, 0.982, 0.309 (patched bench) |
| mutants, all / control (sign-off) | 90% / 70% (run 18), 100% / 100% with the new bench (run 20) | 100% / 100% |
| synthesized cells (the patched RTL's own synthesis) | 51,831 | 51,476 |

The synthesized count of release 1.2 is that of the patched RTL synthesized
afresh, which the equivalence check compares with the layout; the layout
keeps release 1.1's cells.

Open, as the project's own rows in `signoff/pending`, for both releases,
which share the clock trees:

- **Clock-tree targets**: the latest `core_clk` register is clocked at 267 ps
  and the skew is 54 ps, against the plan's 250 ps and 50 ps. The latest
  `l2_clk` register, behind a fill beat gate, is clocked at 263 ps against
  250 ps. The caps of 350 ps and 80 ps hold. A trial that let the tree
  builder copy the clock gates did not finish its tree (run 17).

Known weaknesses, each with its record:

- A slice left disabled after a core reset answers every read correctly at
  the fill rate, about 40 GB/s, and nothing at its ports shows it (review
  finding 37). The interface and the integration guide ask for `FLUSH_ALL`
  and `SET_ENABLE` 1 after every core reset.
- The equivalence checker of the team found no answer on the routed ECO
  netlist within 900 s, with either synthesis's stages as hints (run 21). It
  proves the patched synthesis equal to the patched RTL, and the sign-off
  command's equivalence check proves the routed ECO netlist equal to that
  synthesis.
- Four lines of the translation cache stay uncovered. They are proven
  unreachable in the slice (run 27) under the assumption that the MMU link
  falls only in a core reset, and release 2.0 removes them.
- Around a reset the scoreboard now accepts an error only where the interface
  allows it (105 of 3,289 responses on seed 1, against 657 before; run 24).
  Three cases stay looser than exact: where two outstanding reads share a
  line and mask, either may take the error of a lost request; for requests
  lost before they reach the pins only the count of errors a drop is bounded;
  and hits and shared misses are checked against a range of versions.
- The inverters behind QN stay: three attempts to fold them into the kit's
  fractional inverting gates added more repair buffers than they removed
  (run 17).
- The worst drop is 14.6 mV on VSS in the bump phase of the integration guide's table and 13.7 mV on VDD in the swapped phase against 16.8 mV (run 22 and its swapped-phase run). The 20 um bump
  pad is an assumption until the package drawing gives it, and a placement
  off the bump sites needs its own IR run.
- The finding-17 case sends its sector miss at 12 offsets, and nothing at
  the ports shows which offset met the error retire; only the fault run shows
  that one does.
- The scan shift simulation covers the cells on the chains (about 17,000 of
  69,000 instances), not capture.
- No whole `make signoff` was run again on 8973a6e, whose only change to
  22a65eb lets the IR report views name their limits file (run 23), nor
  since. With the new bench, whole sign-off runs of both configurations
  without the release bars gave SIGNOFF PASS on the same layouts (run 28).
- At the 1.1 GHz grade's clock the IR drop keeps 0.7 mV of the limit, in the
  north-west corner beside the miss FIFO (run 25).
- The scan chains' clock-gate order costs 54,836 um of routed wire against a
  y order, 45% of the growth from release 1.0.1 to 1.1; the rest of that
  growth was not split among its causes (run 26).

Release 1.1 against release 1.0.1, from runs 15 to 18:

| figure | 1.0.1 | 1.1 |
|---|---|---|
| flops behind a clock gate | 6,154 of 13,875 (44.4%), 18 gates | 12,562 (90.5%), 382 gates |
| power at the power virus (sign-off, with its macro addition) | 124.3 mW | 116.6 mW |
| standard cells at the power virus / sustained hits / idle (own, typical) | 34.91 / 30.10 / 14.23 mW | 27.20 / 22.26 / 4.73 mW |
| total at sustained hits (own, macros' Liberty power) | 67.87 mW | 59.99 mW |
| placed instances | 70,986 | 60,873, and 560 spare cells |
| hold buffers | 6,185 | 1,302 |
| placement repair buffers | 5,954 | 2,235 |
| buffers of setup repair after the trees | none | 2,066 |
| scan enable tree buffers | (in placement repair, 884) | 425 |
| inverters behind QN-only flops | 7,338 | 6,186 |
| clock-tree cells | 1,365 | 1,287 |
| synthesized cells | 56,360 | 51,831 |
| utilization at placement / routed | 52.5% / 54.2% | 51.8% / 52.9% |
| setup slack at SS, `func` / `shift` | +72.4 / +200.9 ps | +56.9 / +89.2 ps |
| hold slack at FF | +10.3 ps | +6.9 ps |
| static drop VDD / VSS, table's / swapped bump phase | 8.32 / 15.0, 14.0 / 8.0 mV | 6.77 / 14.6, 13.7 / 6.5 mV |
| `core_clk` latest register / skew (own check) | 271 / 58 ps | 267 / 54 ps |
| `l2_clk` latest register / skew (own check) | 243 / 29 ps | 263 / 40 ps |
| mutants, all / control (sign-off) | 100% / 100% | 90% / 70% |
| bench figures | 128 GB/s, 4 cycles, 0.994, 0.981, 0.309 | unchanged |

The outline stays the frozen one, the chip's slot for the slice, so the
recovered area shows as a lower utilization. The recovery targets are the
project's own and are judged by `make checks` (`scripts/recovery_check.py`),
not by the sign-off command, whose verdict stays on the specification's
limits.

## Targets and results

Measured in run 22, the whole sign-off run of the release 1.2 layout, unless
the row says otherwise. Rows from run 18 (release 1.1) hold for release 1.2,
whose layout differs only in five nets.

| target | limit | measured |
|---|---|---|
| hit bandwidth | at least 128 GB/s | 128 GB/s (bench `workload`) |
| hit latency | at most 6 cycles | 4 cycles (bench `workload`) |
| power-virus bank duty, fill rate | every bank every cycle, one beat per L2 cycle | 0.995, 0.982 beats per L2 cycle (bench `power_virus`) |
| setup slack at SS, func / shift | at least 0 | +56.9 / +89.2 ps, TNS 0 |
| hold slack at FF, func and shift | at least 0 | +6.9 ps |
| clock insertion, `core_clk` / `l2_clk` | target 250 ps, cap 350 ps | 230 / 249 ps mean, **267** / **263** ps latest (`make checks`) |
| clock skew, `core_clk` / `l2_clk` | target 50 ps, cap 80 ps | **54** / 40 ps (`make checks`); 40 ps (sign-off) |
| SRAMs clocked early on purpose | within the skew cap of the mean | 27 to 45 ps before the mean (`make checks`) |
| port registers from the mean arrival | within 30 ps | -17.3 to +8.8 / -25.9 to +2.6 ps (`make checks`) |
| clock slew | at most 60 ps | 36.1 ps (sign-off) |
| SLVT share | at most 35% | 4.4% (`make checks`) |
| static IR drop, VDD / VSS, at the workload's power (116.6 mW) | at most 2.4% | 0.97% / 2.09% (6.77 / 14.6 mV); swapped bump phase 1.95% / 0.93% (13.7 / 6.5 mV) |
| the same at 1.25 times the power | at most 3% | 1.21% / 2.62%; swapped phase 2.44% / 1.16% |
| IR hot spots before and after the grid and clock-buffer changes | listed | run 09 (181.2 / 170.0 mV before) |
| DRC, LVS | no marker beyond a stock block's; clean | 0 markers; clean |
| placed instances | about 48,000 (requirements' estimate); the plan's count, corrected to each release's routed layout | 60,873 (plan 60,873 within 1,500; 70,986 in release 1.0.1) |
| utilization | 52% at the start; at placement at most 53% in the frozen outline | 51.8% at placement; 52.9% routed (reported only) |
| die area | 47,303.6 um2 (frozen outline) | 47,303.6 um2 |
| routing layers | signals on M1 to M7, M8 and M9 power only | M2 to M7 used, M8 and M9 power only |
| scan | chains balanced within each domain, longest at most 1.10 times the shortest | 13 x 700 or 701 (`core_clk`) and 7 x 680 or 681 (`l2_clk`), 1.031 (`make floorplan-check`) |
| scan shift simulation | every chain shifts its pattern | 20 of 20 chains, lengths and polarity right, 382 clock gates open (`make checks`) |
| four-state simulation | no control output unknown after reset | 0 unknown outputs in 124 core and 148 L2 cycles (`make checks`) |
| mutants (sign-off) | 85% of all, 70% of control | 100%, 100% (30 of 30, 20 of 20), release 1.1 with the new bench 100%, 100% (run 20) |
| bench at the interface's limits | every credit and depth reached | 8 of 8 invalidation credits for 473 `l2_clk` cycles in a row, 128 misses queued, partner traffic on the 12th edge of a drop (run 13) |
| coverage | the command's bars | passed |
| release 1.1's recovery targets | the project's own (`make check-recovery`) | all met (run 18) |
| release 1.2's ECO targets | no cell added, removed or moved; rerouted nets listed; setup at SS in `func` at least +50 ps; hold met at FF in both modes; IR within the limit at both bump phases; scan chains as in 1.1 | all met (`make eco-checks` on run 22): 0 / 0 / 0 cells, 5 nets, +56.9 ps, +6.9 ps, 2.09% and 1.95%, 20 chains |

## Hand-off

`make eco-views` writes the hand-off views of release 1.2 into
`build/eco/views/` from the ECO layout, and `make signoff` builds them after
the ECO's sign-off run (`make views` writes release 1.1's into
`build/views/`): the merged GDS,
an abstract LEF with the VDD and VSS M9 straps as supply pins, Liberty timing
models for the slow, typical and fast corners (each written in a session with
that corner alone, from constraints without driving cells, and checked
against the routed netlist's port paths), the routed netlist and a SPEF of
each corner, the SDC of each mode, the switching activity of the
`power_virus` run on the routed netlist (SAIF), and the IR report (the worst
drop of each rail at the workload's power and at 1.25 times, the drop maps
and the ten worst hot spots, for both phases of the bump checkerboard). Each view names the commit it was built from.
Figures that rest on the SRAMs' typical-only views are estimates.
The integration guide in `doc/` tells how to place the slice on the GPU.

The locked limits give drivers and loads only to the interface ports in the
functional mode, so both sign-off configurations add the same driver and
load for the clock, reset and scan ports.

## Using the repository

The test command is

    make ci

which checks its prerequisites and then runs the reference-model tests, the
translation sequencer's proof, the sign-off command's lock, design, bench,
coverage and mutant checks, the flow through placement with its gates, the
equivalence of the placed netlist with the RTL, the early sign-off on the
placed design, the floorplan and scan check, and the lock, design and bench
checks of release 1.2's configuration on the patched sources, then the design
and bench checks of the 1.1 GHz grade's. It ends with a line `N passed, N
failed`. `.ci/run` installs what it
needs and calls it. A fresh clone of commit 9f99eaa with an empty build
folder and an empty `HOME` passed the six steps of that time in 8 minutes 9
seconds on 15 cores (run 14). With the seventh step, the bench of release
1.2's configuration, a fresh clone of commit ce53326 with an empty build
folder and an empty `HOME` passed all seven steps in 10 minutes 27 seconds
(run 23). With the proof as an eighth step and the grade's checks in the
seventh, a fresh clone of commit 6eb243f with an empty build folder and an
empty `HOME` passed all eight steps in 14 minutes 21 seconds (run 28).

| command | what it builds |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and the GDS |
| `make views` | the hand-off views |
| `make checks` | the project's own checks: clock insertion and skew, SLVT share, size and utilization, scan shift, four-state simulation, the recovery targets of release 1.1 |
| `make power-workloads` | power at the power virus, sustained hits and idle, split by part, on the routed layout |
| `make baseline` | the cells without function of a routed layout, by cause (run 16) |
| `make feed-placements` | the supplies' feed points of every bump placement that the integration guide allows, checked against the two that sign-off reads |
| `make ir`, `make ir-layers` | hot spots, drop maps and the drop of each layer group, from a sign-off run |
| `make pictures` | the layout and placement density pictures in `runs/` |
| `make eco-final` | release 1.2: the patched sources, their synthesis, the spare-cell plan and the metal-only ECO on release 1.1's routed layout, to GDS, in `build/eco/` |
| `make eco-signoff`, `make eco-checks`, `make eco-views` | release 1.2: the whole sign-off run of `signoff/tl1_slice_eco.toml`, the ECO's own targets, and the hand-off views of the ECO layout in `build/eco/views/` |
| `make eco-equivalence`, `make eco-picture` | release 1.2: the patched synthesis proved equal to the patched RTL, and the picture of the rerouted nets |
| `make signoff` | everything from a clean checkout: release 1.1 to GDS, its whole sign-off run, power at three workloads and own checks, then the ECO to GDS, its whole sign-off run, its views and its own targets; the time of each step goes into `build/signoff_times.txt` |
| `make grade-constraints` | the 1.1 GHz grade's functional constraints, written from `constraints/func.sdc` (`make grade-constraints-check` compares) |
| `make grade-timing`, `make grade-synth-timing` | the grade's failing endpoints on release 1.2's routed layout, grouped by cone, and the same cones in a synthesis at 909 ps, in `build/grade/` (run 25) |
| `make wire-classes` | routed wire length by net class, of one layout or of two side by side, in `build/wire/` (run 26) |
| `make formal-tlb` | the proof of the translation sequencer's four uncovered lines (run 27) |
| `make model` | the Murphi protocol models (outside CI, about ten minutes) |

Each stage is redone only when the content of its inputs changes. Make
`build/` a link to a cache folder if you want results to outlive the
checkout.

The project needs the machine's `signoff` command, which is its sign-off:
only SIGNOFF PASS signs the block off. It also needs the team's synthesis,
place-and-route, four-state simulation and equivalence tools, Verilator,
Yosys, SymbiYosys, OpenROAD and KLayout on `PATH`, rumur for the models, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`. `tools/README.rst`
lists the versions and which tool runs each step. The Python packages go
into the interpreter that uses them:

| interpreter | packages | used by |
|---|---|---|
| `python3` (3.11 or newer) | pytest | the reference-model tests (CI) |
| `$PYTHON_EXE`, or `python3` where it is unset | klayout, numpy, matplotlib | the GDS merge, the drop maps and the density picture |

`make signoff` and `make ci` check these first and stop within seconds,
naming each missing command or package with the install line for its
interpreter. `.ci/run` installs pytest, the only package that CI needs
beyond the machine's tools.

## Where things are

| folder | contents |
|---|---|
| `doc/` | the plan (the specification with floorplan and clocking), the interface, the integration guide, the design review |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/` | the self-checking testbench and the macro models |
| `model/` | the Murphi models and the Python reference model |
| `constraints/` | the SDC of each mode, `func` and `shift`, and `func` at the 1.1 GHz grade's period |
| `flow/` | the layout stages and the floorplan, power grid, pin, scan and gate scripts |
| `scripts/`, `tests/` | the project's own checks and analyses, and their test benches |
| `eco/` | release 1.2: the RTL and bench patches, the ECO's design files at 1.0 GHz and at the 1.1 GHz grade, make rules, spare-cell plan, routing script and own checks |
| `formal/` | the translation sequencer's proof and its expected results |
| `signoff/` | the sign-off configurations of releases 1.1 and 1.2 and of the 1.1 GHz grade, the locked limits, the feed points and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, pictures and the sign-off record |
| `tools/` | everything that names the team tools |
| `ci/`, `.ci/` | the CI steps |
