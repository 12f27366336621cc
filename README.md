# Dolly-TL1

Dolly-TL1 is the texture L1 cache slice of a desktop GPU, one per shader
multiprocessor, built flat as the block `tl1_slice` on ASAP7 at a 1.0 GHz
core clock, and from release 2.0 on also at 1.1 GHz as a speed grade. It holds 32 KB in 64 sets of 4 ways with virtual tags, takes one
128-byte line request a cycle, returns hits on a 1,024-bit port four cycles
later, and sends misses in order through an 8-entry translation cache and a
reverse map to L2, whose fills cross from the 1.2 GHz L2 clock. Twelve SRAM
macros hold the tags, the miss FIFO, the reverse map and the data. Release
2.1 adds a derivative, `tl1_slice_wide`, for a GPU that takes the kit's wider
SRAM: each data bank is one 256-bit macro, eight macros in all, with the same
function, ports, pins and outline, signed off at 1.0 GHz. Release 2.2 lays
out both products again with every clock-domain crossing bounded at the
plan's 800 ps, and is the release to integrate.

![Routed layout: macros by role, pins and power grid](runs/tl1_slice_layout_small.png)

The routed layout of release 2.2 as the finish stage draws it, cells and
wires (`make routed-picture`): [runs/tl1_slice_routed.png](runs/tl1_slice_routed.png).
The derivative's layout: [runs/tl1_slice_wide_layout_small.png](runs/tl1_slice_wide_layout_small.png),
routed [runs/tl1_slice_wide_routed.png](runs/tl1_slice_wide_routed.png), and
its placement density [runs/tl1_slice_wide_density.png](runs/tl1_slice_wide_density.png).

## Status

| product | configuration | commit | sign-off |
|---|---|---|---|
| **release 2.2** | `tl1_slice`, 1.0 GHz, and `tl1_slice_1100mhz`, 1.1 GHz | 4d842be | run 41, `make signoff SLICE_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release` from a fresh clone beside the locked limits: **SIGNOFF PASS** on both, 30 checks passed on each with the lock and the record among them; power, own checks and 21 views passed; run 39, the same layout with `--record`: SIGNOFF PASS; run 44, below |
| **release 2.2**, the wide-bank derivative | `tl1_slice_wide`, 1.0 GHz | 80c6550 | run 42, `make signoff-wide WIDE_SIGNOFF_FLAGS=--release` from a fresh clone beside the locked limits: **SIGNOFF PASS**, 30 checks passed with the lock and the record among them; power, own checks and 20 views passed; run 39, the same layout with `--record`: SIGNOFF PASS; run 44, below |
| **release 2.2**, all three in one call | `tl1_slice`, `tl1_slice_1100mhz`, `tl1_slice_wide` | 33b5f53 | run 44, `make signoff SIGNOFF_FLAGS=--release` from a fresh clone beside the locked limits on a new machine without matplotlib: **SIGNOFF PASS** on all three, 30 checks passed on each with the lock and the record among them, both layouts byte for byte release 2.2's; power, own checks and 21 + 20 views passed |
| release 2.1 | `tl1_slice_wide`, 1.0 GHz | c6601e5 | run 37, SIGNOFF PASS under an 833 ps crossing bound; superseded |
| release 2.0 | `tl1_slice`, 1.0 GHz, and `tl1_slice_1100mhz`, 1.1 GHz | c494a6d | run 32, SIGNOFF PASS on both under an 833 ps crossing bound; superseded |

The figures below come from runs 41 and 42, the release calls on commits
4d842be and 80c6550, unless they name another run. Commit 33b5f53 changes
how the call starts: `make signoff` installs the maps' Python packages into
the build folder and signs off all three configurations in one call. Run 44,
that call on 33b5f53 from a clean checkout, gave the same layouts and every
figure of runs 41 and 42; later commits change only records, documents and
CI.

### Release 2.2: both products under the 800 ps crossing bound

The constraints bound every path between `core_clk` and `l2_clk` at 800 ps,
without clock latency and without a hold check, the plan's bound (section
Clock crossings), in the functional and shift modes and in the 1.1 GHz
grade's constraints written from them. Releases 2.0 and 2.1 were laid out
and signed off under a bound of 833 ps, and release 2.2 replaces them.
Synthesis reads the constraints, so both products' layouts
were built again from commit 9030467 with no flow change: `tl1_slice` has the
layout fingerprint `3f268b86`, `tl1_slice_wide` `55d23c16` (run 39). The RTL,
the bench, the outline, the pins and the bump sites are those of releases
2.0 and 2.1.

`tl1_slice` is **signed off** at both clocks: the release call on commit
4d842be from a fresh clone beside the locked limits, with an empty build
folder (run 41), built the layout to GDS (byte for byte run 39's) and gave
**SIGNOFF PASS** for `tl1_slice` and `tl1_slice_1100mhz`, 30 checks passed on
each, the lock and the record among them. The same call's power of three
workloads, own checks and views passed, and wrote the 21 hand-off views; the
call ran 3,929 s. The worst path at 1.0 GHz is a crossing, a fill beat into
the response data, at +87.0 ps against the 800 ps bound, and the 1.1 GHz
grade's worst functional path has +65.9 ps. Both clock trees now meet the
plan's 250 ps insertion target (241.0 and 242.7 ps at the latest register),
so release 2.0's two pending rows are closed and `signoff/pending` is empty.

`tl1_slice_wide` is **signed off** at 1.0 GHz: the derivative's release call on
commit 80c6550 (4d842be with run 40's record) from a fresh clone beside the
locked limits, with an empty build folder (run 42), built its layout to GDS
(byte for byte run 39's, `55d23c16`) and gave **SIGNOFF PASS** for
`tl1_slice_wide`, 30 checks passed, the lock and the record among them. Its
power of three workloads, own checks and views passed, and wrote its 20
hand-off views; the call ran 3,250 s. Setup at SS is +77.8 ps in `func`, and
its worst crossing path has +116.3 ps against 800 ps. Its latest `core_clk`
register now arrives at 243.3 ps, under the plan's 250 ps target, so its
pending row is closed (run 40).

Open in release 2.2:

- Hold at FF is +0.12 ps in `tl1_slice`, on `scan_in[9]` to the first flop
  of its chain: the flow's extraction read +6.7 ps there, because it puts the
  port budget's reference register's clock 4.2 ps later than sign-off does,
  so the routed ECO's 3 ps hold margin did not reach it. The derivative
  keeps +3.9 ps.
- The static drop at 1.1 GHz is 16.6 mV on VSS (2.38% against 2.4%, 0.2 mV
  left) in the table's bump phase, and 2.97% at 1.25 times the power (limit
  3%); the swapped phase gives 14.9 mV on VDD.
- The derivative's slow and typical timing models ask `req_valid` to hold a
  falling edge 5.83 and 3.61 ps longer than the routed design needs. Flat
  timing in the router and in OpenSTA agree on the design's figure, and the
  cause inside the router's model writer was not found; the model check lets
  this one figure stand on the safe side, bounded at 6 ps, and the model's
  header names it (run 40).

### Release 2.1: the wide-bank derivative

Superseded by release 2.2, whose constraints bound the crossings at 800 ps.

The derivative builds each of the four data banks from one
`fakeram7_256x256` macro in place of two `fakeram_256x128`, so it has eight
macros against twelve and saves 0.52 mW of leakage at TT. The define
`TL1_WIDE_BANKS`, read only in the bank module and the data macro wrapper,
chooses it. The derivative's design file sets it for the RTL and the bench,
and the flow passes it to synthesis and to the equivalence check. `make
PRODUCT=tl1_slice_wide TARGET` builds any target of the derivative in its own
folder, `build/wide/`, and `make signoff-wide` is its whole sign-off call. Its
layout keeps release 2.0's outline and its 1,544 pins, name for name and
place for place, which the floorplan check compares with release 2.0's
floorplan. The four macros stand in two rows of two, each row's pair facing
one 40 um pin channel, inside release 2.0's array box (plan, section
Derivative with wide data banks). It is built at 1.0 ns. Its data macros are
clocked from the level above a leaf, and a leaf left alone behind a lifted
parent is lifted too (run 34).

The derivative is **signed off** by the machine's sign-off command. `make
signoff-wide WIDE_SIGNOFF_FLAGS=--release` on commit c6601e5, from a fresh
clone beside the locked limits with an empty build folder (run 37), built the
layout to GDS (byte for byte run 36's) and ran the whole `signoff run` with
the release bars: **SIGNOFF PASS** for `tl1_slice_wide`, 30 checks passed,
the lock and the record among them. The same call's power of three
workloads, own checks and views passed, with the derivative's clock-insertion
row of `signoff/pending` listed, and wrote the 20 hand-off views of the
layout, whose fingerprint is `e4ece0ff`. The call ran 5,722 s (1 hour 35
minutes). The commits after c6601e5 change only records and documents, and
let the wire-length report read both products' data macros, which neither
the layout nor the sign-off reads.

Release 2.0 stays as it was signed off: a fresh clone of c6601e5, the
derivative's release commit, rebuilt its layout byte for byte at 8 threads,
with `6_final.def` equal and the views' fingerprint `9e4f73f5`, and both of its configurations passed the
command's lock, design, bench, coverage and mutant checks on the new bench
(run 35). The bench's `inv_race` run gained the sequence that the last
surviving mutant was thought to need. Mutant 20 still survives, because it
changes nothing: `make formal-rmap-link` proves that the load it alters
equals the design's in every cycle after reset (run 35).

### Release 2.0

Superseded by release 2.2, whose constraints bound the crossings at 800 ps.

Release 2.0 is commit c494a6d: the same slice closed for two core clocks in
one new layout on the frozen outline, signed off at 1.0 GHz under the
specification's limits (`tl1_slice`) and at 1.1 GHz, the speed grade, under
the grade's locked limits (`tl1_slice_1100mhz`: core period 0.909 ns at SS,
port budgets in ps as at 1.0 GHz, macro power for IR at 5.5 and 3.3 mW,
sustained hits of at least 140.8 GB/s). The L2 clock stays at 1.2 GHz and
scan shift at 100 MHz.

Both configurations are **signed off** by the machine's sign-off command.
`make signoff SLICE_SIGNOFF_FLAGS=--release GRADE_SIGNOFF_FLAGS=--release`
on commit c494a6d, from a fresh clone with an empty build folder (run 32),
built the layout to GDS (byte for byte run 31's) and ran the whole
`signoff run` with the release bars on each configuration: **SIGNOFF PASS**
for `tl1_slice` and for `tl1_slice_1100mhz`, 29 checks passed on each, the
record among them. The lock check was not applicable in that clone, which
had no locked limits beside it; in the project's checkout the whole runs with
`--record` (run 31) passed it and gave SIGNOFF PASS on both. Run 33 made
the same call from a clone beside the locked limits: the lock check passed,
3 of 3 items, with 14 more checks, before the session's end stopped the run
without a verdict. The same call's power of three workloads and own checks passed, with the
two clock-insertion rows of `signoff/pending` listed. Its views step wrote the 21 hand-off views of the layout, whose manifest gives the layout's fingerprint (`9e4f73f5`), with every timing model within 0.67 ps of the flat design; the whole call ran 10,351 s (2 hours 53 minutes). The
commits after c494a6d change only records and documents.

| release | commit | sign-off |
|---|---|---|
| 2.1 (`tl1_slice_wide`) | c6601e5 | run 37, `make signoff-wide` from a fresh clone with `--release`: SIGNOFF PASS; run 36, the same layout with `--record` |
| 2.0 | c494a6d | run 32, `make signoff` from a fresh clone with `--release` on both configurations: SIGNOFF PASS on each; run 31, the same layout with `--record` on each |
| 1.2 | 8973a6e | run 23, `make signoff` on 22a65eb from a fresh clone with `--release` on both configurations: SIGNOFF PASS, views finished on 8973a6e; run 22, the ECO with `--record` |
| 1.1 | 82cef02 | run 19, `make signoff` from a fresh clone with `--release`: SIGNOFF PASS; run 18, the same layout with `--record` |
| 1.0.1 | 55245d0 | run 15, `make signoff` from a fresh clone with `--release`: SIGNOFF PASS |
| 1.0 | 6fbc791 (tagged `v1.0` where it was made) | run 10 (commit c359085, `make signoff` from a fresh clone) and run 11 (commit 7baf15e, `--release`): SIGNOFF PASS |

A clone does not always carry the tags, so each release is named by its
commit. Each earlier release builds from its own commit: `git checkout
82cef02 && make signoff` builds release 1.1 to GDS and signs it off, and
`git checkout 8973a6e && make signoff` builds release 1.1's layout and then
release 1.2 from it by the metal-only ECO stage (`eco/`, with its RTL and
bench patches), to GDS, and signs off both. Make `build/` a fresh folder for
each.

What changed from release 1.2, each with the report that asked for it:

- **RTL** (run 29). The reverse map holds a one-hot copy of its compare set,
  64 flops behind one clock gate, so that no 6-to-64 decode sits behind the
  macro compare (431 of run 25's 472 failing endpoints). The retire stage
  decodes the queue head and the probe entry in parallel and chooses with
  `head_valid` last (it failed in synthesis alone). The translation
  sequencer's unreachable arm is gone (run 27), with the proof's expected
  table changed in the same commit, and the allocation enable resets to 0 in
  the RTL as release 1.2 made it in metal. The pipeline's order, stalls and
  bypasses, the hit latency of 4 cycles and one line a cycle are unchanged.
  The grade's RTL was frozen on timing after the clock tree with propagated
  clocks at 0.909 ns: +10.7 ps, no failing endpoint.
- **Layout** (runs 29 and 30). Built at 0.909 ns on the frozen outline: new
  placement, trees, scan chains (20, longest against shortest 1.038), 560
  spare cells by release 1.1's rule, and routing. A placement rule keeps the
  set copy and its gate out of the north-west corner where the IR hot points
  lie. Once the trees are built, the leaves whose sinks arrive after the
  plan's 250 ps are lifted one level up their tree.
- **Bench**: the locked bench of release 1.2, unchanged.

Release 2.0 against release 1.2, at both clocks (runs 22, 25 and 31):

| figure | 1.2 at 1.0 GHz | 1.2 at 1.1 GHz (run 25) | 2.0 at 1.0 GHz | 2.0 at 1.1 GHz |
|---|---|---|---|---|
| setup slack at SS, `func` / `shift` | +56.9 / +89.2 ps | **-34.1 ps**, 472 endpoints / not run | +128.2 / +128.2 ps | +84.4 / +128.2 ps |
| hold slack at FF | +6.9 ps | +6.9 ps | +6.3 ps | +6.3 ps |
| narrowest port path | | `rsp_data` +5.6 ps | `rsp_ready` +175.4 ps | `rsp_ready` +84.4 ps, `rsp_data` +91.5 ps |
| power at the power virus (sign-off) | 116.6 mW | 126.3 mW | 117.3 mW | 127.05 mW |
| static drop VDD / VSS, table's phase | 6.77 / 14.6 mV | 7.3 / 16.1 mV | 9.1 / 14.7 mV | 9.2 / 16.1 mV |
| static drop VDD / VSS, swapped phase | 13.7 / 6.5 mV | 15.0 / 6.8 mV | 13.7 / 9.4 mV | 15.0 / 10.3 mV |
| bench hits, latency | 128 GB/s, 4 cycles | 140.81 GB/s, 4 cycles | 128 GB/s, 4 cycles | 140.81 GB/s, 4 cycles |
| synthesized cells | 51,476 | | 51,459 | 51,459 |
| placed instances, routed | 60,873 | | 59,603 | 59,603 |
| utilization at placement / routed | 51.8% / 52.9% | | 52.0% / 52.8% | |
| SLVT share | 4.4% | | 8.3% | |
| leakage at TT (sign-off power) | 1.62 mW | | 1.66 mW (derivative 1.11 mW, run 37) | |
| `core_clk` latest / skew (own check) | 267 / 54 ps | | 251.8 / 34.5 ps | |
| `l2_clk` latest / skew (own check) | 263 / 40 ps | | 252.6 / 38.8 ps | |
| wire length | 867,153 um | | 847,320 um | |
| mutants, all / control (sign-off) | 100% / 100% | 100% / 100% | 96.7% / 100% (29 of 30, 20 of 20) | 96.7% / 100% |

### Known weaknesses

Besides the open items of release 2.2 above, each with its record:

- The sign-off calls need PyPI, or `MAP_PYTHON` naming an interpreter with
  numpy, matplotlib and Pillow, to make the maps' environment; a machine
  without either stops within seconds, before the first layout stage, and no
  call has been run on one. The drop maps and pictures of runs before 44 were
  drawn by matplotlib versions that those runs did not record (run 44).

- A slice left disabled after a core reset answers every read correctly at
  the fill rate, about 40 GB/s, and nothing at its ports shows it (review
  finding 37). The interface and the integration guide ask for `FLUSH_ALL`
  and `SET_ENABLE` 1 after every core reset.
- The reverse map and tag probe change has no proof against release 1.2. The
  set copy's kill decision was compared with release 1.2's over all 16,384
  input combinations of that function alone (run 29). With both units of each
  release in one wrapper, the equivalence checker found no relation for the
  64 registers of the set copy and gave no answer within 900 s. The
  retire stage's parallel decode is proven equal to release 1.2's stage by
  `make retire-proof`: one synthesis of the current stage passed against both
  RTL versions in about 14 s each, with equivalence claimed both ways from a
  reset tick, and a copy with a wrong error select fails the proof.
- One mutant of the sign-off draw survives under all three configurations
  (96.7% of all caught, against a bar of 85%): `link_set_valid` held at 1 in
  the link load of set 58, way 2. It changes nothing, because a compare that
  selects way 2 is always a miss's write, in which `link_set_valid` is
  already 1. `make formal-rmap-link` proves this on the reverse map, and a
  copy with a deliberate bug fails it. The command's own proof gives no answer
  on the whole design, so it counts the mutant as a survivor (run 35). The
  `inv_race` sequence written for it catches the same stuck bit in way 0.
- The translation sequencer now relies on the MMU link falling only in a
  core reset, as the interface states (proof, run 27).
- Around a reset the scoreboard accepts an error only where the interface
  allows it, with three cases looser than exact (run 24).
- The inverters behind QN stay: three attempts to fold them into the kit's
  fractional inverting gates added more repair buffers than they removed
  (run 17).
- The worst drop at 1.1 GHz is 16.6 mV on VSS in the table's bump phase
  and 14.9 mV on VDD in the swapped phase, against 16.8 mV, at the miss FIFO
  corner (run 41). The 20 um bump pad is an assumption until the package drawing gives
  it, and a placement off the bump sites needs its own IR run.
- The finding-17 case sends its sector miss at 12 offsets, and nothing at
  the ports shows which offset met the error retire; only the fault run shows
  that one does.
- The scan shift simulation covers the cells on the chains (16,828 of 69,264
  instances in release 2.2's `tl1_slice`), not capture.
- `make baseline` (run 16's cells-without-function report) now counts the
  spare cells apart from the registers and the placed instances, and times a
  clock gate that drives registers directly from its clock input. It runs
  through on release 2.0, but no run under `runs/` records its figures.
- The scan chains' clock-gate order costs wire against a y order (54,836 um
  in release 1.1, run 26), kept for the hold buffers that it saves.
- Two of the clock attempts planned for release 2.0, the set state's clock
  gates at the leaf level of their registers and a gate tree built before the
  leaves, were not tried (run 30).
- The derivative's array report (`make array-usage`) measures the routed
  wires in 5.4 um windows and counts the power grid's straps as free tracks.
  The global router's own tightest area is taken from its log (run 34).

## Targets and results

Measured on release 2.2 in run 41, the release call of `tl1_slice` at both
clocks (the whole sign-off runs, `make checks` and `make views`), unless the
row says otherwise. The derivative's column comes from its release call (run
42), whose figures equal its whole sign-off run of run 39.

| target | limit | `tl1_slice` at 1.0 GHz | `tl1_slice_1100mhz` at 1.1 GHz | `tl1_slice_wide` at 1.0 GHz |
|---|---|---|---|---|
| hit bandwidth | at least 128 / 140.8 GB/s | 128 GB/s (bench `workload`) | 140.81 GB/s | 128 GB/s |
| hit latency | at most 6 cycles | 4 cycles | 4 cycles | 4 cycles |
| power-virus bank duty, fill rate | every bank every cycle, one beat per L2 cycle | 0.995, 0.982 beats per L2 cycle | 0.997, 0.983 | 0.995, 0.982 |
| crossing paths | at most 800 ps, no clock latency | worst +87.0 ps against 800 ps (a fill beat into the response data) | the same layout | worst +116.3 ps against 800 ps |
| setup slack at SS, func / shift | at least 0; own target +20 ps at 1.1 GHz and in the derivative | +87.0 / +87.0 ps, TNS 0 | +65.9 / +87.0 ps, TNS 0 | +77.8 / +116.3 ps, TNS 0 |
| hold slack at FF, func and shift | at least 0 | +0.12 ps | +0.12 ps | +3.9 ps |
| port budgets | external delays in ps at both clocks | all met, `rsp_data` +172.3 ps the narrowest | all met, `rsp_data` +81.3 ps and `rsp_ready` +85.5 ps the narrowest (`make port-registers`) | all met, `rsp_ready` +118.4 ps the narrowest |
| clock insertion, `core_clk` / `l2_clk` | target 250 ps, cap 350 ps | 219.3 / 228.2 ps mean, 241.0 / 242.7 ps latest (`make checks`) | the same trees | 229.3 / 227.1 ps mean, 243.3 / 238.2 ps latest |
| clock skew, `core_clk` / `l2_clk` | target 50 ps, cap 80 ps | 35.6 / 36.4 ps (`make checks`) | the same | 30.0 / 32.6 ps |
| SRAMs clocked early on purpose | within the skew cap of the mean | 17 to 39 ps before the mean | the same | 17 to 35 ps before the mean, the data macros among them |
| port registers from the mean arrival | within 30 ps | -11.3 to +8.7 / -22.0 to -14.7 ps | the same | -13.6 to +9.2 / -21.4 to +6.4 ps |
| SLVT share | at most 35% | 4.7% of 60,701 cells (`make checks`) | the same | 3.8% of 60,066 cells |
| static IR drop, VDD / VSS, table's bump phase | at most 2.4% | 1.12% / 2.17% (7.9 / 15.2 mV) at 117.1 mW | 1.14% / 2.38% (8.0 / 16.6 mV) at 127.0 mW | 1.27% / 2.11% (8.9 / 14.8 mV) at 119.8 mW |
| the same, swapped bump phase | at most 2.4% | 1.94% / 1.07% (13.6 / 7.5 mV; power and IR checks alone, run 41's record) | 2.13% / 1.09% (14.9 / 7.6 mV) | 1.96% / 1.33% (13.7 / 9.3 mV) |
| the same at 1.25 times the power | at most 3% | 1.41% / 2.71%; swapped 2.43% / 1.34% | 1.42% / 2.97%; swapped 2.67% / 1.36% | 1.59% / 2.64%; swapped 2.45% / 1.66% |
| leakage at TT | against `tl1_slice` | 1.64 mW | the same | 1.11 mW, 0.53 mW less (sign-off power check) |
| DRC, LVS | no marker beyond a stock block's; clean | 0 markers beyond the 13 stock rules; clean | the same layout | 0 markers beyond the 13 stock rules; clean |
| placed instances | about 48,000 (requirements' estimate); the plan's count, corrected to each release's routed layout | 60,713 (plan 59,603 within 1,500) | the same | 60,074 (plan 59,603 within 1,500) |
| utilization | at placement at most 53% in the frozen outline | 52.0% at placement; 53.0% routed (reported only) | the same | 51.7% at placement; 52.7% routed |
| die area | 47,303.6 um2 (frozen outline) | 47,303.6 um2 | the same | 47,303.6 um2 |
| routing layers | signals on M1 to M7, M8 and M9 power only | M2 to M7 used, M8 and M9 power only | the same | M2 to M7 used, M8 and M9 power only |
| scan | chains balanced within each domain, longest at most 1.10 times the shortest | 13 x 706 or 705 (`core_clk`) and 7 x 681 or 680 (`l2_clk`), 1.038 | the same | 13 x 706 or 705 and 7 x 681 or 680, 1.038 |
| scan shift simulation | every chain shifts its pattern | 20 of 20 chains, 383 clock gates open (`make checks`) | the same | 20 of 20 chains, 383 clock gates open |
| four-state simulation | no control output unknown after reset | 0 unknown outputs in 127 core and 152 L2 cycles (`make checks`) | | 0 unknown outputs in 127 core and 152 L2 cycles |
| mutants (sign-off) | 85% of all, 70% of control | 96.7% / 100% (29 of 30, 20 of 20) | 96.7% / 100% | 96.7% / 100% (29 of 30, 20 of 20) |
| coverage | the command's bars | 100% of 720 lines and of 285 branches | passed | 100% of 720 lines and of 285 branches |
| spare cells | 560 by release 1.1's rule | 560 in 70 groups, no core point more than 24.2 um from one | the same | 560 in 70 groups, no core point more than 21.6 um from one |
| hand-off views | each timing model within 3 ps or 1% of the flat design | 21 views, models within 0.60 / 0.40 / 0.30 ps at SS / TT / FF | the same views | 20 views, models within 0.69 / 0.43 / 0.32 ps at SS / TT / FF but for `req_valid`'s hold fall, 5.83 / 3.61 / 2.61 ps pessimistic (listed, run 40) |
| translation sequencer proof | expected table | 20 of 20 as expected (`make formal-tlb`, CI) | | the same RTL and proof |

## Hand-off

`make views` writes the hand-off views of release 2.2's `tl1_slice` into `build/views/`,
and `make signoff` builds them after the two sign-off runs: the merged GDS,
an abstract LEF with the VDD and VSS M9 straps as supply pins, Liberty timing
models for the slow, typical and fast corners (each written in a session with
that corner alone, from constraints without driving cells, and checked
against the routed netlist's port paths), the routed netlist and a SPEF of
each corner, the SDC of each mode (`func` at 1.0 GHz, `func_1100mhz` at the
grade's 0.909 ns, and `shift`), the switching activity of the `power_virus`
run on the routed netlist at 1.1 GHz (SAIF), and the IR report at 1.1 GHz
(the worst drop of each rail at the workload's power and at 1.25 times, the
drop maps and the ten worst hot spots, for both phases of the bump
checkerboard). Each view names the commit it was built from. Figures that
rest on the SRAMs' typical-only views are estimates. The integration guide in
`doc/` tells how to place the slice on the GPU, with the port budgets and
clock figures at both core clocks and the ECO stage for the next metal-only
change.

`make PRODUCT=tl1_slice_wide views` writes the derivative's views into
`build/wide/views/`, and `make signoff-wide` builds them after its sign-off
run: the same files and names, with `func` at 1.0 GHz and `shift` as its
only constraints, and the IR report at 1.0 GHz for both bump phases (the
integration guide, section Derivative with wide data banks). Its slow and
typical models are pessimistic on one figure, `req_valid`'s hold for a
falling edge, which their headers name (run 40).

The locked limits give drivers and loads only to the interface ports in the
functional mode, so every sign-off configuration adds the same driver and
load for the clock, reset and scan ports.

## Using the repository

The test command is

    make ci

which checks its prerequisites and then runs the reference-model tests, the
translation sequencer's and the reverse map link's proofs, the sign-off
command's lock, design, bench, coverage and mutant checks, the flow through
placement at 0.909 ns with its gates, the equivalence of the placed netlist
with the RTL, the early sign-off on the placed design, the floorplan and scan
check, the start of `make signoff` (its prerequisites, then the maps' Python
environment made from the pinned list, with the placed design's density drawn
in it), and the design and bench checks of the 1.1 GHz grade's configuration,
and for the wide-bank derivative its lock, design, bench, coverage and
mutant checks, its flow through placement at 1.0 ns with the gates, the
equivalence of its placed netlist, its early sign-off run and its floorplan
check against release 2.0's pins. It ends with a line `N passed, N failed`.
`.ci/run` installs what it needs and calls it. A fresh clone of commit
89cf6cc with an empty build folder and an empty `HOME` passed all 14 steps in
9 minutes 46 seconds on 15 cores (run 45). Release 2.2's 13 steps took 11
minutes 11 seconds on commit f9b2a08 (run 43); commit 01ebb1c took 15 minutes 54 seconds on an earlier machine
(run 38).
Release 2.0's eight steps alone took 10 minutes 15 seconds on commit f8220eb
(run 31). Earlier clones: six steps in 8 minutes 9 seconds (commit 9f99eaa,
run 14), seven in 10 minutes 27 seconds (ce53326, run 23) and eight in 14
minutes 21 seconds (6eb243f, run 28).

| command | what it builds |
|---|---|
| `make synth`, `make floorplan`, `make place` | the flow stages into `build/flow/` |
| `make cts`, `make route`, `make final` | clock trees, routing, fill and the GDS |
| `make views` | the hand-off views |
| `make checks` | the project's own checks: clock insertion and skew, SLVT share, size and utilization, scan shift, four-state simulation, the recovery targets of release 1.1, and the port registers' clock offsets beside the port slack of both sign-off runs (`make port-registers`) |
| `make power-workloads` | power at the power virus, sustained hits and idle, split by part, on the routed layout |
| `make baseline` | the cells without function of a routed layout, by cause (run 16) |
| `make feed-placements` | the supplies' feed points of every bump placement that the integration guide allows, checked against the two that sign-off reads |
| `make ir`, `make ir-layers` | hot spots, drop maps and the drop of each layer group, from a sign-off run |
| `make pictures` | the layout and placement density pictures and the routed layout's own picture in `runs/` |
| `make signoff` | everything from a clean checkout, for all three configurations that `runs/signoff.csv` records, one after the other: `make signoff-slice`, then `make signoff-wide`, the second running even where the first failed; the step times of both come last. `SIGNOFF_FLAGS=--release` passes the option to all three runs |
| `make signoff-slice` | the slice's whole call: the layout at 0.909 ns to GDS, the whole sign-off run of `tl1_slice` (1.0 GHz) and of `tl1_slice_1100mhz` (1.1 GHz), power at three workloads, the own checks and the hand-off views; the time of each step goes into `build/signoff_times.txt`. `SLICE_SIGNOFF_FLAGS` and `GRADE_SIGNOFF_FLAGS` pass `--release` or `--record` to each run |
| `make PRODUCT=tl1_slice_wide TARGET` | any target for the wide-bank derivative, in `build/wide/` |
| `make signoff-wide` | the derivative's whole call: its layout to GDS, the whole sign-off run of `tl1_slice_wide`, power at three workloads, the own checks and the views, with step times in `build/wide/signoff_times.txt`; `WIDE_SIGNOFF_FLAGS` passes `--release` or `--record` |
| `make PRODUCT=tl1_slice_wide array-usage` | the fullest windows of the routed wires over the data array and over its macros, by layer (run 34) |
| `make eco-final`, `make eco-signoff`, `make eco-checks`, `make eco-views` | the next metal-only change, given as patches with `ECO_PATCHES`, `ECO_CONFIG`, `ECO_DESIGN` and `ECO_LIMITS`: the patched sources, their synthesis, the spare-cell plan and the ECO on the routed layout in `build/eco/`, its sign-off run, own targets and views (the integration guide, section Spare cells) |
| `make grade-constraints` | the 1.1 GHz grade's functional constraints, written from `constraints/func.sdc` (`make grade-constraints-check` compares) |
| `make grade-timing`, `make grade-synth-timing` | the grade's failing endpoints of a routed layout, grouped by cone, and the same cones in a synthesis at 909 ps, in `build/grade/` (run 25) |
| `make grade-stages` | each cone's worst path at placement, after the tree and routed, at 909 ps (run 29) |
| `make wire-classes` | routed wire length by net class, of one layout or of two side by side, in `build/wire/` (run 26) |
| `make formal-tlb` | the proof of the translation sequencer's four uncovered lines (run 27) |
| `make formal-rmap-link` | the proof that the reverse map never selects a way other than 0 for a compare without its write, so that mutant 20 of the sign-off draw changes nothing (run 35); `make formal-rmap-link-fault` runs it on a copy with a deliberate bug, which must fail |
| `make retire-proof` | the proof that the retire stage equals release 1.2's, and its failure on a faulty copy, in `build/retire_proof/` |
| `make model` | the Murphi protocol models (outside CI, about ten minutes) |

Each stage is redone only when the content of its inputs changes. A layout
repeats byte for byte only at the thread count it was built with: `THREADS`
is 8 by default, the count of releases 2.0 to 2.2 (releases 1.1 and 1.2 were built at
4, their commits' default). Make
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
| `python3` (3.11 or newer, with venv) | pytest | the reference-model tests (CI), and the making of `build/python` below |
| `$PYTHON_EXE`, or `python3` where it is unset | klayout | the GDS merge |
| `build/python`, an environment that make makes from `python3` with venv | numpy, matplotlib and Pillow at the versions of `scripts/requirements-maps.txt`, which make installs from PyPI | the drop maps, the density picture and the routed picture |

`make signoff` and `make ci` check these first and stop within seconds,
naming each missing command or package with the install line for its
interpreter. The sign-off calls then make the maps' environment, in about 15
seconds, before the first layout stage (any target that draws makes it where
it is missing; `make maps-python` makes it alone), and make it again when the
list's content changes; `MAP_PYTHON=INTERPRETER` names an interpreter of your own
that holds those three packages instead, and then nothing is installed.
`.ci/run` installs pytest, the only package that CI needs beyond the
machine's tools.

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
| `eco/` | the metal-only ECO stage for the next functional change: make rules, spare-cell plan, routing script and own checks (release 1.2 used it) |
| `formal/` | the translation sequencer's and the reverse map link's proofs and their expected results |
| `signoff/` | the sign-off configurations at 1.0 GHz (`tl1_slice`), at the 1.1 GHz grade (`tl1_slice_1100mhz`) and of the wide-bank derivative (`tl1_slice_wide`), the locked limits, the feed points and the pending list |
| `runs/` | the table of runs, a record of each run that decided something, pictures and the sign-off record |
| `tools/` | everything that names the team tools |
| `ci/`, `.ci/` | the CI steps |
