# Sharjah-MDA

Sharjah-MDA is the market-data aggregator of a low-latency trading NIC. Four feed decoders deliver normalized
updates. The block stamps each update with its receive time, merges it into the 64-byte book line of its
instrument in one of six slices of SRAM-backed merge lanes, and publishes every changed line with a 64-bit header
to the coherent link controller, where the trading host polls it. It is built in ASAP7 with RVT and LVT cells only,
at 1.15 GHz, as the partition `mda_slice` (placed six times) and the top `mda_top`.

![layout of mda_top: six slices in two columns around the spine](doc/images/mda_top.png)

## Releases

| release | commit | what it changed | sign-off runs |
|---|---|---|---|
| 1.0 | `08918f0` | the block, both levels built from the RTL | G10 (slice) and G11 (top), the one-go `make signoff`; release runs R1 and R2 |
| 1.1 | `5725231` | four feed counters (`FEED0_ACCEPTED` to `FEED3_ACCEPTED`) as a functional ECO on the routed top of 1.0, layout E14 | G15 (E14 of `0bd914e`); one-go G16 and G17; release run R3 |
| 1.2 | `2b441f1` | the slice's M6 reservation: each band's blockage grows into the room beside it that the slice keeps free of metal, and the abstract opens that room; the top is E14 as it is | G19 (slice); G20 (top, failed its frozen check, see below); release runs R4 (slice) and R5 (top), both whole runs |

**Status of release 1.2:** signed off, with one item of the command's own on the pending list. The revised slice
passed its whole run G19 (29 checks) and its release run R4 (30 checks, `lock` and `record` among them) with G10's
figures in every digit, no cell added, removed, resized or moved and no net rerouted. Release 1.2's top, E14 over
the revised slice, passed its release run R5 (31 checks, `levels` and `record` among them) with R3's figures in
every digit. The floorplan check counts 881 of the 2,611 M6 tracks over the slice for the top's wires, in the
slice's database and in its abstract under E14 (at least 871). The own checks on release 1.2 pass: flat timing,
scan shift through all 216 chains, the reset simulation, equivalence of both levels, the summed IR budget (1.56%
and 1.73%), both flow gates, and the checks that the revised slice differs from release 1.0's only in its M6
blockages and that the top's DEF and GDS are E14's. `make handoff` writes release 1.2's views. The top's whole run
G20 failed its frozen check, because sign-off stops a frozen check whose start is the final layout itself and
release 1.2's top is E14 byte for byte. The top now freezes its ports, netlist and clock tree against E14's
netlist, and `make m6-top-same` holds the rest, which `signoff/pending` lists as the command's limit. Releases
1.0 (G10, G11, R1, R2) and 1.1 (G15, R3) stay signed off, and their DEF and GDS files rebuild byte for byte from
commit `243fbc8` (`runs/m6_reservation.rst`).

Release 1.1 adds four read-only counters of the transfers on each feed port (the interface specification, section
Register map) as a functional ECO on the routed top of release 1.0. Release 1.0 still builds exactly as it was: the
change stands as an RTL patch and a testbench patch in `eco/`, which make applies to a copy of the sources, and the
ECO is a scripted stage on the released top's routed database (`flow/mda_top_eco/`). The new cells are red in the
picture of the north strip below, where the register file's region holds the counters, their copies and the new
read multiplexer. Release 1.1's whole sign-off G15 passed 30 checks, and its one-go `make signoff` of commit
`5725231` (G16 and G17) rebuilt the GDS of both releases byte for byte in 113 minutes; `make signoff-release11`
runs it again.

![north strip of the ECO's top: the new cells in red](doc/images/mda_top_eco_north.png)

## Targets and results

Measured by sign-off at SS 0.63 V 100 C for setup and at SS and FF for hold, with 5% OCV and 10% on the
typical-only SRAM views. Runs are named as in `runs/runs.rst`. The slice of releases 1.0 and 1.1 was signed off in
G10 (the one-go run of commit `08918f0`); release 1.2's slice (G19, and the release run R4) has G10's figures in
every digit, since no cell or wire of it changed. G15 is the whole sign-off of the ECO's top, layout E14 of commit
`0bd914e`, R5 the release run of release 1.2's top (E14 over the revised slice), and G11 that of release 1.0's top.

| target | requirement | `mda_slice` (G10; G19, R4) | `mda_top`, releases 1.1 and 1.2 (G15; R5) | `mda_top`, release 1.0 (G11) |
|---|---|---|---|---|
| core clock | 1.15 GHz (at most 869.565 ps; the SDC has 869.55 ps) | setup +22.1 ps, hold +2.7 ps | setup +10.3 ps at SS, +144.3 ps at TT, +203.1 ps at FF; hold +7.2 ps at SS, +3.0 ps at FF | setup +5.0 ps, hold +2.1 ps |
| uncertainty, setup and hold | 26 ps and 8 ps | in the SDC, `sdc` passes | in the SDC, `sdc` passes | in the SDC, `sdc` passes |
| port budgets | feeds 390 ps in, request 350 ps out, AXI4-Lite 870 ps, time of day 1.3 ns | - | in the SDC, `clocks` passes (port skew 24.9 ps against 43.5 ps on `core_clk`) | in the SDC, `clocks` passes |
| SLVT instances | none | 0 | 0 | 0 |
| latency without contention | at most 16 core cycles | - | 16 cycles, bench `latency` | 16 cycles |
| throughput | each lane one update per cycle | - | 4000 updates per 1000 cycles, bench `workload` | 4000 |
| static IR drop | 2.5% per rail, summed over the levels | 0.46% on VDD, 0.44% on VSS (share 0.5%) | 1.10% on VDD, 1.29% on VSS (share 2.0%); 1.56% and 1.73% summed with the slice (`make ir-budget`) | 1.10% and 1.29% (share 2.0%) |
| router DRC | none | 0 | 0 after the last route | 0 |
| DRC, LVS | clean | pass | pass | pass |
| frozen start | release 1.1: release 1.0's top; release 1.2: the released slice and E14 | release 1.2: ports, pins, pin order, outline, netlist, clock tree, placement, base layers and wires on M1 to M6 unchanged; no cell added, removed, resized or moved, no net rerouted | release 1.1: 1,614 cells added (goal 3,000), 273 removed (goal 800), 0 moved; release 1.2: ports, netlist and clock tree unchanged, no cell added, removed or resized, DEF and GDS equal to E14's | - |
| cells | about 318,000 placed (corrected plan 276,348) | 41,518 each, final | 95,951 final (94,610 + 1,614 − 273) | 94,610 final |
| SRAMs | 192 | 32 each | 192 in all | 192 in all |
| M6 reserved for the top | at least a third of the tracks over the slices, 871 of 2,611 | release 1.2: 881 in the slice's blockages and in its abstract; releases 1.0 and 1.1: 862 and 829 | as the slice; E14 routes no wire in the bands | as the slice |
| die area | at most 21,498 um2 and 202,215 um2 | 21,498 um2 | 202,214 um2 (unchanged) | 202,214 um2 |
| flat timing through the slice boundary | met | - | met; across the boundary setup +80.8 ps, hold +128.8 ps | met |
| scan chains | at most 800 flops, one clock each | 32 chains of 293 or 294 | 24 own chains of up to 800, all 216 shifted | up to 770 |

## Release 1.1

The change was specified first (the interface specification and the specification's section Release 1.1: feed
counters) and reviewed before any patch was written. The review's nine findings, five of them serious, are rows E1
to E9 of `doc/design_review.rst`, each with its fix and the run or test that covers it; two faults found later by
runs on the ECO's layout are rows E10 and E11. The RTL patch adds four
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
  beside their port buffers, and a new cell on a start net of an output port's path beside that net's driver;
- gives the new flops a clock branch of their own, so that one start leaf net gains one buffer input, and hangs the
  four event flops, which are port registers, on the start leaf nearest to them (E10);
- joins the new flops to the chains in runs, 128 `axi_clk` flops into `scan_in[192]` (694 flops) and 132
  `core_clk` flops into `scan_in[214:210]` (800 flops at most);
- repairs the new cones on the placement's estimate, routes, repairs hold at FF in both modes and setup at SS as
  the release's ECO does, and routes again in up to six rounds; after the last hold repair it takes out the
  patch's hold buffers on start paths that hold at FF passes without (29 in E14), then closes setup with the hold
  checks kept, and last buffers the nets over their slew limit and routes them (E13);
- puts a repeater under each feed valid pin, which drives the 39 to 61 um of wire to the port's buffer in place
  of the port driver that sign-off assumes (E14).

Its sign-off configuration `signoff/mda_top_eco.toml` includes the locked limits and freezes ports, pins, pin
order, outline and the placement of every start cell against the release's final DEF, with goals on the frozen
figures derived in the specification (cells added at most 3,000, removed at most 800, moved 0).

## Release 1.2

The requirements reserve a third of the M6 tracks over each slice for the top's crossbar and publish buses. The
released slice's abstract opens only its 15 band blockages, and the top's router keeps 0.072 um (the wide-metal
spacing) from the abstract's obstructions, so it can use 829 of the 2,611 tracks, where 871 are a third. Release
1.0's floorplan check counted 870 lines a quarter pitch off the tracks, without the spacing (design review, row
M1). The slice's own router keeps its wires 0.072 um from each blockage too, so the room beside each band edge was
left to neither level.

Release 1.2 grows each band's blockage on a copy of the released slice's final database up to 0.072 um from the
nearest M6 shape of the slice, by 7 to 57 nm at an edge, and writes the abstract with each band opened by 0.072 um
on each side (`flow/mda_slice_m6/`). The top's router can then use 881 tracks (33.7%), and the floorplan check
counts 881 at both levels. No net is routed again: the stage's DEF equals the released one but for its 15 M6
blockages, and the revised slice's GDS, netlist, parasitics and Liberty views are release 1.0's byte for byte. The
top of release 1.2 is E14 as it is, signed off over the revised slice's views, with its GDS merged with the
revised slice's. The survey (`scripts/m6_track_use.py`) that finds the room also checks the result. The plan, its
two reviews (rows M1 to M11 of `doc/design_review.rst`) and the first form, which rerouted seven nets and gave the
top's router one track, are in the specification's section Release 1.2 and in `runs/m6_reservation.rst`.

![the slice's M6: wires in grey, bands in blue, the room that each band grows by in red and the abstract's opening beside it in orange](doc/images/mda_slice_m6.png)

The picture is written by `make final-m6`; at this scale the room and the openings are lines a few pixels wide,
and `runs/m6_reservation.rst` shows one band edge at full width.

## Open items and known weaknesses

- Release 1.2's top is E14 byte for byte, and sign-off stops a frozen check whose start is the final layout itself
  ("frozen.start is the final layout itself", run G20). Its configuration therefore freezes ports, netlist and
  clock tree against E14's final netlist (cells added, removed and resized at 0), and `make m6-top-same`, which
  compares its DEF and GDS with E14's, stands in for the freeze of placement, base layers, pins, pin order,
  outline and wires. The item stands on `signoff/pending` as the command's limit (`m6_top_frozen_layout`).
- The one-go `make signoff` of release 1.2 from a clean checkout was not run in this release. Its steps ran one by
  one in the development build: releases 1.0 and 1.1 rebuilt from commit `243fbc8` byte for byte, then the stage,
  G19, R4, G20, R5, the own checks and the hand-off. CI ran the stage, its gate and checks on a clean clone.
- Margins are thin: setup +10.3 ps at SS and hold +3.0 ps at FF at the top, hold +2.7 ps at FF in the slice.
- The flow's own hold repair in the shift mode read start input paths up to 11.2 ps short after the trim of E12,
  where sign-off's shift mode passed them; the cause was not found. The trim of E14 therefore runs after the last
  hold repair, and the flow gate and sign-off judge hold after it in both modes.
- The route step's own timing report reads the constraints before the extraction, so its port budgets count from a
  register other than the one nearest the mean, and on E14 it reads setup 2.6 ps short where the flow gate, which
  reads them again after the extraction, reads +6.3 ps and sign-off +10.3 ps. The gate is the flow's judge.
- The router's detailed route of the ECO's changes can converge slowly at the corner of the spine and the north
  strip (x 200 to 252 um, y 550 to 565 um): E9's routes took up to six rounds there, E10's ended in the first
  round of each step but lengthened one start net from 64 to 92 um (fixed by the slew step), and E11a and E12c
  ended with 4,816 and 12 markers.
- The flow's repair steps of release 1.0 read the constraints before the extraction, so their port budgets count
  from a register up to 13 ps off the mean; the ECO's steps read them again after it.
- Sign-off's DRC deck runs on a sample of windows, as the command does for a design of this size.
- The floorplan check's routing layer item walks placed databases only, so release 1.2's routed databases are held
  to its M6 item alone (`make check-floorplan-m6`).
- The hand-off SPEF of the top is release 1.1's, extracted with release 1.0's slice abstract, which differs from
  release 1.2's in its M6 obstructions alone; the top's nets do not cross the slices outside the pin strips.
- CI takes 58 minutes on a quiet machine (3,456 s, commit `2b441f1`), over the requirements' 30 minutes: the
  full-size flow chain at pinned thread counts is about 56 minutes of it, and release 1.2 adds under a minute beside the
  ECO (see the test command below). The released top's flow took 6 minutes longer than in the run of `7337d6d`,
  for the same DEF, and the cause was not found.
- The placement script of release 1.0 walks the `scan_en` tree three times, before the placement's buffers are
  removed, after the port buffer goes in and after the leaf buffers are built. Each walk sees a different tree, so
  the three are kept.

Limits: the locked limits were copied in unchanged, and the configurations of the ECO and of release 1.2 include
their level's. No limit misstates the requirements.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the slice and on release 1.1's
top, builds both levels and the ECO at full size through detailed routing, and release 1.2's slice stage on the
routed slice. It runs the early constraint checks on the placed databases (the ECO's patch too), the flow gate on
each level's last routed stage and on the slice's M6 stage (unconstrained ends, illegal macros, ports without their
buffer, open supplies, unrouted nets, router faults, setup at SS and hold at FF, unless `signoff/pending` lists
them), the floorplan and scan target check, the M6 reservation on the revised slice's database and on E14 with
its new abstract, proves the last netlist of the slice and of the ECO equal to their RTL, and runs the wrap run and
the bad cases of the own scripts.

CI ran `.ci/run` on a clean clone of commit `2b441f1` (release 1.2; the later commits change records,
documents, and the floorplan check, which counts each slice master's M6 tracks once instead of once a copy, with
the same counts in `make check-floorplan-m6` and its bad cases) with an empty HOME, alone on a machine of 15 cores and 47 GB, and passed in 3,456 s (58 minutes). The
slice took 11.7 minutes, with the sign-off command's bench, coverage and mutant checks of both levels beside it for
8, the released top 25.4 and the ECO's patch 8.9. The ECO's repair and routing then took 9.7 minutes, with every
check that needs no routed ECO running beside them, release 1.2's slice stage, its flow gate and its survey checks
among them (under a minute), and the ECO's flow gate and equivalence and the M6 floorplan check on E14 took 1.8
minutes after it. The ECO's `7_eco.def` and the stage's `7_m6.def` came out equal to the development build's. The
clean clone of commit `7337d6d` (release 1.1) had passed in 2,938 s on the same machine, with the released top in
19.5 minutes. The top's flow wrote the same DEF in both runs, and its two route steps of the release's own ECO took
19 minutes this time. The cause of the 6 minutes was not found, and nothing else ran on the machine. Each level's
thread count is pinned, so that every run repeats the release's databases bit for bit, and the checks that the
requirements put in CI need the full-size layouts, which are built one after the other (the top needs the slice's
views, the ECO the top's routed database). CI therefore stays over the requirements' 30 minutes, and no check was
dropped to shorten it.

| command | what it does |
|---|---|
| `make signoff` | release 1.2 from a clean checkout: releases 1.0 and 1.1 of both levels, the slice's M6 stage, the whole sign-off of both levels of release 1.2 (recording their figures in `runs/signoff.csv`), the own checks on its layout and the hand-off |
| `make signoff-release11` | the whole sign-off of release 1.1 (the slice and the ECO's top) and the own checks on the ECO's layout |
| `make signoff-release-top` | the whole sign-off of release 1.0's top |
| `make release12` | the slice's M6 stage, its views, GDS and pictures, and the top's GDS merged with the revised slice |
| `make handoff` | release 1.2's views: the revised slice's abstract, Liberty, GDS, netlist and SPEF, and the ECO's top views (GDS with the revised slices merged, netlist, SPEF per corner with coupling capacitance, SDC by mode), with the manifest |
| `make eco-top`, `make eco-final` | the released top through its own ECO stage and then the functional ECO, and the ECO's final views and pictures |
| `make checks-eco`, `make checks-m6` | flat timing, scan shift, reset simulation, equivalence and IR budget on release 1.1's and on release 1.2's layout |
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
| `flow/` | the technology set-up, the Tcl flow library, stage scripts and per-block set-up, floorplan, clock and ECO files; `flow/mda_top_eco/` the functional ECO of release 1.1, `flow/mda_slice_m6/` the slice's M6 stage of release 1.2 |
| `mk/` | the make rules of the releases' stages, the own checks, the hand-off and the models |
| `tools/` | how each tool is called, the synthesis script and the equivalence jobs |
| `scripts/` | the project's own checks, the ECO's cone finder and the survey of the slice's M6 bands |
| `signoff/` | the sign-off configurations, the locked targets and the pending list |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must fail on |
