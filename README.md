# Sharjah-MDA

Sharjah-MDA is the market-data aggregator of a low-latency trading NIC. Four feed decoders deliver normalized
updates. The block stamps each update with its receive time, merges it into the 64-byte book line of its
instrument in one of six slices of SRAM-backed merge lanes, and publishes every changed line with a 64-bit header
to the coherent link controller, where the trading host polls it. It is built in ASAP7 with RVT and LVT cells only,
at 1.15 GHz, as the partition `mda_slice` (placed six times) and the top `mda_top`.

![layout of mda_top: six slices in two columns around the spine](doc/images/mda_top.png)

Release 1.1 adds four read-only counters of the transfers on each feed port (`FEED0_ACCEPTED` to
`FEED3_ACCEPTED`, the interface specification, section Register map) as a functional ECO on the routed top of
release 1.0. The slice is release 1.0's, unchanged. Release 1.0 still builds exactly as it was: the change stands
as an RTL patch and a testbench patch in `eco/`, which make applies to a copy of the sources, and the ECO is a
scripted stage on the released top's routed database (`flow/mda_top_eco/`). The new cells are red in the picture
of the north strip below, where the register file's region holds the counters, their copies and the new read
multiplexer.

![north strip of the ECO's top: the new cells in red](doc/images/mda_top_eco_north.png)

**Status of release 1.1:** not signed off. The ECO's whole sign-off (run G12, commit `6429854`) ended SIGNOFF OPEN (29 checks passed, `clocks` open), with one item of
the pending list failing: the port skew of the four new event flops (below). Every other check of G12 passed,
among them setup (+1.0 ps at SS) and hold (+3.0 ps), routing, LVS, IR drop, power, gate-level simulation,
equivalence, mutants and the frozen start. The own checks on the ECO's layout pass or stand on the pending list:
scan shift through all 216 chains, the reset simulation on the patched RTL and the ECO's netlist, equivalence of the
ECO's netlist with the patched RTL, and flat timing, which reads one output 2.4 ps short (pending). `make handoff`
writes release 1.1's views. Release 1.0 (G10, G11, R1, R2) stays signed off, and `make signoff-release-top`
runs its top's sign-off again.

## Targets and results

Measured by sign-off at SS 0.63 V 100 C for setup and at SS and FF for hold, with 5% OCV and 10% on the
typical-only SRAM views. Runs are named as in `runs/runs.rst`. The slice of release 1.1 is release 1.0's, signed off
in G10 (the one-go run of commit `08918f0`). G12 is the whole sign-off of the ECO's top, layout E9 of commit
`6429854`, and G11 that of release 1.0's top.

| target | requirement | `mda_slice` (G10) | `mda_top`, release 1.1 (G12) | `mda_top`, release 1.0 (G11) |
|---|---|---|---|---|
| core clock | 1.15 GHz (at most 869.565 ps; the SDC has 869.55 ps) | setup +22.1 ps, hold +2.7 ps | setup +1.0 ps, hold +3.0 ps | setup +5.0 ps, hold +2.1 ps |
| uncertainty, setup and hold | 26 ps and 8 ps | in the SDC, `sdc` passes | in the SDC, `sdc` passes | in the SDC, `sdc` passes |
| port budgets | feeds 390 ps in, request 350 ps out, AXI4-Lite 870 ps, time of day 1.3 ns | - | in the SDC; port skew open for the four event flops (62.9 ps, window 43.5 ps) | in the SDC, `clocks` passes |
| SLVT instances | none | 0 | 0 | 0 |
| latency without contention | at most 16 core cycles | - | 16 cycles, bench `latency` | 16 cycles |
| throughput | each lane one update per cycle | - | 4000 updates per 1000 cycles, bench `workload` | 4000 |
| static IR drop | 2.5% per rail, summed over the levels | 0.46% on VDD, 0.44% on VSS (share 0.5%) | 1.10% on VDD, 1.29% on VSS (share 2.0%); 1.56% and 1.73% summed with the slice (`make ir-budget`) | 1.10% and 1.29% (share 2.0%) |
| router DRC | none | 0 | 0 after the last route | 0 |
| DRC, LVS | clean | pass | pass | pass |
| frozen start (release 1.0's top) | pins, pin order, outline, every start cell in place | - | ports, pins, pin order, outline and placement unchanged; 1,807 cells added (goal 3,000), 273 removed (goal 800), 0 moved | - |
| cells | about 318,000 placed (corrected plan 276,348) | 41,518 each, final | 96,144 final (94,610 + 1,807 − 273) | 94,610 final |
| SRAMs | 192 | 32 each | 192 in all | 192 in all |
| M6 reserved for the top | at least a third of the tracks over the slices | 870 of 2,611 in the abstract, a third is 870.33 (pending) | as the slice | as the slice |
| die area | at most 21,498 um2 and 202,215 um2 | 21,498 um2 | 202,214 um2 (unchanged) | 202,214 um2 |
| flat timing through the slice boundary | met | - | across the boundary setup +80.8 ps, hold +128.8 ps; at the feed 2 ready output 2.4 ps short (pending) | met |
| scan chains | at most 800 flops, one clock each | 32 chains of 293 or 294 | 24 own chains of up to 800, all 216 shifted | up to 770 |

## Release 1.1

The change was specified first (the interface specification and the specification's section Release 1.1: feed
counters) and reviewed before any patch was written. The review's nine findings, five of them serious, are rows E1
to E9 of `doc/design_review.rst`, each with its fix and the run or test that covers it. The RTL patch adds four
one-input event counters and their `axi_clk` copies in the register file. The testbench patch, written from the
specification by another author, adds the runs `feed_counters` and `feed_counters_reset` beside the release's
twelve (an extra bench of the sign-off configuration, since the bench holds twelve runs at most) and checks every
read of the four registers against the reference model. The wrap at 2^32 is tested by `make eco-wrap`, whose own
build of the testbench loads the count registers just below it, since traffic would take 3.7 s of core time to get
there and no sign-off run may reach inside the design. `make eco-wrap-bad` shows that run failing on a count that
stops at 2^32 − 1.

The logic change is found by `scripts/eco_cones.py` from the patched RTL's synthesis with the release's script:
260 new registers, the 32 read data registers as changed ones, and 754 gates in their cones. The ECO (records in
`runs/eco_patch.rst` and `runs/eco_extraction.rst`):

- copies the cones into the released routed database and removes the 273 start cells that the old read
  multiplexer left without a load; `signoff/mda_top_eco.removed.toml` names them for the placement freeze, and
  `make eco-removed-check` fails if the patch removes any other;
- places the new cells in the register file's region with every start cell locked, the feed ports' event gates
  beside their port buffers;
- gives the new flops a clock branch of their own, so that one start leaf net gains one buffer input;
- joins the new flops to the chains in runs, 128 `axi_clk` flops into `scan_in[192]` (694 flops) and 132
  `core_clk` flops into `scan_in[214:210]` (800 flops at most);
- repairs the new cones on the placement's estimate, routes, repairs hold at FF in both modes and setup at SS as
  the release's ECO does, and routes again in up to six rounds.

Its sign-off configuration `signoff/mda_top_eco.toml` includes the locked limits and freezes ports, pins, pin
order, outline and the placement of every start cell against the release's final DEF, with goals on the frozen
figures derived in the specification (cells added at most 3,000, removed at most 800, moved 0).

## Open items and known weaknesses

- Port skew of the four event flops (pending row `mda_top_eco:clocks:port_skew*`): they are port registers on
  the feed valid ports, and their clock on the ECO's own branch arrives 62.9 ps after the port registers' mean
  against a window of 43.5 ps (E8, the same branch in E9). Hanging them on a start leaf near the register file's
  region would close it, at the cost of a few ps on that leaf's start registers. This is the one sign-off miss of
  release 1.1, so release 1.1 is not signed off, and `signoff run --release` on the ECO's configuration cannot pass
  while the item is open.
- Flat timing across the hierarchy (pending row `flat_timing_setup`) reads setup 2.4 ps short from feed 2's ready
  flop to `feed2_ready`, a port budget counted from the mean clock arrival that the new flops moved. Sign-off's own
  timing of the top passes that output.
- The top's setup margin at SS is +1.0 ps (G12), on the feed 3 paths. The event gate adds load to the held port
  buffer of `feed3_valid`, and the new flops moved the port budgets' mean-arrival reference (`runs/eco_patch.rst`,
  E7 and E8). A cleaner fix would let the event gate read the start's own accept gate.
- `make signoff` of the final commit did not run from a clean checkout in one go. A one-go run of commit `6ba89ab`
  was stopped at its ECO, because that commit's ECO left the misses that E9 mends. G12 ran in the development
  build, whose release 1.0 databases are the one-go run G10 and G11 of commit `08918f0` (the same inputs), and whose
  ECO, final views and own checks were built by the final commit's make targets.
- The router's detailed route of the ECO's changes converges slowly at the corner of the spine and the north strip
  (x 200 to 208 um, y 559 to 563 um), oscillating between a few and several hundred markers; the route steps take up
  to six rounds to reach zero.
- The flow's repair steps of release 1.0 read the constraints before the extraction, so their port budgets count
  from a register up to 13 ps off the mean; the ECO's steps read them again after it.
- Sign-off's DRC deck runs on a sample of windows, as the command does for a design of this size.

Items that wait for the slice's next rebuild, since the slice and the release's flow scripts stay frozen:

- The floorplan check now holds the M6 reservation to at least a third of the tracks. The frozen slice opens 870
  of 2,611 (a third is 870.33), so `floorplan_m6_reservation` stands on the pending list.
- The comment above the slice's pin placement in `flow/mda_slice/floorplan.tcl` still says that the pins stand
  on every M4 track; they stand on every second one.
- In `flow/mda_top/eco.tcl` the places file is written by the same three lines at the start of the ECO and at the
  end of each route (a small proc beside `cell_places` in `flow/lib/eco.tcl` would serve both); the drivers of a
  net are found three times over (the release loop in `repair_nets_alone`, `hold_buffer_tree` and the removal list
  in `flow/mda_top/place.tcl`); and that placement script walks the `scan_en` tree three times in a row.

Limits: the locked limits were copied in unchanged and the ECO's configuration includes the top's. No limit
misstates the requirements.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the slice and on release 1.1's
top, builds both levels and the ECO at full size through detailed routing, runs the early constraint checks on
the placed databases (the ECO's patch too), the flow gate on each level's last routed stage (unconstrained ends,
illegal macros, ports without their buffer, open supplies, unrouted nets, router faults, setup at SS and hold at
FF, unless `signoff/pending` lists them), the floorplan and scan target check, proves the last netlist of the slice
and of the ECO equal to their RTL, and runs the wrap run and the bad cases of the own scripts. CI was measured on a clean clone of commit `6ba89ab`, the ECO of E8 with the earlier gate, by `.ci/run` with an
empty HOME: 4,631 s (77 min), with a `make signoff` run and a development ECO sharing the machine for most of
it. It failed only `gate-eco`, on the two slack items that the later commits mend (E9), and every other step passed.
The chain of flows sets the time: the slice (about 10 minutes), the released top (about 17) and the ECO (about 35,
most of it in the router's rounds at the spine's north end) run one after another, while the bench, coverage and
mutant checks run beside them and the checks after them run four at a time. CI is therefore over the requirements'
30 minutes by about the ECO's length, and no check was dropped to shorten it. The final commit was not measured
again.

| command | what it does |
|---|---|
| `make signoff` | release 1.1 from a clean checkout: release 1.0 of both levels, the ECO, the whole sign-off of the slice and of the ECO's top (recording their figures in `runs/signoff.csv`), the own checks on the ECO's layout and the hand-off |
| `make signoff-release-top` | the whole sign-off of release 1.0's top |
| `make handoff` | the slice's views and the ECO's top views (GDS with the slices merged, netlist, SPEF per corner with coupling capacitance, SDC by mode) with the manifest |
| `make eco-top`, `make eco-final` | the released top through its own ECO stage and then the functional ECO, and the ECO's final views and pictures |
| `make checks-eco` | flat timing, scan shift, reset simulation, equivalence and IR budget on the ECO's layout |
| `make model` | the protocol models (outside CI) |

The project needs the machine's sign-off command `signoff` (the project's sign-off; its configuration is in
`signoff/`), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, the
open OpenROAD, OpenSTA and KLayout, Verilator 5, Python 3, Tcl, `patch`, and the ASAP7 platform of the installed
OpenROAD flow scripts (`$FLOW_HOME`). The protocol models need Debian's `rumur`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file; `rtl/slice.f` and `rtl/top.f` list it; `rtl/macros/` holds the SRAM models |
| `eco/` | the RTL and testbench patches of release 1.1 |
| `tb/`, `model/ref/` | the self-checking testbenches of the top and the slice, and the reference model |
| `model/murphi/` | the protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's set |
| `flow/` | the technology set-up, the Tcl flow library, stage scripts and per-block set-up, floorplan, clock and ECO files; `flow/mda_top_eco/` the functional ECO |
| `tools/` | how each tool is called, the synthesis script and the equivalence jobs |
| `scripts/` | the project's own checks and the ECO's cone finder |
| `signoff/` | the sign-off configurations, the locked targets and the pending list |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must fail on |
