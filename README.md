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
| 1.3 | `da669ba` | the publish chain's repeat offer, which a full chain register held back, is made in the next cycle, as a functional ECO on release 1.2's top (layout P4); flat timing judged at SS and FF | G21 (slice) and G22 (top); release runs R6 and R7 |
| 1.4 | `f57ab8b` | the publish chain leaves no slot of the request channel unused while the round-robin has seen a line for it (design review C4 and C5), as a functional ECO on release 1.3's top (layout Q5) | G23 (top, development build); the one-go `make signoff`, G24 (slice) and G25 (top) |

**Status of release 1.4:** signed off. The one-go `make signoff` of commit `f57ab8b` from a clean checkout ended
with exit 0 in 167 minutes (10,020 s). It built every layout that release 1.4 stands on and release 1.4 itself, each
DEF and GDS equal to the development build's (release 1.4's final DEF `36d06ea6`, GDS `44bd1dea`). The slice, which
is release 1.2's, passed its whole run G24 (28 checks) with G21's figures in every digit, and release 1.4's top, the
ECO Q5 on release 1.3's top, passed G25 (29 checks) with the figures of the development run G23 in every digit:
setup +9.4 ps at SS, hold +3.0 ps at FF, 574 cells added, 318 removed and none moved. The own checks passed in the
same run: flat timing at SS and FF in both modes, scan shift through all 216 chains, the reset simulation,
equivalence of both levels, the summed IR budget (1.56% and 1.73%), the flow gates, the M6 reservation (881 of 2,611
tracks), the chain testbench and the top runs of release 1.4 with their bad cases; `make handoff` wrote release
1.4's views, 26 files. In the clean checkout `lock` had nothing to compare with; it passed in G21 and G23. With the
change, the request channel carries a line on every edge while a lane holds a line that the round-robin has seen, in
the cases where release 1.3 left slots empty (`chain_slots`, `repeat_offer`), and the one-lane build gives each lane
of row 0 8 lines in every 30 (`lane_shares`). Commit `c68c651` adds `make slot-runs` to CI and `make signoff`; it
passed in CI's clean clone of that commit. Releases 1.0 to 1.3 stay signed off by their runs (G10, G11, R1, R2; G15,
R3; G19, R4, R5; G21, G22, R6, R7), and `signoff/pending` keeps its one row, the command's limit on release 1.2's
frozen check.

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
typical-only SRAM views. Runs are named as in `runs/runs.rst`. The slice of every release was signed off in G10
(the one-go run of commit `08918f0`); release 1.2's slice, which releases 1.3 and 1.4 keep, has G10's figures in
every digit (G19 and its release run R4, G21, G24), since no cell or wire of it changed. G23 is the whole sign-off of
release 1.4's top, layout Q5 of commit `ce43db7`, in the development build, and G25 its whole sign-off in the one-go
run of commit `f57ab8b`, with G23's figures in every digit, G22 that of release 1.3's top, layout P4
of commit `ba3315e`, G15 that of the top of releases 1.1 and 1.2 (layout E14; R5 its release run over the revised
slice), and G11 that of release 1.0's top.

| target | requirement | `mda_slice` (G10; G19, R4, G21, G24) | `mda_top`, release 1.4 (G23, G25) | `mda_top`, release 1.3 (G22) | `mda_top`, releases 1.1 and 1.2 (G15; R5) | `mda_top`, release 1.0 (G11) |
|---|---|---|---|---|---|---|
| core clock | 1.15 GHz (at most 869.565 ps; the SDC has 869.55 ps) | setup +22.1 ps, hold +2.7 ps | setup +9.4 ps at SS, +144.2 ps at TT, +203.6 ps at FF; hold +26.1 ps at SS, +3.0 ps at FF | setup +9.3 ps at SS, +144.7 ps at TT, +203.2 ps at FF; hold +26.1 ps at SS, +3.1 ps at FF | setup +10.3 ps at SS, +144.3 ps at TT, +203.1 ps at FF; hold +7.2 ps at SS, +3.0 ps at FF | setup +5.0 ps, hold +2.1 ps |
| uncertainty, setup and hold | 26 ps and 8 ps | in the SDC, `sdc` passes | in the SDC, `sdc` passes | in the SDC, `sdc` passes | in the SDC, `sdc` passes | in the SDC, `sdc` passes |
| port budgets | feeds 390 ps in, request 350 ps out, AXI4-Lite 870 ps, time of day 1.3 ns | - | in the SDC, `clocks` passes (port skew 25.0 ps at SS against 43.5 ps on `core_clk`) | in the SDC, `clocks` passes (port skew 25.1 ps at SS against 43.5 ps on `core_clk`) | in the SDC, `clocks` passes (port skew 24.9 ps against 43.5 ps on `core_clk`) | in the SDC, `clocks` passes |
| SLVT instances | none | 0 | 0 | 0 | 0 | 0 |
| latency without contention | at most 16 core cycles | - | 16 cycles, bench `latency` | 16 cycles, bench `latency` | 16 cycles, bench `latency` | 16 cycles |
| throughput | each lane one update per cycle; the request channel one line per cycle | - | 4000 updates per 1000 cycles, bench `workload`; no edge without a line while a backlogged lane holds lines in `chain_slots` (16 cases), `repeat_offer` (12 cases), `publish_rows` and the chain testbench over all 4,095 subsets of lanes; one line of each lane in every 12 lines under full load (`lane_shares`), and 8, 4 and 3 lines of each lane of rows 0, 1 and 2 in every 30 in the one-lane build | 4000 updates per 1000 cycles, bench `workload`; no edge without a line while two backlogged lanes in different rows hold lines (`publish_rows`, and the chain testbench over all 4,095 subsets of lanes) | 4000 updates per 1000 cycles; 7 to 16 edges without a line in each case of `publish_rows` | 4000 |
| static IR drop | 2.5% per rail, summed over the levels | 0.46% on VDD, 0.44% on VSS (share 0.5%) | 1.10% on VDD, 1.29% on VSS (share 2.0%); 1.56% and 1.73% summed with the slice (`make ir-budget`) | 1.10% on VDD, 1.29% on VSS (share 2.0%); 1.56% and 1.73% summed with the slice (`make ir-budget`) | 1.10% on VDD, 1.29% on VSS (share 2.0%); 1.56% and 1.73% summed | 1.10% and 1.29% (share 2.0%) |
| router DRC | none | 0 | 0 after the last route | 0 after the last route | 0 after the last route | 0 |
| DRC, LVS | clean | pass | pass | pass | pass | pass |
| frozen start | release 1.1: release 1.0's top; release 1.2: the released slice and E14; release 1.3: E14; release 1.4: release 1.3's final DEF | release 1.2: ports, pins, pin order, outline, netlist, clock tree, placement, base layers and wires on M1 to M6 unchanged; no cell added, removed, resized or moved, no net rerouted | 574 cells added (goal 800), 318 removed (goal 400), 0 moved; ports, pins, pin order and outline unchanged | 260 cells added (goal 400), 36 removed (goal 80), 0 moved; ports, pins, pin order and outline unchanged | release 1.1: 1,614 cells added (goal 3,000), 273 removed (goal 800), 0 moved; release 1.2: ports, netlist and clock tree unchanged, no cell added, removed or resized, DEF and GDS equal to E14's | - |
| cells | about 318,000 placed (corrected plan 276,348) | 41,518 each, final | 96,431 final (96,175 + 574 − 318) | 96,175 final (95,951 + 260 − 36) | 95,951 final (94,610 + 1,614 − 273) | 94,610 final |
| SRAMs | 192 | 32 each | 192 in all | 192 in all | 192 in all | 192 in all |
| M6 reserved for the top | at least a third of the tracks over the slices, 871 of 2,611 | releases 1.2 to 1.4: 881 in the slice's blockages and in its abstract; releases 1.0 and 1.1: 862 and 829 | as the slice, 881 of 2,611 on Q5's DEF (`make check-floorplan-m6`) | as the slice; P4 routes no wire in the bands | as the slice; E14 routes no wire in the bands | as the slice |
| die area | at most 21,498 um2 and 202,215 um2 | 21,498 um2 | 202,214 um2 (unchanged) | 202,214 um2 (unchanged) | 202,214 um2 (unchanged) | 202,214 um2 |
| flat timing through the slice boundary | met at SS and FF | - | met at SS and FF in both modes; across the boundary at SS in `func` setup +0.8 ps, hold +128.6 ps; at FF in `func` hold +48.2 ps | met at SS and FF in both modes; across the boundary at SS in `func` setup +80.5 ps, hold +128.7 ps; at FF in `func` hold +48.2 ps | met at SS and FF in both modes; across the boundary at SS setup +80.8 ps, hold +128.8 ps; at FF hold +48.4 ps | met at SS |
| scan chains | at most 800 flops, one clock each | 32 chains of 293 or 294 | 24 own chains of up to 800, all 216 shifted | 24 own chains of up to 800, all 216 shifted | 24 own chains of up to 800, all 216 shifted | up to 770 |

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

## Release 1.3

A lane that has just delivered a line is offered the next slot again when no other lane waits (the specification,
Publish chain). In release 1.2 that repeat offer was dropped whenever the row's chain register would be full after
the edge, and the lane's request flop was still clear in the next cycle, so the lane missed two slots. With two
backlogged lanes in different rows the request channel then carried no line one cycle in four. In each row's stage a
flop for each lane now keeps such a withheld offer for one cycle and makes it then. The uncontended latency stays
16 cycles and the shares under full load one twelfth for each lane. The interface specification gives the take of
a line at t + 2 after its lane's previous take at t, and the repeat offer with both of its conditions.

The change stands as three patches in `eco/` that make applies after release 1.1's: the RTL
(`eco/chain_rtl.patch`), the top testbench's run `publish_rows` (`eco/chain_tb.patch`) and the chain testbench
(`eco/chain_bench.patch`), which drives the three chain stages and the link arbiter through twelve publish ports
and backlogs every subset of the lanes (`make chain-bench`; `make chain-bench-bad` shows its `backlog` run failing
on release 1.2 with 864 edges without a line). The change was reviewed once its patch was written (rows C1 to C5 of
`doc/design_review.rst`): the patch's first form kept a withheld offer while the lane had no line (C1, fixed), and
two older cases (C4, C5) were left to release 1.4.

The ECO (`mk/chain.mk`, `flow/mda_top_chain/`) runs release 1.1's steps on E14's routed database with settings of
its own. Its cone finder found 12 new flops and the 24 offer flops as changed, with 180 gates in their cones, and the
patch removed 36 start cells (`signoff/mda_top_chain.removed.toml`). The new flops hang on the start clock leaf
nearest to each, and the new loads of a start net more than 15 um from its driver stand behind a buffer beside it,
so no start path loses slack to the patch. Runs P1 to P4 and their figures are in `runs/chain_eco.rst`. The new
cells are red in the picture, at the three row stages of the spine.

![release 1.3's top: the patch's cells in red at the three row stages](doc/images/mda_top_chain.png)

Release 1.2's own items for its top, which is E14 as it is (the copy of E14's final DEF with its GDS merged over
the revised slice, `make m6-top-same` and `signoff/mda_top_m6.toml`), are no longer part of `make signoff` or CI.
They stay in the tree, and `make signoff-release12` runs them, as `make signoff` did at commit `f004353`.

The own flat timing check now judges setup and hold at SS and at FF, in the `func` and the `shift` mode, a session
each with that corner's libraries and both levels' parasitics, and fails on negative hold at either corner
(`make flat-timing-bad`).

## Release 1.4

Release 1.4 mends the two cases in which the publish chain left a slot of the request channel unused while a lane
held a line (design review, rows C4 and C5, where the cases and their causes are given).

In each row's stage the chain now asks for its slots only when the register above will hold a line in the slot, and
the lane that delivered a line at the last edge asks for the next slot by its `pubN_valid` of the cycle. Each stage
tells the row below whether a line stays in its chain register at the edge and whether one enters it. Whether a
line enters, and the valid of the lane that has just delivered, arrive late in the cycle, so the round-robin works
out its grant and next pointer for the four cases and these two select among them (the specification, Publish
chain; the interface specification, Slice ports). `pubN_ready` still comes from a flop, the uncontended latency
stays 16 cycles, and the shares stay one twelfth for each lane, and 4/15, 2/15 and 1/10 in the one-lane build.

The change stands as three more patches in `eco/` that make applies after release 1.3's: the RTL
(`eco/slot_rtl.patch`), the top testbench's runs `chain_slots`, `repeat_offer` and `lane_shares`
(`eco/slot_tb.patch`) and the chain testbench's check of the new signals and of unused slots
(`eco/slot_bench.patch`). On release 1.3 `chain_slots` counts up to 19 edges without a line in its 16 cases,
`repeat_offer` loses an edge in 5 of 12, and `lane_shares` fails in the one-lane build; on release 1.4 all pass
(`make slot-runs-bad`, `make slot-one-lane`, `make slot-one-lane-bad`, `make slot-bench`, `make slot-bench-bad`).

The ECO (`mk/slot.mk`, `flow/mda_top_slot/`, with the rules of `mk/functional_eco.mk` that release 1.3's ECO
shares) runs release 1.1's steps on release 1.3's routed database. Its cone finder found 12 new flops and 60
changed ones (slot offers, port copies, held repeat offers and round-robin pointers), with 467 gates in their cones,
and the patch removed 318 start cells, the old cones' gates (`signoff/mda_top_slot.removed.toml`). The synthesis
puts the late select near the flops only when the other requests stay in the round-robin's logic, so the chain's
request from the register above's own flops stays there and only a line that enters it selects late; runs Q1 to Q6
and their figures are in `runs/slot_eco.rst`. The new cells are red in the picture, at the three row stages of the
spine.

![release 1.4's top: the patch's cells in red at the three row stages](doc/images/mda_top_slot.png)

The layouts that release 1.4 stands on (the slice and top of release 1.0, release 1.1's ECO, release 1.2's slice
stage and release 1.3's ECO) are built by `make signoff` and CI as its inputs. Their own checks and sign-off runs
stay in the tree, outside `make signoff` and CI. `make signoff-release13` is release 1.3's whole sign-off as
`make signoff` held it at commit `504bc2b`, where its steps ran one by one in the development build (G21, G22, R6,
R7 and `make checks-chain`). Release 1.3's `gate-chain`, `equiv-chain`, `early-chain`, `chain-removed-check`,
`chain-bench` and `chain-bench-bad`, and release 1.1's `gate-eco`, `equiv-eco`, `early-eco` and
`eco-removed-check`, ran in CI at that commit. `make signoff-release12` runs release 1.2's items as `make signoff` did at commit `f004353`,
and `make signoff-release11` release 1.1's as at commit `5725231`.

## Open items and known weaknesses

- A slot of the request channel can still go unused while a lane holds a line, in the cases that the interface
  specification (Slice ports) names: a line that appears in the cycle before the decision is seen by the
  round-robin one cycle later, which keeps the uncontended latency at 16 cycles; the chain register keeps room for
  the line of an offered lane that shows none; and a repeat offer can find its lane empty. The chain testbench
  counts the second case (15 slots in `take_bound`, `FIGURE slots_room_kept`) and fails on a slot unused in any
  other.
- No release run (`signoff run --release`) of release 1.4 was made; its sign-off is the one-go run's G24 and G25,
  whose figures equal G21's and G23's.
- The sign-off command's mutant check in G23 kept survivor 16 in the new round-robin, which no top run then caught;
  `lane_shares` in the two-lane build now fails on it (376 errors), and the chain testbench's `take_bound` too.
- The top testbench's `random_stall` run checks each of the twelve lanes for its twelfth under full load, so it
  fails in the one-lane build (`MDA_LANES` = 1), where six lanes share the channel by the specification's 4/15,
  2/15 and 1/10. It fails there on releases 1.2 to 1.4 alike (on release 1.4 with 3 errors, for lanes 8 to 10),
  and the block is built with two lanes; `lane_shares` checks the one-lane shares.
- Release 1.2's top is E14 byte for byte, and sign-off stops a frozen check whose start is the final layout itself
  ("frozen.start is the final layout itself", run G20, and again with version 1.6d in releases 1.3 and 1.4). Its
  configuration therefore freezes ports, netlist and clock tree against E14's final netlist, and `make m6-top-same`
  stands in for the freeze of placement and wires. The item stays on `signoff/pending` as the command's limit
  (`m6_top_frozen_layout`) for release 1.2; the tops of releases 1.3 and 1.4 differ from the layouts that they
  start from and are frozen against those layouts' DEFs.
- The equivalence checker gave no answer on release 1.3's top within its usual 900 s (twice, and at 1200 s), and
  proved it in 13 to 16 s with a budget of 2400 s, which the checks of releases 1.3 and 1.4 use (release 1.4's top
  in 21 s). Sign-off's own `equiv` and `rtl` checks passed on both in G22 and G23.
- Margins are thin: setup +9.4 ps at SS and hold +3.0 ps at FF at the top (G23), hold +2.7 ps at FF in the slice.
  The flow gate reads release 1.4's setup at +0.4 ps at SS, on the late path from a slice's `pub0_valid` through
  row 1's chain register signal into row 2's round-robin pointer, where sign-off's worst setup is +9.4 ps. The own
  flat timing check reads the same path, from the slice's publish valid flop, at +0.8 ps at SS across the slice
  boundary (+80.5 ps on release 1.3, whose round-robin did not use `pubN_valid` within the cycle). On release 1.2
  flat timing read the worst hold of the whole hierarchy at +0.5 ps at SS and +3.8 ps at FF, on a feed input path.
- The flow's own hold repair in the shift mode read start input paths up to 11.2 ps short after the trim of E12,
  where sign-off's shift mode passed them; the cause was not found. The trim of E14 therefore runs after the last
  hold repair, and the flow gate and sign-off judge hold after it in both modes.
- The route step's own timing report reads the constraints before the extraction, so its port budgets count from a
  register other than the one nearest the mean: on Q5 it reads setup 3.5 ps short where the flow gate, which reads
  them again after the extraction, reads +0.4 ps and sign-off +9.4 ps. The gate is the flow's judge.
- The router's detailed route of the ECO's changes can converge slowly at the corner of the spine and the north
  strip (x 200 to 252 um, y 550 to 565 um): E9's routes took up to six rounds there, E10's ended in the first
  round of each step but lengthened one start net from 64 to 92 um (fixed by the slew step), and E11a and E12c
  ended with 4,816 and 12 markers.
- The flow's repair steps of release 1.0 read the constraints before the extraction, so their port budgets count
  from a register up to 13 ps off the mean; the ECO's steps read them again after it.
- Sign-off's DRC deck runs on a sample of windows, as the command does for a design of this size.
- The floorplan check's routing layer item walks placed databases only, so the routed databases of releases 1.2
  to 1.4 are held to its M6 item alone (`make check-floorplan-m6`).
- CI takes 63 to 74 minutes (alone on the machine for release 1.3, beside other runs for release 1.4), over the
  requirements' 30 minutes (see the test command below): the full-size flow chain
  at pinned thread counts is most of it, since each ECO starts from the routed database before it.
- The placement script of release 1.0 walks the `scan_en` tree three times, before the placement's buffers are
  removed, after the port buffer goes in and after the leaf buffers are built. Each walk sees a different tree, so
  the three are kept.

Limits: the locked limits were copied in unchanged, and the configurations of the ECOs and of releases 1.2 to 1.4
include their level's. No limit misstates the requirements.

## Running

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks on the slice and on release 1.4's
top, builds both levels and the ECOs of releases 1.1, 1.3 and 1.4 at full size through detailed routing, and release
1.2's slice stage on the routed slice. It runs the early constraint checks on the placed databases (release 1.4's
patch too), the flow gate on each level's last routed stage, on the slice's M6 stage and on release 1.4's ECO
(unconstrained ends, illegal macros, ports without their buffer, open supplies, unrouted nets, router faults, setup
at SS and hold at FF, unless `signoff/pending` lists them), the floorplan and scan target check, the M6 reservation
on the revised slice's database and on release 1.4's top with its new abstract, proves the last netlist of the
slice and of release 1.4's ECO equal to their RTL, checks release 1.4's list of removed start cells, and runs the
chain testbench of release 1.4 and its bad case, the top runs that must fail on release 1.3, the one-lane builds,
the wrap run and the bad cases of the own scripts.

CI ran `.ci/run` on a clean clone of commit `c68c651` (release 1.4's code; the later commits change documents and
records) with an empty HOME, and passed in 4,466 s (74 minutes), beside the one-go `make signoff` of commit
`f57ab8b`, whose flow and slice sign-off ran at the same time. The slice took 13.2 minutes, with the sign-off
command's bench, coverage and mutant checks of both levels beside it, the released top 25.4, release 1.1's ECO patch
9.6 and its repair and routing 13.9, with every check that needs no routed ECO beside them, release 1.2's slice
stage, its views and release 1.4's testbench runs among them. Release 1.3's ECO then took 3.2 minutes and release
1.4's 3.7, followed by release 1.4's early check, removed-list check, gate, equivalence and M6 check. Every DEF that
it built equals the development build's: the slice's `6_eco.def` (`1e162bef`), the released top's `5_eco.def`
(`df1836d9`), release 1.1's `7_eco.def` (`374d10b4`), the slice stage's `7_m6.def` (`a4f64b41`), release 1.3's
`7_eco.def` (`6d392ad2`), built now by the rules of `mk/functional_eco.mk`, and release 1.4's `7_eco.def`
(`e0acfc63`). An earlier clean clone, of commit `ce43db7`, passed in 4,367 s beside G23, and release 1.3's CI of
commit `9bff807` took 3,807 s alone on the machine. Each level's thread count is
pinned, so that every run repeats the release's databases bit for bit, and the checks that the requirements put in
CI need the full-size layouts, which are built one after the other (the top needs the slice's views, each ECO the
routed database before it). CI therefore stays over the requirements' 30 minutes, and no check was dropped to
shorten it.

| command | what it does |
|---|---|
| `make signoff` | release 1.4 from a clean checkout: the layouts that it stands on (the slice and top of release 1.0, release 1.1's ECO, release 1.2's slice stage, release 1.3's ECO and final DEF), the ECO of release 1.4, the whole sign-off of both levels of release 1.4 (recording their figures in `runs/signoff.csv`), the own checks on its layout and the hand-off |
| `make signoff-release13` | the whole sign-off of release 1.3 (the revised slice and the ECO P4) and the own checks on its layout |
| `make signoff-release12` | the whole sign-off of release 1.2 (the revised slice and E14 over it) and the own checks on its layout, `make m6-top-same` among them |
| `make signoff-release11` | the whole sign-off of release 1.1 (the slice and the ECO's top) and the own checks on the ECO's layout |
| `make signoff-release-top` | the whole sign-off of release 1.0's top |
| `make release12` | the slice's M6 stage, its views, GDS and pictures, and release 1.2's top GDS merged with the revised slice |
| `make release13`, `make release14` | the ECO of release 1.3 on E14 and of release 1.4 on P4, each with its final database, netlist, GDS merged with the revised slice, and picture |
| `make chain-bench`, `make chain-bench-bad` | release 1.3's chain testbench on release 1.3's sources, and its `backlog` run failing on release 1.2's |
| `make slot-bench`, `make slot-bench-bad` | the chain testbench on release 1.4's sources, and its `take_bound` run failing with unused slots on release 1.3's stage |
| `make slot-runs`, `make slot-runs-bad`, `make slot-one-lane`, `make slot-one-lane-bad` | the top runs `publish_rows`, `chain_slots`, `repeat_offer` and `lane_shares` passing on release 1.4, `chain_slots` and `repeat_offer` failing on release 1.3, and the runs of the one-lane build passing on release 1.4 and `lane_shares` failing on release 1.3 |
| `make handoff` | release 1.4's views: the revised slice's abstract, Liberty, GDS, netlist and SPEF, and the top's views from release 1.4's ECO (GDS with the revised slices merged, netlist, SPEF per corner with coupling capacitance, SDC by mode), with the manifest |
| `make eco-top`, `make eco-final` | the released top through its own ECO stage and then the functional ECO, and the ECO's final views and pictures |
| `make checks-eco`, `make checks-m6`, `make checks-chain`, `make checks-slot` | flat timing, scan shift, reset simulation, equivalence and IR budget on the layouts of releases 1.1 to 1.4 |
| `make model` | the protocol models (outside CI) |

The project needs the machine's sign-off command `signoff` (the project's sign-off; its configuration is in
`signoff/`), the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, the
open OpenROAD, OpenSTA and KLayout, Verilator 5, Python 3, Tcl, `patch`, and the ASAP7 platform of the installed
OpenROAD flow scripts (`$FLOW_HOME`). The protocol models need Debian's `rumur`.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file; `rtl/slice.f` and `rtl/top.f` list it; `rtl/macros/` holds the SRAM models |
| `eco/` | the RTL and testbench patches of releases 1.1, 1.3 and 1.4 |
| `tb/`, `model/ref/` | the self-checking testbenches of the top and the slice, and the reference model |
| `model/murphi/` | the protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the flow's set |
| `flow/` | the technology set-up, the Tcl flow library, stage scripts and per-block set-up, floorplan, clock and ECO files; `flow/mda_top_eco/` the functional ECO of release 1.1, `flow/mda_slice_m6/` the slice's M6 stage of release 1.2, `flow/mda_top_chain/` and `flow/mda_top_slot/` the settings of the ECOs of releases 1.3 and 1.4 |
| `mk/` | the make rules of the releases' stages (`mk/functional_eco.mk` the rules that the ECOs of releases 1.3 and 1.4 share), the own checks, the hand-off and the models |
| `tools/` | how each tool is called, the synthesis script and the equivalence jobs |
| `scripts/` | the project's own checks, the ECO's cone finder and the survey of the slice's M6 bands |
| `signoff/` | the sign-off configurations, the locked targets and the pending list |
| `doc/` | the specification, the interface, the review table and the integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the project's own checks must fail on |
