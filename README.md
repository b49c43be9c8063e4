# Sharjah-MDA

Sharjah-MDA is the market-data aggregator of a low-latency trading NIC. Four feed decoders deliver normalized
updates. The block stamps each update with its receive time, merges it into the 64-byte book line of its
instrument in one of six slices of SRAM-backed merge lanes, and publishes every changed line with a 64-bit header
to the coherent link controller, where the trading host polls it. It is built in ASAP7 with RVT and LVT cells only,
at 1.15 GHz, as the partition `mda_slice` (placed six times) and the top `mda_top`.

![layout of mda_top: six slices in two columns around the spine](doc/images/mda_top.png)

**Status: not signed off.** The partition `mda_slice` passes the whole sign-off (SIGNOFF PASS, run G3, verdict
lines in `runs/signoff/mda_slice.txt`). The top `mda_top` has been through the whole sign-off (run G5 of commit
`137fe48`, verdict lines in `runs/signoff/mda_top.txt`) and ends in SIGNOFF OPEN: 24 checks pass, among them the
bench, coverage, mutants, equivalence, RTL, crossings, gate-level simulation, power, IR drop, the timing audit and
the levels check, and five fail only on items of `signoff/pending`. These are 197 router markers at the slices' pin
edges, with 27 markers of the DRC deck and 19 shorts among them, 68 scan-enable pins over the slew limit and one
port without its buffer, and one scan path 5.2 ps short of hold at FF. The RTL is frozen at commit `ec6e775` (the
specification, section RTL freeze).

## Targets and results

Measured on the final databases of both levels (the ECO stage of each), at SS 0.63 V 100 C for setup and at
SS and FF for hold, with 5% OCV and 10% on the typical-only SRAM views. Runs are named as in `runs/runs.rst`.

| target | requirement | `mda_slice` | `mda_top` | run |
|---|---|---|---|---|
| core clock | 1.15 GHz (869.55 ps) | setup +42.7 ps, hold +4.5 ps | setup +8.7 ps; hold -5.2 ps at FF on one scan path of 38,971 endpoints (pending) | G3, G5 |
| uncertainty, setup and hold | 26 ps and 8 ps | in the SDC, `sdc` passes | in the SDC, `sdc` passes | G3, G5 |
| port budgets | feeds 390 ps in, request 350 ps out, AXI4-Lite 870 ps, time of day 1.3 ns | - | in the SDC, `sdc` and `constrained` pass | G5 |
| SLVT instances | none | 0 | 0 | floorplan check |
| latency without contention | at most 16 core cycles | - | 16 cycles on every row and lane | bench `latency` |
| throughput | each lane one update per cycle | - | 4000 updates per 1000 cycles from four feeds | bench `workload` |
| partition starting utilization | 63% | 62.6% at the floorplan | - | floorplan check |
| channels between partitions | at most 12 um | - | 10.09 um | floorplan check |
| static IR drop | 2.5% per rail (0.5% slice, 2.0% top) | 0.46% | 1.10% on VDD, 1.29% on VSS | G3, G5 |
| router DRC | none | 0 | 197 markers at the slices' pin edges (pending) | G3; Tr11 |
| cells, as placed | about 318,000 | 35,220 each | 68,798 of its own, 280,118 in all (349,708 after routing) | floorplan check, against the plan's 276,348 |
| SRAMs | 192 | 32 each | 192 in all | floorplan check |
| M6 reserved for the top | a third of the tracks over the slices | 33.5% free | 28.8% open in the abstract (pending) | floorplan check |
| outline | about 1.8 times as tall as wide | 128.63 x 167.13 um | 336.15 x 601.56 um (1.79) | top floorplan |
| flat timing through the slice boundary | met | - | setup +75.6 ps, hold +114.6 ps across the boundary | `make checks` on Tr11 |
| scan chains | at most 800 flops, one clock each | 32 chains of 293 or 294 | 24 own chains of up to 770; all 216 shifted | `make checks` on Tr11 |

The slice is about 28,000 synthesized cells against the requirements' estimate of 48,000, because the RTL needs
about 9,400 flops where the estimate assumed 20,000 (runs, Trial synthesis and the lane count). Both levels use
RVT and LVT cells only.

Hand-off views: `make signoff` writes the slice's LEF (each M6 supply strap in 1.35 um pieces, for the top's drop
analysis, as the specification's Power grid section says) and Liberty per corner (`build/mda_slice/views/`), the GDS,
DEF, netlist and SPEF of both levels (`build/*/final/`), and the constraints by mode are in `constraints/`.
The pin order is set by `flow/mda_slice/floorplan.tcl` and `flow/mda_top/pins.tcl`.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, builds both levels
at full size through detailed routing, runs the early constraint checks on the placed databases, the flow gate
(unconstrained ends, illegal macros, open supplies, unrouted nets, router faults and negative slack unless
`signoff/pending` lists them), the floorplan and scan target check, and proves the last netlist of each level equal
to the RTL.

| command | what it does |
|---|---|
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off and the project's own checks |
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
