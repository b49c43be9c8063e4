Whole sign-off runs
===================

mda_slice
---------

The first whole run of the slice (on the first routed database) failed ``rtl``, ``ir``, ``slack``, ``electrical``
and ``record``. The slice's closure is recorded in `Slice closure <slice_closure.rst>`_. The run that mattered for
``rtl`` said::

    macros: only in the final netlist: g_two_lanes.u_lane0.u_merge.g_bank[0].g_word[5].u_ram.u_macro ...

The book SRAMs of words 5 to 7 are written on every update and never read, so a reader of the RTL that prunes
unused instances dropped them. The book RAM wrapper now keeps its macro (commit ``cd29089``), and the netlist is
unchanged.

The run of commit ``07cbe36`` (the ECO database of the RTL of ``cd29089``) passed every check; its verdict lines are
in ``runs/signoff/mda_slice.txt``::

    PASS  slack        36 of 36 items passed, 153 s
    PASS  ir           2 of 2 items passed, 452 s
    PASS  drc          3 of 3 items passed, 458 s
    figures: synth_cells=27871 die_area_um2=21498 core_area_um2=21179 cell_area_um2=6159.2 wire_length_um=5.2085e+05 power_mw=271.86 period_ns=0.86955 setup_slack_ns=0.042696 hold_slack_ns=0.004463
    SIGNOFF PASS mda_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The slice's GDS was then written again, without time stamps, so that a rebuild gives the same file and the top's
``levels`` check finds the slice's run on it. The slice's DEF and abstract were unchanged. Its whole run on that GDS
(run G3, the slice's files of commit ``ebbeef4``) passed again with the same figures, 27 checks and SIGNOFF PASS;
its verdict lines replace the earlier ones in ``runs/signoff/mda_slice.txt``.

mda_top
-------

The first whole run of the top (final database of the second ECO round, commit ``ec6e775``) could not start its
equivalence and crossing checks, because a clock tap buffer and its output net shared a name::

    ERROR: Cannot add cell `\core_clk_tap_ingress' because a signal with the same name was already created

The final stage now renames such nets. The second run was ended by the system after 12 minutes while it ran beside
a clean-clone CI run (the machine's memory ran short), after these results::

    FAIL  structure    4 of 6 items passed, 60 s
    FAIL  crossings    1 of 2 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  rtl          6 of 6 items passed, 255 s
    FAIL  electrical   6 of 13 items passed, 354 s
    FAIL  slack        35 of 36 items passed, 357 s
            fail setup/func/SS: -0.003412 ns (at least 0), feed1_data[12] to feed[1].u_ingress.u_port.ready$_SDFF_PP0_/D
    PASS  power        5 of 5 items passed, 498 s
    PASS  gatesim      24 of 24 items passed, 508 s

``structure`` listed the always-OKAY AXI4-Lite responses and the reserved feed and address bits, and ``crossings``
the Gray pointers, FIFO words, reset synchronizers and scan data into the slices, none of which the configuration
named yet. Both are now listed with their reasons. ``electrical`` found 60 scan-enable pins of chain[0]'s register at
0.380 ns slew (limit 0.32 ns) and 75 input ports without a port buffer, and ``slack`` one feed port path 3.4 ps short
at SS. These three stay in the pending list.

The third run, alone on the machine and with both lists mended, passed structure (7 of 7) and crossings (8 of 8),
and with them lock, size, placement, design, bench, coverage, equivalence, RTL, grid, parasitics, corners, macros,
power, gate simulation (24 of 24), the timing audit (sdc, constrained, exceptions, clocks) and mutants. Routing,
electrical and slack are open as the pending list states. Two checks failed on the top's layout::

    FAIL  lvs          5 of 7 items passed, 743 s
            fail wells: 1848 n-wells reach no tap (fill every row): 64.314,300.582 um, 271.836,300.582 um ...
            fail shorts: 16 shorts: _024746_ to _024804_, ...
    FAIL  ir           0 of 2 items passed, 850 s
            fail drop/VDD: 14.574 % (at most 2), 102 mV at u_slice3 (271.836, 300.859)
            error drop/VSS: power.sources: ['M9', 32.0, 600.0] lies on no wire of VSS

The DRC deck splits the top into 415 windows and had finished 133 of them after 50 minutes. The session had to
stop, so the run was ended before it reported drc, levels, goals and record, and the top has no verdict. Its
verdict lines are in ``runs/signoff/mda_top_third.txt``. The causes of both failures, and the changes that followed,
are in `Top sign-off items <top_signoff_items.rst>`_.

The fourth run (run G4, commit ``9d93717``, layout Tr11 of `Top sign-off items <top_signoff_items.rst>`_) was the
first to finish every check, in 33 minutes with 12 jobs. It passed ``ir`` (1.10% on VDD, 1.29% on VSS) and
``wells``, and it ended in SIGNOFF FAIL on ``drc``::

    FAIL  drc          3 of 7 items passed, 1966 s
            fail rule/M4.S.2: 582 of 'Min. horizontal spacing between M4 : 40nm' at (88.58, 242.46) in mda_top ...
            fail rule/M4.W.5: 510 of 'Min. horizontal width of M4 : 44nm' at (88.56, 244.33) in mda_top ...
            fail rule/M5.S.2: 18 of 'Min. vertical spacing between M5 : 40nm' at (207.56, 110.72) in mda_top ...
            fail rule/V4.S.1-2-3: 9 of 'Min. spacing between V4 : 33nm' at (207.56, 110.72) in mda_top ...

The M4 markers all lay at the pin edges of the memories inside the slices (x 88.6 um in the west slices, 247 um in
the east ones), where the top's GDS merge had filled each memory cell with its LEF's pin shapes. The slice's own GDS
and sign-off take the memories as black boxes, and the merge now leaves them empty too. The M5 and V4 markers stand
at the router's markers on the east slices' pin edge and were added to the pending list.

The fifth run (run G5, commit ``137fe48``, the same layout with the memories empty in the GDS) ended in SIGNOFF
OPEN: 24 checks passed, and routing, drc, lvs, slack and electrical failed only on items of the pending list. Its
verdict lines are in ``runs/signoff/mda_top.txt``::

    PASS  ir           2 of 2 items passed, 823 s
    OPEN  drc          3 of 5 items passed, 1936 s
            fail rule/M5.S.2: 18 of 'Min. vertical spacing between M5 : 40nm' at (207.56, 110.72) in mda_top ...
            fail rule/V4.S.1-2-3: 9 of 'Min. spacing between V4 : 33nm' at (207.56, 110.72) in mda_top ...
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... power_mw=1663.5 period_ns=0.86955 setup_slack_ns=0.008712 hold_slack_ns=-0.005226 ...
    SIGNOFF OPEN mda_top (not signed off): 24 passed; open: routing, drc, lvs, slack, electrical

The open items are the router's 197 markers at the slices' pin edges, the deck's 27 markers and the 19 shorts
among them, 68 scan-enable pins at up to 0.403 ns slew and one port without its buffer, and one scan path 5.2 ps
short of hold at FF. Each is a row of ``signoff/pending`` with its figure.

Runs on the new pin plan
------------------------

The slice with its pins on every second track (S34) went through a whole run (G6) after the locked limits were
copied in. Every check passed except ``record``, since the layout had moved its figures::

    fail wire_length_um: 5.0369e+05, recorded as 5.2084e+05 (within 1.04e+04)
    figures: ... cell_area_um2=6136.5 wire_length_um=5.0369e+05 power_mw=271.68 period_ns=0.86955
        setup_slack_ns=0.022056 hold_slack_ns=0.002675 ...
    SIGNOFF FAIL mda_slice (not signed off): 28 passed; failed: record

The top of run Tr12 on it (G7) passed ``slack`` at both corners (setup +18.7 ps, hold +3.3 ps) and failed the
pending row of that check, which was then removed. ``levels`` failed on G6's verdict and ``record`` on the moved
cell area. Its open items were the ECO's 20 router markers at the spine's north end, read as 7 shorts, 4 M5.S.2
and 1 V4.S.1-2-3 markers of the deck, and 90 scan-enable pins up to 0.357 ns at SS::

    OPEN  electrical   11 of 13 items passed, 300 s
    FAIL  slack        36 of 37 items passed, 302 s
            fail pending/*: nothing fails under the pending row mda_top:slack: remove the row
    OPEN  lvs          6 of 7 items passed, 592 s
    OPEN  routing      4 of 15 items passed, 2075 s
    OPEN  drc          3 of 5 items passed, 2896 s
    SIGNOFF FAIL mda_top (not signed off): 23 passed; failed: slack, levels, record; open: routing, drc, lvs, electrical

The port buffer check passed: no port met logic without its buffer.

Closing runs
------------

The first closing ``make signoff`` ran in a clean clone of commit ``41d776b`` with an empty build folder, in 90
minutes. Before its sign-off and checks began, two later commits were pulled into the clone: ``0da38ee`` (the flow
gate one corner a session) and ``08918f0`` (the pending list emptied, once the top's ECO route had ended with no
violation). Neither touches a file that the layout reads. Both levels were built again from synthesis (S35 and
Tr13), with the same cell counts as the development runs on the same scripts.

The top's first detailed route and the ECO's last route both ended with no violation::

    [INFO DRT-0199]   Number of violations = 0.

The slice's whole run (G8) and the top's (G9) both ended in SIGNOFF PASS, with the figures written to
``runs/signoff.csv``. Their verdict lines and excerpts of the reports are in ``runs/signoff/``::

    figures: synth_cells=27871 die_area_um2=21498 ... setup_slack_ns=0.022056 hold_slack_ns=0.002675 ...
    SIGNOFF PASS mda_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  drc          3 of 3 items passed, 2876 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... cell_area_um2=13563 wire_length_um=1.9814e+06 power_mw=1662.2 period_ns=0.86955
        setup_slack_ns=0.005018 hold_slack_ns=0.002066 ...
    SIGNOFF PASS mda_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``record`` is not applicable in a run that records. The project's own checks of the same run passed (flat timing
then judged SS in the functional mode only)::

    flat timing PASS: setup wns 0.0 tns 0.0, hold wns 0.0 tns 0.0 ps; across the boundary setup 80.8 hold 128.8 ps
    scan shift mda_top PASS: 216 chains, 74205 flops, length 293 to 770, 22 flops outside scan, every chain shifted
    netlist 5_eco: reset x check: 2432 samples, no unknown control output, 1890 updates in, 642 lines out PASS
    equivalence mda_top PASS: mda_top_5_eco.v against the RTL in 68 s ... Verdict: EQUIVALENT (exit 0)
    ir budget VDD: mda_slice 0.4606% (share 0.5%) + mda_top 1.0989% (share 2%) = 1.5595% (budget 2.5%): PASS
    ir budget VSS: mda_slice 0.4411% (share 0.5%) + mda_top 1.2909% (share 2%) = 1.7320% (budget 2.5%): PASS
    floorplan check of mda_top: PASS
    gate mda_top    setup          WNS 8.5 ps at SS                         PASS
    gate mda_top    hold           WNS 4.0 ps at FF                         PASS

The top's setup margin is thin (+5.0 ps at SS). The ECO's hold repair at 7 ps added about 2,200 buffers at the
ingress, and the setup repairs after it recovered the slack that they took (-5.9 ps after the first route, +9.4 ps
estimated after the second setup round, +5.0 ps at sign-off). The flow gate, on the flow's extraction, reads
+8.5 ps.

A second ``make signoff``, of commit ``08918f0`` in a clean clone with an empty build folder and in one go, took
89 minutes and ended with exit 0 (runs G10 and G11). Its figures equal those of G8 and G9 in every digit, its
``runs/signoff.csv`` equals theirs, and the GDS of each level is the same file (``dade0e94`` for the top and
``ffcb7adf`` for the slice, the first bytes of their MD5). Its verdict lines and the lines of its own checks are in
``runs/signoff/closing_one_go.txt``::

    SIGNOFF PASS mda_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mda_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    handoff manifest: 26 files in build/handoff, commit 08918f076199, 1 files changed or new in the working tree

The changed file is ``runs/signoff.csv``, which the run records.

The release bars were then run on the databases of the first closing run. The slice's (R1) passed 29 checks,
``record`` among them, against the figures that G8 had written::

    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS mda_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The top's release run (R2) passed 30 checks, ``record`` among them::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mda_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.1
-----------

The ECO's top of release 1.1 (layout E9, commit ``6429854``) went through a whole run of its own configuration,
``signoff/mda_top_eco.toml`` (run G12), in the development build. That build's release 1.0 databases are those of
the one-go run G10 and G11 (commit ``08918f0``, the same inputs), and its ECO, final views and own checks were made
by the final commit's make targets. The slice of release 1.1 is release 1.0's, signed off in G10. A one-go
``make signoff`` of commit ``6ba89ab`` was stopped at its ECO, since that commit's ECO left the misses that E9
mends (``runs/eco_patch.rst``).

G12 ended in SIGNOFF OPEN after 64 minutes at six jobs: 29 checks passed and ``clocks`` failed only its pending
item, the port skew of the four event flops. Its verdict lines and report excerpts are in
``runs/signoff/mda_top_eco.txt``::

    OPEN  clocks       21 of 22 items passed, 2208 s
            fail port_skew/func/SS/core_clk: 0.062937 ns (at most 0.043478), feed_count[3].u_accepted.event_q$_SDFF_PP0_/CLK at 0.6454, mean 0.5824; 4 of 2299 port registers over
    PASS  frozen       6 of 6 items passed, 310 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN mda_top_eco (not signed off): 29 passed; open: clocks; not applicable: antenna, rebuilt, faults, record

The frozen start is kept (0 changes to ports, pins, pin order, outline and placement, with the 273 removed cells
excepted), and the goals are met: 1,807 cells added against at most 3,000, 273 removed against at most 800, none
moved. Setup is +1.0 ps at SS and hold +3.0 ps, DRC and LVS pass, and the drop is 1.10% on VDD and 1.29% on VSS,
1.56% and 1.73% summed with the slice's G10. The own checks of ``make checks-eco`` on E9 passed or stand on the
pending list (flat timing, 2.4 ps short at ``feed2_ready``). ``signoff run --release`` was not run, since an open
item fails it.

Release 1.1, second round
-------------------------

G13 was the whole sign-off of layout E10 (commit ``401def5``) in the development build, run at six jobs. It was
stopped after about 20 minutes, once its electrical check had failed on one start net over its slew limit (three
pins, worst ``_089782_/A`` at 352.4 ps against 320 ps at SS), since a failing check that is not on the pending list
fails the run. Its slack check had found the two start paths of the pending list, 2.6 ps and 1.7 ps short, and its
clocks check had not yet run; the port skew of E10 was read by the slack and clocks run of the ECO's second round
(24.9 ps).

G14 is the whole sign-off of layout E13 (commit ``7a5ae12``), E10 with the last slew step, in the development build
at six jobs, beside a CI run for most of its length. Its verdict lines and report excerpts are in
``runs/signoff/mda_top_eco.txt``::

    PASS  frozen       6 of 6 items passed, 340 s
    PASS  electrical   13 of 13 items passed, 504 s
    OPEN  slack        35 of 36 items passed, 508 s
            fail setup/func/SS: -0.002978 ns (at least 0), feed0_data[12] to u_drop_disabled.event_q[0]$_SDFF_PP0_/D; 2 of 39502 endpoints miss, by 0.005418 ns in all [open: ...]
    PASS  clocks       22 of 22 items passed, 2072 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF OPEN mda_top_eco (not signed off): 29 passed; open: slack; not applicable: antenna, rebuilt, faults, record

G14 ended in SIGNOFF OPEN after 60 minutes: 29 checks passed and ``slack`` failed only its pending item, setup at
SS on the two start paths at the feed ports (``feed0_data[12]`` to ``u_drop_disabled.event_q[0]``, 3.0 ps short,
and ``feed3_valid`` to feed 3's ingress clock gate, 2.4 ps short, 5.4 ps in all). Setup passes at TT (+124.8 ps)
and FF (+190.5 ps) and in the shift mode, and hold passes at every corner in both modes (worst +1.5 ps at FF, a
count's copy). The port skew of the event flops, open in G12, passes: 24.9 ps for ``core_clk`` against 43.5 ps.
The electrical check passes after the slew step (worst 307.5 ps against 320 ps at SS), and so do routing, DRC and
LVS. The frozen start is kept (0 changes, with the 273 removed cells excepted), and the goals are met: 1,772 cells
added against at most 3,000, 273 removed against at most 800, none moved. The drop is 1.10% on VDD and 1.29% on
VSS, 1.56% and 1.73% summed with the slice's G10 (``make ir-budget``), and the power at TT on the workload is
1,662.6 mW. The own checks of ``make checks-eco`` on E13 pass: flat timing, scan shift through all 216 chains, the
reset simulation on the patched RTL and on the ECO's netlist, equivalence of both levels' netlists, the summed IR
budget and every bad case. ``signoff run --release`` was not run, since an open item fails it.

G15 is the whole sign-off of layout E14 (commit ``0bd914e``, with the pending list of ``5725231``), in the
development build at six jobs, run with ``--record``. Its verdict lines and report excerpts are in
``runs/signoff/mda_top_eco.txt``::

    PASS  frozen       6 of 6 items passed, 294 s
    PASS  electrical   13 of 13 items passed, 607 s
    PASS  slack        36 of 36 items passed, 610 s
    PASS  clocks       22 of 22 items passed, 2206 s
    PASS  drc          3 of 3 items passed, 3698 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mda_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

G15 ended in SIGNOFF PASS after 62 minutes, with 30 checks passed. Setup is +10.3 ps at SS (``feed3_data[10]`` to
``u_drop_disabled.event_q[3]``), +144.3 ps at TT and +203.1 ps at FF, and +152.7 ps at SS in the shift mode; hold
is +7.2 ps at SS and +3.0 ps at FF in both modes (a count's copy, ``feed_count[2].u_accepted.total[17]`` to
``u_regfile.feed_accepted_q[81]``). The port skew is 24.9 ps for ``core_clk`` against 43.5 ps and 48.5 ps for
``axi_clk`` against 87.0 ps at SS, and the worst clock-pin slew at TT 48.2 ps against 60 ps. The electrical check
passes (worst slew 302.5 ps against 320 ps at SS), and so do routing, DRC and LVS. The frozen start is kept (0
changes to ports, pins, pin order, outline and placement, with the 273 removed cells excepted; 0 resized, 5,941
nets rerouted), and the goals are met: 1,614 cells added against at most 3,000, 273 removed against at most 800,
none moved. The drop is 1.10% on VDD and 1.29% on VSS, and the power at TT on the workload is 1,662.6 mW. Its 15
figures are recorded in ``runs/signoff.csv``.

G16 and G17 are the whole sign-off of the one-go ``make signoff`` of commit ``5725231``, run on a clean checkout
with an empty build folder while G15, and then a release run on G15's database that did not finish (the
machine was replaced), shared the machine for part of its length. It built release 1.0 of
both levels, the ECO and its final views, ran the whole sign-off of the slice (G16) and of the ECO's top (G17) with
``--record``, the own checks on the ECO's layout and the hand-off, and ended with exit 0 after 113 minutes; the
flow chain to the ECO's last route took 41 minutes of it. Its verdict lines and the lines of its own checks (flat
timing at SS in the functional mode) are in ``runs/signoff/release11_one_go.txt``::

    SIGNOFF PASS mda_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mda_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    flat timing PASS: setup wns 0.0 tns 0.0, hold wns 0.0 tns 0.0 ps; across the boundary setup 80.8 hold 128.8 ps; ...
    scan shift mda_top PASS: 216 chains, 74465 flops, length 293 to 800, 22 flops outside scan, every chain shifted (8 s)
    ir budget VDD: mda_slice 0.4606% (share 0.5%) + mda_top 1.0989% (share 2%) = 1.5595% (budget 2.5%): PASS
    ir budget VSS: mda_slice 0.4411% (share 0.5%) + mda_top 1.2909% (share 2%) = 1.7320% (budget 2.5%): PASS
    handoff manifest: 26 files in build/handoff, commit 5725231742b0, 1 files changed or new in the working tree

The checkout stood where no lock folder lies beside it, so ``lock`` had nothing to compare and was not
applicable; it passes in the development checkout (G15). Every other check passed, with G10's figures for the
slice and G15's for the ECO's top in every digit, and the figures that the two runs recorded equal those of
``runs/signoff.csv`` as committed after G15. The slice's GDS (MD5 ``ffcb7adf``) and the released top's
(``dade0e94``) equal release 1.0's, and the ECO's final DEF and GDS (``9c7b0f7a``, ``7d895100``) equal E14's of
the development build. The own checks passed: flat timing across the hierarchy (setup +80.8 ps and hold +128.8 ps
across the boundary at SS in the functional mode, the only corner and mode that the check then judged), scan shift through the slice's 32 chains and the top's 216, the reset simulation on the
patched RTL and on the ECO's netlist, equivalence of the slice's and the ECO's netlists with their RTL, the summed
IR budget (1.56% and 1.73%), the floorplan checks (the M6 reservation pending), the flow gates (the ECO's setup
+6.3 ps at SS and hold +5.4 ps at FF), the wrap run, the removed-cell list and every bad case. The changed file of
the hand-off's manifest is ``runs/signoff.csv``, which the runs record.

The machine was then replaced, and its build folder lost. The development build was made again from commit
``94b90e4`` (whose code is that of ``0bd914e``): CI's clean clone of that commit built the slice, the released top
and the ECO to its last route, and make then added the final views of each. The GDS of the slice (``ffcb7adf``)
and of the released top (``dade0e94``) and E14's final DEF and GDS (``9c7b0f7a``, ``7d895100``) came out equal to
the earlier builds' files byte for byte.

R3, the release run of the ECO's configuration (``signoff run signoff/mda_top_eco.toml --release``, eight jobs), ran
there in 52 minutes and passed 31 checks, ``lock``, ``levels`` and ``record`` among them, with G15's figures in
every digit. Its verdict lines are in ``runs/signoff/release_mda_top_eco.txt``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 362 s
    PASS  slack        36 of 36 items passed, 398 s
    PASS  clocks       22 of 22 items passed, 2165 s
    PASS  drc          3 of 3 items passed, 3121 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mda_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its first attempt in that build (R3a) ran before the slice's own whole run, whose report the top's ``levels`` check and
its power read (each slice copy counts at its own run's power, 271.68 mW), and failed ``levels`` and ``record``
(power 32.5 mW, the top's own cells alone, against the recorded 1,662.6 mW). The slice's whole run G18 then passed
29 checks, ``record`` among them (11 minutes), and R3 ran after it on the same databases.

Release 1.2
-----------

Release 1.2's runs used the development build rebuilt from commit ``243fbc8``, whose releases 1.0 and 1.1 equal
the earlier builds byte for byte (``runs/m6_reservation.rst``). G19, the whole run of
``signoff/mda_slice_m6.toml`` on the slice stage M6a with ``--record``, passed 29 checks in 11 minutes, and R4, its
release run, 30 with ``lock`` and ``record`` (14 of 14). Every figure equals G18's, and the frozen check passed
its 19 items, the wires and vias of M1 to M6 among them, with no cell added, removed, resized or moved and no net
rerouted. Their verdict lines are in ``runs/signoff/mda_slice_m6.txt`` and ``runs/signoff/release_mda_slice_m6.txt``::

    PASS  frozen       19 of 19 items passed, 167 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       14 of 14 items passed, 0 s
    SIGNOFF PASS mda_slice_m6: 30 passed; not applicable: antenna, rebuilt, levels, faults

G20, the whole run of ``signoff/mda_top_m6.toml`` with ``--record``, had E14's final DEF as its frozen start, and
release 1.2's top is that DEF byte for byte. Sign-off stopped the frozen check and so measured none of the goals
on cells (``runs/signoff/mda_top_m6_g20.txt``); every other check passed in 54 minutes with G15's figures, which it
recorded::

    ERROR frozen       0 of 1 items passed, 16 s
            error run: frozen.start is the final layout itself
    ERROR goals        3 of 6 items passed, 0 s
    SIGNOFF FAIL mda_top_m6 (not signed off): 28 passed; failed: frozen, goals; not applicable: antenna, rebuilt, faults, record

The top's configuration then took E14's final netlist as its start, with ports, netlist and clock tree frozen and
cells added, removed and resized at 0, and ``make m6-top-same`` holds the top's DEF and GDS to E14's byte for byte
in place of the placement and wire freeze, which stands on the pending list as the command's limit. A run of the
frozen check alone passed its three items.

R5, the release run of the changed configuration (commit ``2b441f1``), passed 31 checks in 57 minutes, ``lock``,
``levels`` (on G19's report) and ``record`` (17 of 17, against G20's figures) among them, with R3's figures in every
digit: setup +10.3 ps at SS, hold +3.0 ps at FF and +7.2 ps at SS, power 1,662.6 mW, IR drop 1.29% on VSS. Its
verdict lines are in ``runs/signoff/release_mda_top_m6.txt``::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 120 s
    PASS  slack        36 of 36 items passed, 432 s
    PASS  drc          3 of 3 items passed, 3425 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mda_top_m6: 31 passed; not applicable: antenna, rebuilt, faults

``make checks-m6`` passed flat timing (setup +80.8 ps and hold +128.8 ps across the boundary at SS in the functional
mode; run again with the check at both corners, it gives hold +48.4 ps at FF), the scan shift of
the slice's 32 chains and the top's 216, the reset x check on the patched RTL and on the ECO's netlist, equivalence
of the revised slice's and the ECO's netlists with their RTL and every bad case; its IR budget first had no top
report and failed, and passed once G20's and then R5's report stood (1.56% and 1.73%). ``make m6-top-same`` found
the top's DEF and GDS equal to E14's (``9c7b0f7a``, ``7d895100``), and ``make handoff`` wrote 26 files.

Release 1.3
-----------

Release 1.3's runs used the development build rebuilt on a new machine from commit ``a62d26f``, whose releases 1.0
to 1.2 came out with their recorded MD5s (``runs/chain_eco.rst``), and the tree of commit ``ba3315e``. G21, the
whole run of ``signoff/mda_slice_m6.toml`` with ``--record`` on release 1.2's slice, passed 29 checks with G19's
figures in every digit (``runs/signoff/mda_slice_m6_g21.txt``). G22, the whole run of
``signoff/mda_top_chain.toml`` with ``--record`` on the ECO P4, passed 30 checks, ``levels`` on G21's report among
them, in 48 minutes beside other work (``runs/signoff/mda_top_chain_g22.txt``)::

    PASS  slack        36 of 36 items passed, 312 s
    PASS  frozen       6 of 6 items passed, 325 s
            note: placement: frozen.except allows 36 changes
    PASS  bench        17 of 17 items passed, 412 s
    PASS  gatesim      24 of 24 items passed, 506 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 2854 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mda_top_chain: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ========================  ========================
Figure                          Releases 1.1, 1.2 (R5)    Release 1.3 (G22)
==============================  ========================  ========================
setup at SS, ``func``           +10.3 ps                  +9.3 ps
setup at TT and FF              +144.3 ps, +203.1 ps      +144.7 ps, +203.2 ps
hold at SS and FF               +7.2 ps, +3.0 ps          +26.1 ps, +3.1 ps
port skew on ``core_clk``, SS   24.9 ps                   25.1 ps
IR drop on VDD and VSS          1.10%, 1.29%              1.10%, 1.29%
power                           1,662.6 mW                1,662.6 mW
cells added, removed, moved     -                         260, 36, 0 (goals 400,
                                                          80, 0)
==============================  ========================  ========================

The bench check's 17 items passed, the design's 12 runs among them, and the 12 runs passed on the netlist
(``gatesim``). The runs of the extra bench, ``publish_rows`` among them, run only in the coverage and mutant checks;
an earlier form of this record counted them among the 17. ``make
checks-chain`` passed flat timing at SS and FF in both modes, the scan shift of all 32 and 216 chains, the reset x
check, equivalence of both levels (the top's with the checker's budget at 2400 s), the IR budget summed over G21
and G22 (1.56% on VDD and 1.73% on VSS) and every bad case. ``make handoff`` wrote 26 files.

The release runs followed on the same databases: R6, ``signoff run signoff/mda_slice_m6.toml --release``, passed 30
checks with ``lock`` and ``record`` (14 of 14), and R7, the top's, passed 31 with ``lock``, ``levels`` and
``record`` (17 of 17, against G22's figures), both beside CI's clean clone on the same machine
(``runs/signoff/release_mda_slice_m6_r6.txt``, ``runs/signoff/release_mda_top_chain_r7.txt``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 437 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS mda_top_chain: 31 passed; not applicable: antenna, rebuilt, faults

Release 1.4
-----------

G23, the whole run of ``signoff/mda_top_slot.toml`` with ``--record`` on the ECO Q5 in the development build, with
the tree of commit ``ce43db7``, passed 30 checks, ``levels`` on G21's report and ``frozen`` against release 1.3's
final DEF among them, in 68 minutes beside CI's clean clone (``runs/signoff/mda_top_slot_g23.txt``)::

    PASS  equiv        6 of 6 items passed, 501 s
    PASS  frozen       6 of 6 items passed, 519 s
            note: placement: frozen.except allows 318 changes
    PASS  bench        17 of 17 items passed, 664 s
    PASS  slack        36 of 36 items passed, 722 s
    PASS  mutants      2 of 2 items passed, 1948 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mda_top_slot: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ========================  ========================
Figure                          Release 1.3 (G22)         Release 1.4 (G23)
==============================  ========================  ========================
setup at SS, ``func``           +9.3 ps                   +9.4 ps
setup at TT and FF              +144.7 ps, +203.2 ps      +144.2 ps, +203.6 ps
hold at SS and FF               +26.1 ps, +3.1 ps         +26.1 ps, +3.0 ps
port skew on ``core_clk``, SS   25.1 ps                   25.0 ps
IR drop on VDD and VSS          1.10%, 1.29%              1.10%, 1.29%
power                           1,662.6 mW                1,662.7 mW
cells added, removed, moved     260, 36, 0 (goals 400,    574, 318, 0 (goals 800,
                                80, 0)                    400, 0)
mutants caught                  93.3%                     90.0%
==============================  ========================  ========================

The bench check's 17 items passed, the design's 12 runs among them, and the 12 runs passed on the netlist. The runs
of the extra bench, ``chain_slots`` and ``repeat_offer`` among them, run only in the coverage and mutant checks, and
``make slot-runs`` runs them on their own. The
mutant check kept survivor 16 in the new round-robin (``~masked + 1`` made ``+ 0`` in row 1's grant of the case
where only the chain's late request is high), which no top run caught and the chain testbench's ``take_bound``
kills (shares 0.872 to 1.503 of a twelfth). Commit ``f57ab8b`` gives ``lane_shares`` a two-lane form, which fails
on that mutant with 376 errors, and adds it to the extra bench.

The one-go ``make signoff`` of commit ``f57ab8b`` ran from a clean checkout in a build folder that began empty,
beside CI's clean clones of commit ``ce43db7`` for its first 11 minutes and of commit ``c68c651`` from its 23rd
to its 97th minute. It built release 1.0's slice and top, release 1.1's ECO, release 1.2's slice stage and views,
release 1.3's ECO and final DEF and release 1.4's ECO with its final views in 69 minutes, every database equal to
the development build's: the slice's ``6_eco.def``
``1e162bef`` and GDS ``ffcb7adf`` (the revised slice's GDS too), the released top's ``5_eco.def`` ``df1836d9``,
release 1.1's ``7_eco.def`` ``374d10b4``, the slice stage's ``7_m6.def`` ``a4f64b41``, release 1.3's ``7_eco.def``
``6d392ad2`` and final DEF ``ea9077ca``, and release 1.4's ``7_eco.def`` ``e0acfc63``, final DEF ``36d06ea6`` and
GDS ``44bd1dea``. G24, the slice's whole run, passed 28 checks with G21's figures in every digit in 14 minutes, and
G25, the top's, passed 29 with G23's figures in every digit in 72 minutes (``runs/signoff/mda_slice_m6_g24.txt``,
``runs/signoff/mda_top_slot_g25.txt``). ``lock`` had nothing to compare with in the clean checkout and did not
apply there; it passed in G21 and G23. The mutant check caught 93.3%, with survivors 22 and 25 outside the publish
chain; ``lane_shares``'s two-lane form caught survivor 16 of G23::

    SIGNOFF PASS mda_slice_m6: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    PASS  mutants      2 of 2 items passed, 1290 s
    PASS  frozen       6 of 6 items passed, 639 s
            note: placement: frozen.except allows 318 changes
    PASS  slack        36 of 36 items passed, 822 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS mda_top_slot: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Its own checks then passed: ``make checks-slot`` (flat timing at SS and FF in both modes, across the boundary in
``func`` setup +0.8 ps and hold +128.6 ps at SS and hold +48.2 ps at FF, the scan shift of all 32 and 216 chains,
the reset x check on the RTL and the netlist, equivalence of both levels, the top's in 20 s, the IR budget, 1.56%
on VDD and 1.73% on VSS), the floorplan check and the M6 reservation (881 of 2,611 tracks at both levels), the M6
bands and GDS checks, the flow gates of the slice, its M6 stage and release 1.4's top (setup +0.4 ps at SS, hold
+5.8 ps at FF), the removed-cell list (318), the chain testbench and the top runs of release 1.4 with their bad
cases, the wrap run and every bad case of the own scripts. ``make handoff`` wrote 26 files, and the run ended with
exit 0 after 10,020 s (167 minutes); the one file of its working tree that it changed is ``runs/signoff.csv``,
whose new rows equal those of G23.

The pending row of release 1.2's top was tried again with version 1.6d (``--only frozen`` on release 1.2's top): the
command stopped the check as before ("frozen.start is the final layout itself").

