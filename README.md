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

**Status of release 1.1:** signed off. The ECO's whole sign-off (run G15, layout E14, commit `0bd914e` with the
pending list of `5725231`) ended SIGNOFF PASS: 30 checks passed, and setup, hold, port skew, electrical limits,
routing, DRC, LVS, IR drop, power, gate-level simulation, equivalence, mutants, the frozen start and the goals
all pass. The own checks on the ECO's layout pass: scan shift through all 216 chains, the reset simulation on the
patched RTL and the ECO's netlist, equivalence of the ECO's netlist with the patched RTL, flat timing and the
summed IR budget. `make handoff` writes release 1.1's views. Release 1.0 (G10, G11, R1, R2) stays signed off, and
`make signoff-release-top` runs its top's sign-off again. The one-go `make signoff` of commit `5725231` from
a clean checkout with an empty build folder (runs G16 and G17) rebuilt release 1.0's GDS files byte for byte (MD5
`ffcb7adf` and `dade0e94`) and E14's final DEF and GDS byte for byte (MD5 `9c7b0f7a` and `7d895100`), gave SIGNOFF
PASS at both levels with G10's and G15's figures in every digit, passed every own check and wrote the hand-off,
exit 0, in 113 minutes (`runs/signoff/release11_one_go.txt`). The release bars on the ECO's configuration
(`signoff run signoff/mda_top_eco.toml --release`, run R3 on E14 as rebuilt from commit `94b90e4`) passed 31
checks with G15's figures in every digit (`runs/signoff/release_mda_top_eco.txt`).

## Targets and results

Measured by sign-off at SS 0.63 V 100 C for setup and at SS and FF for hold, with 5% OCV and 10% on the
typical-only SRAM views. Runs are named as in `runs/runs.rst`. The slice of release 1.1 is release 1.0's, signed off
in G10 (the one-go run of commit `08918f0`). G15 is the whole sign-off of the ECO's top, layout E14 of commit
`0bd914e`, and G11 that of release 1.0's top.

| target | requirement | `mda_slice` (G10) | `mda_top`, release 1.1 (G15) | `mda_top`, release 1.0 (G11) |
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
| frozen start (release 1.0's top) | pins, pin order, outline, every start cell in place | - | ports, pins, pin order, outline and placement unchanged; 1,614 cells added (goal 3,000), 273 removed (goal 800), 0 moved | - |
| cells | about 318,000 placed (corrected plan 276,348) | 41,518 each, final | 95,951 final (94,610 + 1,614 − 273) | 94,610 final |
| SRAMs | 192 | 32 each | 192 in all | 192 in all |
| M6 reserved for the top | at least a third of the tracks over the slices | 870 of 2,611 in the abstract, a third is 870.33 (pending) | as the slice | as the slice |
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

## Open items and known weaknesses

- The one-go run's checkout stood where no lock folder lies beside it, so its `lock` check was not applicable
  (27 and 29 checks passed); `lock` passed in G15 and R3 in the development checkout. The commits after
  `5725231` change only records, documents and the `ci` target of the Makefile.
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
- CI takes 49 minutes on a quiet machine (2,938 s, commit `7337d6d`), over the requirements' 30 minutes: the
  full-size flow chain at pinned thread counts is 47 minutes of it (see the test command below).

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
and of the ECO equal to their RTL, and runs the wrap run and the bad cases of the own scripts. CI ran `.ci/run` on a clean clone of commit `7337d6d` (release 1.1: layout
E14; the later commits change records and documents, and `ci` so that after a failed ECO it does not run the
ECO's stages a second time, which `make ci` in the development build passed with the same checks) with an empty HOME, alone on a machine of 15 cores and
47 GB, and passed in 2,938 s (49 minutes). The slice took 10.5 minutes, with the sign-off command's bench, coverage
and mutant checks of both levels beside it for 8, the released top 19.5 and the ECO's patch 7.5. The ECO's repair
and routing then took 9.7 minutes, with every check that needs no routed ECO running beside them (the early
constraint checks, the flow gates of both levels, the floorplan and scan target checks, the slice's equivalence,
the wrap run and the bad cases), and the ECO's flow gate and equivalence took 2 minutes after it. The ECO's
`7_eco.def` came out equal to the development build's. Before these changes, the clean clone of commit `94b90e4`
passed in 3,723 s (62 minutes) on the same machine: its three early constraint checks ran one after the other
after the ECO (8 minutes), and that of `7bccac9`, which ran them side by side, in 3,210 s. On the machine that
ran the release's earlier runs, which this one replaced, CI of commit `3152f8a` (layout E13) passed in 3,090 s;
the earlier runs of commits `401def5` (stopped after 2,490 s when the kernel's out-of-memory handler ended the
top's mutant run beside two sign-off runs) and `6ba89ab` (4,631 s beside other runs) shared that machine. Each
level's thread count is pinned, so that every run repeats the release's databases bit for bit, and the checks
that the requirements put in CI need the full-size layouts, which are built one after the other (the top needs
the slice's views, the ECO the top's routed database). CI therefore stays over the requirements' 30 minutes, by
about 19, and no check was dropped to shorten it.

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
