ECO of release 1.1: patch, placement and route
==============================================

The feed counters of release 1.1 reach the released top (the ``5_eco.odb`` of run G10's build, equal to G8's) as
a functional ECO in ``flow/mda_top_eco/eco.tcl``. The logic change, found by ``scripts/eco_cones.py`` from the
patched RTL, is 260 new registers, the 32 read data registers of the register file as changed registers, and 754
gates in their cones. The runs below decided how the patch is placed, clocked, stitched and repaired. Each starts
from the same released database and the same cones, with the flow at six threads.

=====  ========================================  ==========================  ============================  ==========
Run    Change                                    Placement                   Route                         Setup (SS)
=====  ========================================  ==========================  ============================  ==========
E1     first patch, cells start at the core's    980 cells moved over 12     1,688 nets rerouted,          not timed
       centre                                    rows, up to 95.9 um         overflow 8,278; 33,056
                                                                             markers after the first
                                                                             iteration, stopped
E2     cells start at their start nets' drivers  1,008 cells moved, up to    12,625 markers, 7 left after  -631.8 ps
       (nets with buffered copies or over 16     55 um                       two rounds
       loads do not pull)
E3     leaf buffers joined to the nets above     as E2                       as E2                         -11.3 ps at
       the leaves                                                                                          feed 3
E4     regions, clock branch, gates beside the   400 cells moved, up to      not routed                    -79.9 ps
       tight ports only, no synthesis buffers    40 um                                                     (placed)
E5     setup repair without hold checks          as E4                       0 after the patch route; 102  +20.3 ps
                                                                             and then 12 to 20 after the   (placed)
                                                                             repairs' routes
E6     new flops joined to chains in runs        as E4                       0 after the patch route; 20   -20.9 ps
                                                                             and 12 after the repairs'     (routed)
                                                                             routes
E7     counters and event flops in the register  424 cells moved, up to      see below                     +20.3 ps
       file's region, four route rounds          11.8 um                                                   (placed)
=====  ========================================  ==========================  ============================  ==========

E1. Every new cell started at the centre of the core and moved toward the mean of its nets. The cones are chains
of new cells with few anchors, so after 30 rounds most of the 1,015 cells still stood in the middle of the die and
the legalizer spread them over 96 um. The incremental global route rerouted 1,688 nets with an overflow of 8,278
and dropped the double-spacing rule of three clock nets to make room. The detailed route began at 33,056 markers
and was stopped.

E2. Each new cell now starts at the mean of its own start nets, counted at their drivers, or where the nearest such
cell along the new nets starts. A start net that repair has buffered, or that has over 16 loads, does not pull,
because the patch joins each new load to its nearest buffered copy later. The first such run placed the counters
in the middle of the die, pulled there by the core reset register; with the rule the cells stood in the north
strip. The route converged (12,625 markers to 7 in two rounds), but setup at SS was -631.8 ps: a 32-bit increment
of about 20 gates from synthesis, strung over up to 55 um, took 1,300 ps. The ECO's setup step made it -1,272 ps.
Its repair took back every step, and the address decode of the read multiplexer, placed beside the ``s_axi_araddr``
port buffers by the rule meant for the feed ports, drove a chain of 17 long-wire buffers.

The legalizer's moves had a cause beside the density: the release places the ingress and the register file in
regions, and a region keeps other cells out. The new cells were squeezed into the 8 um between the two regions and
below them.

E3. The new flops' leaf buffers were first joined to the nets above the existing leaves. The route of those nets
again moved the clock of feed 3's skid clock gate from 383.4 to 358.9 ps, and setup on ``feed3_valid`` in the
flow's extraction fell from +9.1 to -11.3 ps, a start path that the ECO may not repair. From then on each clock's
new flops hang on a branch buffer beside the nearest ungated leaf buffer, driven from its leaf net, and the only
start clock net that changes is that leaf net.

E4. The new registers of the register file and the counts joined the register file's region, and gates the region
of their loads. Only ``feed*_valid`` gates stand beside their port buffers. Synthesis buffers are no longer copied,
and a fault in the patch was found and fixed here: a new buffer on a start signal counted its own output among the
signal's buffered copies and was joined to it, a loop. The setup repair on the placement's estimate then reached
+23.4 ps and was taken back as a whole, because it cost hold slack at the slow corner, leaving -79.9 ps.

E5. Hold is repaired at the fast corner once routed, so the setup repair runs without hold checks
(``set_false_path -hold`` in that session only). It closed the placed patch at +20.3 ps. The routes after the hold
and setup repairs left 102 markers, then 12 to 20, at the corner of the spine and the north strip (x 200 to 207 um,
y 559 to 563 um) and at the region's west edge. Each new flop had been joined to the chain member nearest to it,
so the 132 ``core_clk`` flops made 264 links, many from the ingress's chain members across that corner.

E6. The new flops join the chains in runs, ordered by place and cut to fill the nearest chains first, two links a
run. The patch's own route ended with 0 markers, but the repairs' routes still left 20 and 12, now at hold buffers
of the feed ports' event flops, which stood in the same corner. Setup in the routed patch was -20.9 ps on counter 1
before the setup step.

E7. The counters and their event flops join the register file's region too, so that only the four event gates stay
at the feed ports, and one wire a feed runs to the region. The longest move of the legalizer fell to 11.8 um. The
route after a repair takes up to four rounds on the router's markers.

Sign-off's slack check on E7 (``signoff run --only slack,electrical,frozen`` on its final DEF) found three misses,
each the start of a fix in E8:

- ``frozen`` placement: 37 start cells had moved by up to 0.5 um. The hold repair moves neighbours aside to make
  room for its buffers, even held ones. E8 puts every start cell back in its place before each legalization, so
  that the new cells move around them.
- ``electrical`` slew: 0.326 ns at ``load_slew21763/A`` against 0.32 ns. A new multiplexer gate had joined the
  nearest buffered copy of a base register, which was a link of a repeater chain already near its limit. E8 joins
  no new load to a net whose loads are all buffers.
- ``slack`` setup at SS: -3.4 ps from ``feed3_valid`` to feed 3's skid clock gate, where release 1.0 had +5.0 ps.

The setup miss has two parts, read from the two sign-off reports of the path:

==========================================  ===========  ===========  ========
Item                                        G11          E7           Change
==========================================  ===========  ===========  ========
mean-arrival reference of the port budget   621.5 ps     625.0 ps     +3.5 ps
port buffer ``input18894`` (load)           36.3 ps      39.7 ps      +3.4 ps
                                            (1.16 fF)    (2.57 fF)
rest of the path, the gate's clock          unchanged    unchanged    0
slack                                       +5.0 ps      -3.4 ps      -8.4 ps
==========================================  ===========  ===========  ========

The port buffer is held, as every port buffer is, and the start cells on the path may not change. The event gate
stands 4.3 um from the buffer, the nearest free site, at its smallest size (``AND2x2``). The reference is the
register nearest the mean clock arrival at every corner, and the 260 new flops, one branch level deeper than the
release's leaves, moved that choice to a register 3.5 ps later. Three placements of the gate were tried: at the
mean of its nets (E2 and E3, where the flow read -11.3 ps), beside the port buffer (E7), and beside it with its
size held through every repair (E8). None removes either part, so the miss stands on the pending list. A fix needs
a change to the method: the event gate could read the start's own accept gate (``feed3_valid`` and the ready
flop), whose output drives an ``AND2x4``, so that the port buffer keeps its load.

E8 (commit ``5281ae6``) put the start cells back before each legalization, kept new loads off repeater chains and
held the event gates' size. Sign-off's checks on it passed ``frozen`` and ``electrical``, and found three things:

- hold at FF: the flow gate read -17.1 ps from ``feed_count[0].u_accepted.total[4]`` to its ``axi_clk`` copy. The
  second setup round's repair runs without hold checks and had taken back hold cells there, and no hold repair
  came after it. E9 repairs hold once more after that round, and routes again.
- setup at SS after that hold repair: -19.8 ps from ``feed3_valid`` to feed 3's event flop, the only endpoint
  that missed (the clock gate path passed in this layout). E9 ends with a setup repair that keeps the hold checks
  (``close``), which closed it in the flow with two cells resized, and a last route.
- ``clocks`` port skew at SS: the four event flops are port registers, and their clock, two buffer levels below a
  start leaf on the ECO's own branch, arrives 62.8 ps after the mean of the port registers (582.4 ps), against a
  window of 43.5 ps. E9 keeps the branch, so this miss stands on the pending list: a fix would hang the four event
  flops on a start leaf near the register file's region, which moves that leaf's start registers by a few ps.

The CI run of commit ``6ba89ab`` (E8's layout with the earlier gate) failed only ``gate-eco`` on these two slack
items, in 4,631 s.

E9 (commit ``6429854``) is the ECO of release 1.1. After the second setup round and its route, hold was repaired
again at FF in both modes (from -17.2 to +7.2 ps in ``func`` and from -7.1 to +7.6 ps in ``shift``, in the flow),
and the route after it ended with no marker. The last setup repair, with the hold checks kept, read -25.7 ps and
closed it by resizing two cells, and the last route ended clean. Sign-off's slack check on E9 passed every item:
setup +1.0 ps at SS and hold +3.0 ps, and the whole sign-off of E9 is run G12 (``runs/signoff_runs.rst``).

=======================  =====================  =========
Step                     Flow's setup (SS)      Markers
=======================  =====================  =========
patch route              -                      0, round 6
first repairs' route     -120.6 ps              0
second setup, route      -0.3 ps                0
hold again, route        -25.7 ps               0
last setup, route        +0.1 ps                0
=======================  =====================  =========

Release 1.1, second round: port registers, output paths and the start paths at the feed ports
----------------------------------------------------------------------------------------------

G12 left the event flops' port skew open, and the CI run of commit ``74425a9`` failed ``gate-eco``: the flow gate
read setup 0.3 ps short at ``feed2_ready``, the path that flat timing read 2.4 ps short. The runs below start
from the same released database and cones as E1 to E9, with the flow at six threads; E11 and E12 to E12d are the
attempts on the start paths that E10 left short, and E10 is the layout of release 1.1.

======  ==========================================  =================================  ============  ===================
Run     Change                                      Route                              Flow gate     Sign-off at SS
======  ==========================================  =================================  ============  ===================
E10     event flops on the nearest start leaf,      0 markers after every route,       setup +0.1,   setup -2.6 and
        output-path cells beside their drivers      ECO in 20 minutes                  hold +6.4     -1.7 ps; hold and
                                                                                                     port skew pass
E11a    E10 with shared start gates, last setup     last route 4,816 markers after     not judged    not run
        repair to 5 ps with start nets held         six rounds, stopped
E11b    E10 with shared start gates                 last repair took the wires of      not judged    not run
                                                    11,341 nets, stopped
E12     E10, then a trim of 213 hold buffers on     0 markers                          setup +2.2,   setup -1.3 ps; hold
        start paths and a route                                                        hold +6.4     -1.6 ps at FF
E12b    E12, then a hold repair in both modes       0 markers after two rounds         setup -28.9   not run
        (patch margin 12 ps) and a route
E12c    E10, trim judged in both modes, then E12b   12 markers after six rounds        setup -29.0   setup -2.7 and
                                                                                                     -2.0 ps; hold pass
E12d    E12, then a hold repair in the functional   0 markers after two rounds         setup +1.3,   setup -3.9 and
        mode (patch margin 12 ps) and a route                                          hold +6.9     -0.9 ps; hold pass
E13     E10, then nets over their slew limit        0 markers after four rounds        setup -0.3    see G14
        buffered and routed                                                            (pending),
                                                                                       hold +6.4
E14     E13 with a repeater under each feed valid   0 markers after every route,       setup +6.3,   setup +10.3 ps;
        pin and a trim of 29 hold buffers after     each in its first round            hold +5.4     hold +3.0 ps at
        the last hold repair                                                                         FF; see G15
======  ==========================================  =================================  ============  ===================

The flow gate's figures are its own extraction's, setup at SS and hold at FF; the sign-off figures are
``signoff run --only clocks,slack`` on each layout's final views (setup and hold at SS, TT and FF in both modes,
and the clocks group), whose runs are not kept.

E10 (commit ``84ffa1e``). A new flop whose data comes from a port buffer or a tight port's gate through new gates
only is a port register, and it hangs on the ungated start leaf nearest to it instead of the ECO's branch. The
patch step found the four event flops and hung them on ``clknet_leaf_17_core_clk_tap_ingress``, 10.8 um from their
centre, which had 16 loads, the upper bits of the feed-disabled drop counter. Those registers' clock came 1.5 ps
later at FF (352.9 to 354.4 ps), and their hold slack stays 44 to 84 ps. Sign-off's port skew at SS went from
62.9 ps to 24.9 ps (``feed[0].u_ingress.u_port.main_valid``), inside the window of 43.5 ps.

A new cell that reads a start net on an output port's path, where that port's signal runs from its last gate or
register through buffers and inverters only, now stands beside the net's driver and is held at its size. The
inverter of feed 2's ready had stood at its event gate, 24 um from the driver of the ready path's net
(``rebuffer43945``), and that net's load went from 3.3 to 9.3 fF, 24 ps on the path to ``feed2_ready``. It now
stands 8.5 um from the driver, the nearest free site, and the flow gate reads that output +19.4 ps. Flat timing
across the hierarchy passes (its worst setup path +5.3 ps), so its pending row goes.

The ECO took 20 minutes, since every route ended clean in its first round (E9's patch route took 30 minutes in six
rounds). The flow gate passes: setup +0.1 ps at SS, at ``u_drop_disabled.event_q[0]``, and hold +6.4 ps at FF.
Sign-off's slack check found two start paths short at SS:

- ``feed0_data[12]`` to ``u_drop_disabled.event_q[0]``, -2.6 ps. The ECO's hold repair put two buffers before the
  register's D pin (``hold64396``, ``hold68172``) and one on the port buffer's net; the path had 75.0 ps of setup in
  the released layout and its hold passes at FF by 31 ps without the two buffers. The repair that added them read
  the layout between routes, and the state that it read was not kept.
- ``feed3_valid`` to feed 3's ingress clock gate, -1.7 ps, +5.0 ps in G11 and +1.0 ps in G12. Its cells and nets
  are the release's; the event gate's pin on the port buffer's net costs about 2.4 ps, and the register that
  sign-off's port budgets count from arrived 624.8 ps at SS, 4.3 ps later than in G12 (620.5 ps).

E11a and E11b. A new symmetric gate that computes what a start gate computes from the same signals, seen through
buffers and inverters, gave its loads to the start gate's output; the four event gates then read the feeds' accept
gates, and the valid nets lost their extra pin. Fourteen gates were shared in all. The event flops' hold repair
(margin 7 ps) then put buffers on the shared start nets, and the drop counter's event register collected four hold
buffers, -10.1 ps in the flow at the last setup repair. In E11a that repair, run to a margin of 5 ps with the start
nets held, inserted 157 buffers without closing the two endpoints, and the last route stood at 4,816 markers after
six rounds. In E11b the repair made no change but took the wires of 11,341 nets (the router's warning GRT-1347),
and its route was at about a thousand markers after nine minutes. Both were stopped, and sharing was taken out.

E12. The patch's hold buffers whose loads are D pins of start registers, or other such buffers, are removed where
the hold slack through them at FF stays 7 ps once their delay is taken away. On E10 this removed 213 buffers, and
the route of their input nets took one minute. Sign-off then passed the drop counter's event register, read
``feed3_valid`` 1.3 ps short, and read hold 1.6 ps short at FF in both modes on a count's copy
(``feed_count[0].u_accepted.total[25]`` to ``u_regfile.feed_accepted_q[25]``, ``core_clk`` to ``axi_clk``), which
E10 passed and the flow read at its 7 ps margin.

E12b to E12d. A last hold repair gave the patch's paths a margin of 12 ps. In the shift mode the flow read start
paths up to 11.2 ps short after the trim, where sign-off's shift mode had found only the copy path, and its repair
put the buffers back on the drop counter's event register (E12b, flow setup -28.9 ps). Judging the trim in both
modes removed one buffer fewer (E12c), and its route after the repair in both modes left 12 markers. With the trim
and the repair in the functional mode alone (E12d), hold passed at every corner, but the two start paths read
-3.9 ps and -0.9 ps: each reroute moves the feed 3 clock gate's path by a few ps, and the port budgets' reference
with it.

None of the attempts closed both paths, so release 1.1 keeps E10, the smallest change to the start layout of those
that close the port skew and every hold item, and the two paths stand on the pending list as
``mda_top_eco:slack:setup/func/SS``.

E13 (commit ``7a5ae12``). The whole sign-off of E10 (G13) was stopped once its electrical check had failed: three
pins over the slew limit at SS, on one start net, the output of ``feed[3].u_ingress.u_port.main_data[219]``, whose
scan successor and a gate at the ingress it drives. The flow reads it too (363 ps against 320 ps): E10's routes
took its wire from 64 um (E9) to 92 um round the register file's region. A last step now buffers every net over its
slew or capacitance limit in the flow, each alone with its driver held, and routes them. On E10 it put four
buffers on two nets, the route ended with no marker in four rounds, and that pin's slew is 48 ps. The flow gate
reads setup 0.3 ps short at SS, which the pending row covers, and hold +6.4 ps at FF. E13 is the layout of release
1.1, and G14 its whole sign-off. The next step is the shared accept gates of E11 with the shared start nets
held through every repair, so that the event flops' hold buffers go on new nets, and the trim of E12 ahead of the
last setup repair.

E14 (commit ``0bd914e``) puts two changes into E13's chain, one for each path that G14 found short.

- The pins of the four feed valid ports stand on the north edge, 39.0 to 60.8 um from their port buffers
  (``input18276``, ``input18482``, ``input18688``, ``input18894``), which stand below the ingress region, so
  sign-off's port driver drives that wire: for ``feed3_valid`` 24.9 fF and 59.8 ps at SS in G14, with 110 ps of
  slew into its port buffer (39.6 ps). The patch step now puts a ``BUFx6f`` repeater under each of these pins,
  between the port and its port buffer, held at its size with its net. The first try left the repeaters out of the
  ingress region, and the detailed placer, which keeps a cell out of a region that it is not a member of, put feed
  3's repeater 47 um east of its pin; the placement's estimate then read that clock gate's path -17.4 ps after the
  pre-route repair. Each repeater now joins the region that holds its pin.
- A trim step after the last hold repair's route takes out the patch's hold buffers on start paths, those whose
  loads are D pins of start registers or other such buffers, one at a time, the one with the most hold left
  first, while hold at FF through each stays at 10 ps once its delay is taken away. The resizer's own removal
  refused them (RSZ-0097, a buffer between held start cells), so the step gives the buffer's loads to its input net
  itself, and routes those nets. It found 29 such buffers and removed all 29, with 63.4 to 13.8 ps of hold left.

Every route of E14 ended without a marker in its first round, and the ECO took 14 minutes. The flow gate reads
setup +6.3 ps at SS and hold +5.4 ps at FF; the route step's own report reads setup 2.6 ps short at
``u_drop_disabled.event_q[3]``, since it reads the constraints before the extraction and so counts the port
budgets from another register. Sign-off's slack and clocks checks (``signoff run --only clocks,slack``, 28
minutes) passed every item: setup +10.3 ps at SS (``feed3_data[10]`` to ``u_drop_disabled.event_q[3]``), +144.3
ps at TT and +203.1 ps at FF, hold +7.2 ps at SS and +3.0 ps at FF in both modes (a count's copy,
``feed_count[2].u_accepted.total[17]`` to ``u_regfile.feed_accepted_q[81]``), and clocks 22 of 22, port skew
among them. Its only failure was the pending row of the two start paths, which nothing failed under, so the row
went. E14 is the layout of release 1.1, and G15 its whole sign-off.

