# Sharjah-MDA

Sharjah-MDA is the market-data aggregator of a low-latency trading NIC. Four feed decoders deliver normalized
updates. The block stamps each update with its receive time, merges it into the 64-byte book line of its
instrument in one of six slices of SRAM-backed merge lanes, and publishes every changed line with a 64-bit header
to the coherent link controller, where the trading host polls it. It is built in ASAP7 with RVT and LVT cells only,
at 1.15 GHz, as the partition `mda_slice` (placed six times) and the top `mda_top`.

![layout of mda_top: six slices in two columns around the spine](doc/images/mda_top.png)

**Status: signed off at both levels, release 1.0.** `make signoff` builds both levels from a clean checkout to
GDS and runs the whole sign-off of each. One such run of commit `08918f0` from a clean checkout, in one go, gave
SIGNOFF PASS for `mda_slice` (run G10, 28 checks) and for `mda_top` (run G11, 29 checks), with `signoff/pending`
empty, and every own check of the run passed. Its figures, and the GDS files of both levels bit for bit, equal
those of the first closing run (G8 and G9), whose verdict lines and report excerpts are in `runs/signoff/`. The
release bars pass at both levels on the closing databases (runs R1 and R2, `signoff run --release`). The commits
after `08918f0` change only the README, `doc/` and `runs/`, so the release commit rebuilds the same layouts.

The own checks of the closing run are flat timing across the hierarchy, scan shift through all 216 chains, the
four-state reset simulation on the RTL and the netlist, equivalence of both final netlists to the RTL, the IR
budget summed over both levels, the floorplan and scan target check, the flow gate at SS and FF, and the bad case
of every own script. The RTL is frozen at commit `ec6e775` (the specification, section RTL freeze). The records
are in `runs/signoff_runs.rst` and `runs/pin_access.rst`.

## Targets and results

Measured by sign-off on the final databases of the closing run (the ECO stage of each level), at SS 0.63 V 100 C
for setup and at SS and FF for hold, with 5% OCV and 10% on the typical-only SRAM views. Runs are named as in
`runs/runs.rst`: S35 and Tr13 are the layouts of the closing run, G8 and G9 their whole sign-off, and G10 and G11
the same from the one-go run.

| target | requirement | `mda_slice` | `mda_top` | run |
|---|---|---|---|---|
| core clock | 1.15 GHz (at most 869.565 ps; the SDC has 869.55 ps) | setup +22.1 ps, hold +2.7 ps | setup +5.0 ps, hold +2.1 ps | G8, G9 |
| uncertainty, setup and hold | 26 ps and 8 ps | in the SDC, `sdc` passes | in the SDC, `sdc` passes | G8, G9 |
| port budgets | feeds 390 ps in, request 350 ps out, AXI4-Lite 870 ps, time of day 1.3 ns | - | in the SDC, `sdc` and `constrained` pass | G9 |
| SLVT instances | none | 0 | 0 | floorplan check, G8, G9 |
| latency without contention | at most 16 core cycles | - | 16 cycles on every row and lane | G9 bench `latency` |
| throughput | each lane one update per cycle | - | 4000 updates per 1000 cycles from four feeds | G9 bench `workload` |
| partition starting utilization | 63% | 62.6% at the floorplan | - | floorplan check |
| channels between partitions | at most 12 um | - | 10.09 um | floorplan check |
| static IR drop | 2.5% per rail, summed over the levels | 0.46% on VDD, 0.44% on VSS (share 0.5%) | 1.10% on VDD, 1.29% on VSS (share 2.0%); 1.56% and 1.73% summed with the slice | G8, G9, `make ir-budget` |
| router DRC | none | 0 | 0 after the ECO | S35, Tr13 |
| DRC, LVS | clean | pass | pass | G8, G9 |
| cells, as placed | about 318,000 (corrected plan 276,348) | 34,999 each | 67,677 of its own, 277,671 in all | floorplan check |
| SRAMs | 192 | 32 each | 192 in all | floorplan check |
| M6 reserved for the top | a third of the tracks over the slices | 870 of 2,611 tracks open in the abstract (33.3%) | unused, the top's buses stay in the spine | floorplan check |
| die area | at most 21,498 um2 and 202,215 um2 | 21,498 um2 (128.63 x 167.13 um) | 202,214 um2 (336.15 x 601.56 um, 1.79 tall) | G8, G9 `goals` |
| flat timing through the slice boundary | met | - | met; across the boundary setup +80.8 ps, hold +128.8 ps | `make checks` of the closing run |
| scan chains | at most 800 flops, one clock each | 32 chains of 293 or 294 | 24 own chains of up to 770; all 216 shifted | `make checks` of the closing run |

The slice is about 28,000 synthesized cells against the requirements' estimate of 48,000, because the RTL needs
about 9,400 flops where the estimate assumed 20,000. The estimates are corrected in the specification's section
Sizes and margins, with the requirements' figures beside them. Both levels use RVT and LVT cells only.

What changed to reach this, from run G5, is recorded in `runs/pin_access.rst` and the specification:

- The slice's pins stand on every second M4 and M6 track, because a line end's keep-out reaches past the minimum
  spacing and left the router no clean way into pins on every track. The slice's abstract is cut back from its
  pins and closed on the other layers along the pin edge, and the top keeps its wires off the slices. The top's
  first detailed route has no violation.
- Every port has a buffer that later repairs keep, and the `scan_en` tree is built in placement from leaf buffers
  by place and then held, as a clock tree is.
- The top's ECO repairs hold to 7 ps, routes again only what changed since its last route, and takes a second round
  on the router's last markers.

Nothing is on the pending list. These weaknesses are known and stay as they are:

- The top's setup margin at SS is +5.0 ps (G9). The ECO's hold repair at a 7 ps margin adds about 2,200 buffers at
  the ingress, and the setup rounds after it win the slack back.
- The abstract opens 870 of the slice's 2,611 M6 tracks (33.32%), which the floorplan check takes as a third to the
  nearest whole track. A strict third is 870.3 tracks, and reserving more failed the slice's global route.
- Sign-off's DRC deck runs on a sample of windows (415 of 2,074 at the top in G9), as the command does for a design
  of this size.
- The top's SPEF holds no coupling capacitance, because the router's extraction of the top gives every
  capacitance to ground (`tools/README.rst`, Extraction).
- The flow gate judges hold at FF only. At SS the flow's port delays, which sign-off replaces by its own model,
  read hold 5.8 ps short on feed inputs that sign-off passes at both corners.
- CI (`.ci/run`) was not run again on a clean clone of the release commit. Its steps ran within the closing run,
  except `make early`, which was run on the closing run's placed databases and passed.

Limits: the locked limits were copied in unchanged. No limit misstates the requirements. The lock's `cells`
figures are ceilings for the size check, twice each level's estimate, and the placed count is held to the corrected
plan by the floorplan check.

Hand-off: `make handoff` writes the views of both levels from the final databases into `build/handoff/`, with a
manifest of every file's checksum. It holds the slice's abstract LEF, GDS, Liberty at SS, TT and FF, netlist and
SPEF per corner, the top's GDS with the slices merged, netlist and SPEF per corner, the SDC of each mode, the
set-up script that keeps SLVT cells out, and the pin order of each level. The integration notes are in
`doc/integration.rst`. The memories are empty cells in the GDS, because the kit ships no layout for them.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, builds both levels
at full size through detailed routing and the ECO, runs the early constraint checks on the placed databases, the
flow gate (unconstrained ends, illegal macros, ports without their buffer, open supplies, unrouted nets, router
faults, setup at SS and hold at FF, unless `signoff/pending` lists them), the floorplan and scan target check, and
proves the last netlist of each level equal to the RTL. It also runs the bad cases of the abstract cut, the IR
budget and the hand-off scripts, each of which must fail.

| command | what it does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off of each (recording its figures in `runs/signoff.csv`), the project's own checks and the hand-off |
| `make handoff` | the views of both levels and the manifest, from the final databases |
| `make model` | the protocol models of the message flow and the merge lane (outside CI) |
| `make checks` | flat timing across the hierarchy, scan shift through every chain, four-state reset simulation, equivalence, the IR drop of both levels summed on each rail |
| `make route-slice`, `make route-top` | one level through detailed routing; each stage saves its database |

The project needs the machine's sign-off command `signoff` (the project's sign-off; its configuration is in
`signoff/`), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, the
open OpenROAD, OpenSTA and KLayout, Verilator 5, Python 3, Tcl, and the ASAP7 platform of the installed
OpenROAD flow scripts (`$FLOW_HOME`). The protocol models need Debian's `rumur`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/slice.f` and `rtl/top.f` list it; `rtl/macros/` holds the SRAM models |
| `tb/`, `model/ref/` | the self-checking testbenches of the top and the slice, and the reference model |
| `model/murphi/` | the protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's set |
| `flow/` | the technology set-up, the Tcl flow library, stage scripts and per-block set-up, floorplan, clock and ECO files |
| `tools/` | how each tool is called, the synthesis script and the equivalence jobs |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked targets and the pending list |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must fail on |
