=================
Integration notes
=================

Sharjah-MDA is delivered as the hard block ``mda_top``, which contains six copies of the hardened partition
``mda_slice``. It sits between the four feed decoders on its north edge and the coherent link controller on its
south edge, with the AXI4-Lite master and the PTP timer at the north end of its east edge. It is built in ASAP7
with RVT and LVT cells only. These notes give what the chip must provide to the block and what it may assume of
it. The ports and their behaviour are specified in the interface specification, and the derivation of the
budgets, sizes and reset lengths in the specification.

Release 1.1 adds the four ``FEEDN_ACCEPTED`` registers at 0x18, 0x1C, 0x28 and 0x2C, which read 0 in release
1.0. It changes the top only, by a functional ECO on the released top's routed database, and keeps the top's pins,
pin order, outline and the place of every release 1.0 cell. The slice's views are release 1.0's. What changed for
the chip is given below, and every other figure of these notes is release 1.0's, which the ECO leaves as it was.

==================================  =================================  ====================================  ======
Item                                Release 1.0 (G11)                  Release 1.1 (G15)                     Run
==================================  =================================  ====================================  ======
register map                        0x18, 0x1C, 0x28, 0x2C read 0      ``FEED0_ACCEPTED`` to                 G15
                                                                       ``FEED3_ACCEPTED``
cells of the top                    94,610                             95,951 (1,614 added, 273 removed,     G15
                                                                       none moved)
setup at SS, hold                   +5.0 ps, +2.1 ps                   +10.3 ps, +3.0 ps                     G15
port skew, ``core_clk`` at SS       within 43.5 ps                     24.9 ps                               G15
feed valid ports                    port buffer 39 to 61 um from the   a repeater under each pin drives the  E14
                                    pin                                wire to the port buffer
``scan_in[192]`` (``axi_clk``)      566 flops                          694 flops                             E14
``scan_in[214:210]``                769 or 770 flops                   800, 800, 800, 800 and 782 flops      E14
top's hand-off SPEF                 capacitance to ground only         with coupling capacitance             E14
==================================  =================================  ====================================  ======

Release 1.3 changes the repeat offer of the publish chain inside the top, by a functional ECO on release 1.2's
top, and keeps the top's pins, pin order and outline, the slice's views and the place of every cell of release
1.2's top. For the chip it changes only the rate of the request channel while lanes in different rows hold lines.

==================================  =================================  ====================================  ======
Item                                Releases 1.1 and 1.2 (G15, R5)     Release 1.3 (G22)                     Run
==================================  =================================  ====================================  ======
request channel, two backlogged     one slot in four without a line    a line on every edge                  bench
lanes in different rows
cells of the top                    95,951                             96,175 (260 added, 36 removed, none   G22
                                                                       moved)
setup at SS, hold at FF             +10.3 ps, +3.0 ps                  +9.3 ps, +3.1 ps                      G22
port skew, ``core_clk`` at SS       24.9 ps                            25.1 ps                               G22
``scan_in[202]``                    770 flops                          782 flops                             P4
top's hand-off SPEF                 extracted over release 1.0's       extracted over the revised slice's    P4
                                    slice abstract                     abstract
==================================  =================================  ====================================  ======

Release 1.4 changes the publish chain's round-robin inside the top, by a functional ECO on release 1.3's top,
and keeps the top's pins, pin order and outline, the slice's views and the place of every cell of release 1.3's
top but the 318 gates that the new ones replace. For the chip it changes only the request channel's rate in the
cases of design review C4 and C5, where a lane's line now takes a slot that release 1.3 left unused.

==================================  =================================  ====================================  ======
Item                                Release 1.3 (G22)                  Release 1.4 (G23)                     Run
==================================  =================================  ====================================  ======
request channel, a backlogged lane  up to 19 edges without a line in   a line on every edge                  bench
beside a sparse lane above, or      ``chain_slots``, one edge lost in
lanes of one row emptying           5 of 12 cases of ``repeat_offer``
cells of the top                    96,175                             96,431 (574 added, 318 removed, none  G23
                                                                       moved)
setup at SS, hold at FF             +9.3 ps, +3.1 ps                   +9.4 ps, +3.0 ps                      G23
port skew, ``core_clk`` at SS       25.1 ps                            25.0 ps                               G23
``scan_in[202]``                    782 flops                          794 flops                             Q5
==================================  =================================  ====================================  ======

The four event flops of the counters are port registers on ``feedN_valid``, and they hang on a start leaf of the
clock tree, so their clock arrives within the window that the feed ports' budgets assume. Each ``feedN_valid`` pin
now drives one repeater cell under the pin, in place of the port buffer's wire, so the load that the pin presents
to the feed decoder falls: for ``feed3_valid`` from 24.9 fF in sign-off's G14 to 1.2 fF in the flow's extraction
of E14. The feed ports' budgets are unchanged, and so are the slice, pins, supply, bumps and
reset lengths.

The figures are those of the closing run, which built both levels from a clean checkout and signed them off.
Each figure names its run, as listed in the table of runs. The slice's layout is S35 and its whole sign-off G8,
and the top's layout is Tr13 and its whole sign-off G9. The project's own checks on these layouts are named as
``make checks`` of the closing run. A figure that rests on the slice's abstract or timing views, or on the
typical-only SRAM views, is marked as an estimate. Both levels are signed off (see Sign-off).

Clocks
======

The chip drives three clocks into the block's pins.

==============  ==========  =========  =====================================================================
Clock           ``func``    ``shift``  Source and relation
==============  ==========  =========  =====================================================================
``core_clk``    869.55 ps   5000 ps    chip clock, 1.15 GHz
``axi_clk``     1739.1 ps   5000 ps    ``core_clk`` divided by two outside the block in ``func``, in step
                                       with it in ``shift``
``tod_clk``     3200 ps     5000 ps    the NIC's PTP timer, asynchronous to both others
==============  ==========  =========  =====================================================================

The rising edge of ``axi_clk`` must follow the rising edge of ``core_clk`` by 0 to 30 ps, measured at the block's
two clock pins, at every corner and in both modes. Paths between the two clocks are timed as single-cycle
``core_clk`` paths, and the block has no synchronizer on them. The constraints model the window as 30 ps of added
uncertainty, setup from ``axi_clk`` to ``core_clk`` (56 ps) and hold from ``core_clk`` to ``axi_clk`` (38 ps).
An edge outside the window can therefore break hold into the AXI domain or setup out of it.

Every clock must run while any reset is asserted, and in ``shift`` every clock pin runs at 200 MHz.

Resets
======

``core_rst_n``, ``axi_rst_n`` and ``tod_rst_n`` are active low and may be asserted and released asynchronously.
Each is brought into its domains by a two-flop synchronizer inside the block. The minimum lengths below are
those of the specification, section Minimum reset lengths, measured at the block's pins with every clock
running.

==============  ===========================  ============================================================
Reset           Minimum length               Reason
==============  ===========================  ============================================================
``core_rst_n``  16 ``core_clk`` cycles       the time FIFO's clear needs 12.80 ns with a late synchronizer
                (13.91 ns)
``axi_rst_n``   8 ``axi_clk`` cycles         equal in time to the core reset, so one reset generator can
                (13.91 ns)                   serve both
``tod_rst_n``   8 ``tod_clk`` cycles         the time FIFO's clear needs 13.67 ns, and a FIFO started from
                (25.6 ns)                    stale pointers fails silently
==============  ===========================  ============================================================

The AXI4-Lite master must be reset together with ``axi_rst_n`` and must not hold a transaction across it,
because the block drops a pending response. The link controller must accept that ``req_valid`` falls without a
transfer when ``core_rst_n`` is asserted. The feed decoders keep their updates while ``feedN_ready`` is low, so
no update is lost at the feeds in any reset. After an AXI reset every base and enable reads zero, and software
programs the bases before it enables the slices and feeds, in the order given by the interface specification,
section Register map.

Port timing
===========

Every budget counts from the mean arrival of its clock at the block's port registers, so the chip's side of a
path is timed against the block's clock insertion delay and not against the clock pin. Every input is driven by
``BUFx4_ASAP7_75t_R`` in the constraints, clock pins included, and every output drives 4 fF. The minimum delay of
every budget is 0, so the block meets hold with no delay outside it.

==============================================  ==========  ================  ================
Ports                                           Clock       ``func`` (max)    ``shift`` (max)
==============================================  ==========  ================  ================
``feed*_valid``, ``feed*_data``                 core_clk    390 ps input      390 ps input
``feed*_ready``                                 core_clk    390 ps output     390 ps output
``req_valid``, ``req_data``, ``req_header``     core_clk    350 ps output     350 ps output
``req_ready``                                   core_clk    350 ps input      350 ps input
``s_axi_*`` inputs                              axi_clk     870 ps input      870 ps input
``s_axi_*`` outputs                             axi_clk     870 ps output     870 ps output
``tod_time``                                    tod_clk     1300 ps input     1300 ps input
``scan_in[214:0]``, ``scan_out[214:0]``         core_clk    false path        2000 ps
``scan_in[215]``, ``scan_out[215]``             tod_clk     false path        2000 ps
``scan_en``                                     none        held at 0         held at 1
``core_rst_n``, ``axi_rst_n``, ``tod_rst_n``    own clock   0 ps input        0 ps input
==============================================  ==========  ================  ================

The resets have no hold check, and inside the block each is bounded to one ``core_clk`` period from its pin to
the first flop of every synchronizer.

The 350 ps of the request channel hold only the wire to an adjacent register, its setup and the skew between
the two sides. The link controller must therefore stand against the south edge with its registers facing the
request pins, and it must launch ``req_ready`` from a register. The feed decoders face the feed pins on the north
edge in the same way, with 390 ps on each side of the boundary. ``scan_out`` must not be read in ``func``, where it
only repeats the last flop of each chain.

The constraints take the mean-arrival reference from the sign-off command's SDC helper (``at_mean_arrival`` in
``/opt/signoff/sdc.tcl``), which they source by its installed path. The hand-off records that file's checksum
but does not contain it. A chip flow without it must give each port delay an equivalent reference, the clock pin
plus the block's mean insertion delay at the corner being timed.

Inside the block the port budgets of the slices are split at the boundary, 350 ps on the top's side and the rest
of the period on the slice's. Flat timing across that boundary, on the ECO databases of S35 and Tr13, gave
setup +80.8 ps and hold +128.8 ps at SS in the functional mode (``make checks`` of the closing run). On release
1.3 it gives setup +80.5 ps and hold +128.7 ps at SS, and hold +48.2 ps at FF (``make checks-chain``). On release
1.4 it gives setup +0.8 ps and hold +128.6 ps at SS, and hold +48.2 ps at FF (``make checks-slot``): the setup path
runs from a slice's publish valid flop through row 1's chain stage into row 2's round-robin pointer, which the
slice's ``pubN_valid`` now reaches within the cycle.

Pins
====

=====  ===============================================  =====================================================
Edge   Pins                                             Place (Tr13)
=====  ===============================================  =====================================================
north  ``feed0_*`` to ``feed3_*``, ``core_clk`` and      on M5, x 114.88 to 221.05 um, centred on the spine,
       ``core_rst_n`` between feeds 1 and 2              with the clock at x 168.01 um
east   ``s_axi_*``, ``axi_clk``, ``axi_rst_n``,          on M4, y 572.84 to 590.22 um, beside the north strip
       ``tod_time``, ``tod_clk``, ``tod_rst_n``
south  ``req_*``                                        on M5, x 138.40 to 197.72 um, centred on the spine
west   ``scan_en``, ``scan_in``, ``scan_out``           on M4, y 571.07 to 592.00 um (219 pins) and 9.76 to
                                                        30.20 um (214 pins)
=====  ===============================================  =====================================================

The tables ``doc/pins_mda_top.txt`` and ``doc/pins_mda_slice.txt`` give every signal pin of each level with its
direction, edge, layer and position. ``scripts/pin_order.py`` writes them from the final DEF of each level (Tr13
and S35), and ``make handoff`` writes them again from the databases that it hands over. The slice's table is in
the slice's own frame. All 1,655 of its signal pins stand on its east edge, from 25.21 to 141.20 um above its
south edge: 1,209 on M4 at every second track (96 nm) and 446 on M6 at every second track (128 nm), outside
the reserved bands and the supply straps. The east slices are mirrored, so in the top their pins face west onto
the spine.

The top reaches every slice pin on the pin's own layer from the spine. It blocks M1 to M7 over each slice except
a strip 0.1 um wide along the pin edge on M4 and M6, and in the final DEF of Tr13 each of the 7,254 M4 and 2,676
M6 slice pins is met by a wire in that strip, with no other wire or via of the top over a slice.

Supply
======

The block has one supply pair, VDD and VSS, and no power domains. It is fed only through bumps on M9 over its
whole area, which the final DEF of Tr13 gives as follows.

=====================  ===========================================================================
Item                   Value
=====================  ===========================================================================
bumps                  120 VDD and 120 VSS pads of 16 um, each rail on a 40 um square pitch
bump centres           VDD at (20 + 40i, 20 + 40j) um, VSS at (40 + 40i, 40 + 40j) um, from the
                       block's origin
bump pins              on the two M9 straps of the pad's rail under each pad
M8 and M9 mesh         straps 2 um wide every 10 um on each rail
M7                     straps 0.544 um wide every 10.8 um, onto the slices' M6 supply pins
=====================  ===========================================================================

The bump plan is made by the top's power grid script (``flow/mda_top/pdn.tcl``), and ``make bumps`` copies its
feed points (four along each strap under each pad, 960 on each rail) into ``signoff/mda_top.bumps.toml``, where
the top's drop analysis reads them. The pitch is set by the SRAM rows in the slices, which draw more than twice
the block's average power density. The block uses M1 to M9 over its whole area, so the chip must route nothing
over it.

The static drop limit of 2.5% on each rail is shared between the levels, 0.5% in the slice and 2.0% in the top,
because the drops add. It is measured from the bump pads, so the drop in the package and in the chip's bump
connection must be budgeted outside it.

=============  ==========  ======================================  ==========================
Level          Share       Drop                                    Run
=============  ==========  ======================================  ==========================
``mda_slice``  0.5%        0.46% on VDD, 0.44% on VSS              G8, estimate
``mda_top``    2.0%        1.10% on VDD, 1.29% on VSS              G9, estimate
sum            2.5%        1.56% on VDD, 1.73% on VSS              ``make checks`` of the
                                                                   closing run, estimate
=============  ==========  ======================================  ==========================

Power is taken from the power check of sign-off, in ``func`` at TT, with the activity of a bench run on the
final netlist. The top's run is the sustained workload of its bench (run ``workload``, four feeds at full rate,
4,000 updates per 1,000 core cycles). The slice's own sign-off takes the activity of its bench's ``forward``
run.

==============================  ============  ============================================================
Item                            Power         Run
==============================  ============  ============================================================
``mda_slice``, one              271.7 mW      G8, estimate (0.59 us of the ``forward`` run)
``mda_top`` in all              1,662.2 mW    G9, estimate (4.8 us of the workload)
six slices within it            1,630.1 mW    G9, each at G8's 271.7 mW, estimate
top's own cells                 32.1 mW       G9, estimate
==============================  ============  ============================================================

The SRAMs count at their typical Liberty power and at the specification's 1.8 mW per ``fakeregfile_128x64`` and
1.2 mW per ``fakeregfile_64x64`` on top of it, and the top counts each slice at the power of the slice's own run.
The power and both drops are therefore estimates.

Scan
====

The block has full scan. Chains hold at most 800 flops and never mix clock domains. Only the 22 flops of the
top's reset and pointer synchronizers are outside the chains. In ``shift`` ``scan_en`` is held high and every
clock pin runs at 200 MHz. Clock gates pass the shift clock with their test enable on ``scan_en``.

===========  ====================  ==========  ==================  ========================================
Level        Clock                 Chains      Flops per chain     Top ``scan_in`` and ``scan_out`` bits
===========  ====================  ==========  ==================  ========================================
each slice   ``core_clk``          32          293 or 294          [32s+31:32s] for slice s
top          ``axi_clk``           1           566                 [192]
top          ``core_clk``          22          769 or 770          [214:193]
top          ``tod_clk``           1           326                 [215]
===========  ====================  ==========  ==================  ========================================

The lengths are those of ``make checks`` of the closing run, whose scan shift simulation passed through all 216
chains. A full load takes 770 shift cycles (3.85 us at 200 MHz). Some chains deliver their data inverted at
``scan_out``, and the scan shift check's chain report gives the polarity of each chain.

Inside the top, ``scan_en`` drives 17,900 enable pins through a buffer tree that is built in placement and then
held, as the 2,016 port buffers are. Its 1,221 leaf buffers each drive at most 16 of them within a 15 um square
(placement of Tr13).

Floorplan
=========

The floorplan below is that of the final DEF of Tr13, with the slice's outline from that of S35.

===================================  =======================================================================
Item                                 Value
===================================  =======================================================================
outline of ``mda_top``               336.150 x 601.560 um, 1.79 times as tall as wide
outline of ``mda_slice``             128.628 x 167.130 um
west column, north to south          ``u_slice0``, ``u_slice2``, ``u_slice4``, at x 0, orientation N (R0)
east column, north to south          ``u_slice1``, ``u_slice3``, ``u_slice5``, at x 207.522 um, mirrored
                                     about the vertical axis (DEF FN)
slice origins, y                     394.176 um (row 0), 217.152 um (row 1), 39.936 um (row 2)
spine                                78.894 um wide, x 128.628 to 207.522 um
north and south strips               40.254 um and 39.936 um tall
channels between stacked slices      9.894 um between rows 0 and 1, 10.086 um between rows 1 and 2, no
                                     cell rows
===================================  =======================================================================

=================  =================  ========================  =============================================
Level              Signal wires       Clock wires               Supply
=================  =================  ========================  =============================================
``mda_slice``      M2 to M6           M2 to M6                  M1 and M2 rails, M5 and M6 straps, M6 pins
``mda_top``        M2 to M7           M2 to M7                  M1, M2, M5 and M6 in its own rows, M7 over the
                                                                whole die, M8 and M9 mesh
=================  =================  ========================  =============================================

The layers are those that carry wire in the final DEFs of S35 and Tr13. The clock nets are given M4 to M6 in
the slice and M4 to M7 in the top for global routing, and the detailed route also takes M2 and M3 for them,
which carry 43% of the slice's clock wire and 33% of the top's. Over the slices the top routes only in the pin
strips (see Pins), and it routes nothing on M8 and M9 but power.

M6 tracks
---------

The slice leaves M6 tracks to the top in 15 bands every 10.8 um, one in every second gap between its M6 supply
strap pairs, and each band runs from edge to edge of the slice. A track counts as left to the top where a
minimum-width wire of the top, on the top's M6 tracks (0.016 um and every 0.064 um from the slice's south edge),
keeps the layer's spacing across the slice's whole width: 0.072 um from the abstract's merged obstructions and
supply pins, which count as wide metal, and 0.032 um from signal pins. At least a third of the 2,611 tracks is
871.

In release 1.2 each band's blockage in the slice's database grows into the room beside it that the slice keeps
free of metal, and the abstract opens each band with 0.072 um on each side, the spacing that the slice's wires
keep from the blockage. No wire, via or cell of the slice changes, and its GDS is release 1.0's.

=====================================================  ===================  ===================  ======================
Item                                                   Release 1.0 and 1.1  Release 1.2          Run
=====================================================  ===================  ===================  ======================
M6 band blockages in the slice's database              3.712 um             3.728 or 3.792 um    survey of the final DEF
M6 tracks that the abstract leaves to the top          829 of 2,611         881 of 2,611         floorplan check, M6a
M6 tracks inside the slice's band blockages            862 of 2,611         881 of 2,611         floorplan check, M6a
nearest M6 shape of the slice to a band's blockage     0.079 to 0.129 um    0.072 um             survey, M6a
M6 signal wire of the top over the slices, in the      88.3 um              88.3 um              final DEFs of Tr13 and
0.1 um pin strips                                                                                E14
M6 signal wire of the top over the slices elsewhere    none                 none                 final DEFs of Tr13 and
                                                                                                 E14
=====================================================  ===================  ===================  ======================

The counts of releases 1.0 and 1.1 are those of the floorplan check as it counts now. It then counted lines at the
M6 pitch from 0.032 um that lay in the abstract's openings, without the spacing, and gave 870. The wire within the
pin strips is the last few tens of nm of the top's wire into each of the 2,676 M6 slice pins. The top's clock nets
add 10,785 um on M6, none of it over the slices. The top's own blockages keep M6 off the slices elsewhere, so its
buses run in the spine and the bands are empty in E14, which release 1.2 keeps as it is.

Threshold voltages
==================

Both levels use RVT and LVT cells only. ``scripts/vt_mix.py`` counts the cells of a final netlist by their
threshold suffix, without fill, decap and tap cells, and fails on a netlist with an SLVT cell or an unknown
suffix.

===============  ==========  ==========  ==========  ==========  ===========================================
Level            RVT cells   LVT cells   LVT share   SLVT cells  Netlist
===============  ==========  ==========  ==========  ==========  ===========================================
``mda_slice``    36,283      5,235       12.6%       0           final, S35 (G8); release 1.2's is the same
``mda_top``      86,960      7,650       8.1%        0           final, Tr13 (G9), release 1.0
``mda_top``      88,172      7,779       8.1%        0           final, E14, releases 1.1 and 1.2
``mda_top``      88,361      7,814       8.1%        0           final, P4, release 1.3
``mda_top``      88,344      8,087       8.4%        0           final, Q5, release 1.4
===============  ==========  ==========  ==========  ==========  ===========================================

The top's counts are of its own cells and leave the six slices out. Fill, decap and tap cells, which the counts
leave out, are of both thresholds too, because a gap between cells takes the implant of the cells beside it.

The block's flow removes the SLVT cells from its own copies of the kit's libraries at build time and changes
nothing else in the kit. The chip's timing and ECO sessions instead read the kit's RVT and LVT libraries and keep
the SLVT cells out with ``set_dont_use``, as ``constraints/integration_setup.tcl`` does. It is sourced after the
design is read with the technology LEF and the RVT and LVT cell LEFs. It reads the RVT and LVT Liberty at the
corner in ``integration_corner`` (SS unless set), keeps out every SLVT cell that any set-up has read and the
cells that the block's own flow keeps out, and fails on a design with an SLVT instance.

Macros and their views
======================

======================  ===========  ====================================  ========================================
Macro                   Instances    Views                                 What rests on them
======================  ===========  ====================================  ========================================
``fakeregfile_128x64``  96           the kit's LEF and a Liberty view at   timing through the macro, with 10%
                                     the typical corner only, no layout    derate (estimate), its power and the
                                                                           drop (estimate)
``fakeregfile_64x64``   96           as above                              as above
``mda_slice``           6            abstract LEF, Liberty at SS, TT and   the top's timing, routing and drop,
                                     FF, GDS, netlist, SPEF                which sign-off reads through the
                                                                           abstract and the Liberty views
                                                                           (estimate)
======================  ===========  ====================================  ========================================

The kit ships no layout for the memories, so the block's GDS holds ``fakeregfile_128x64`` and
``fakeregfile_64x64`` as empty cells, 96 instances of each in the GDS of ``mda_top`` and 16 of each in that of
``mda_slice`` (the GDS files of Tr13 and S35, which G9 and G8 read). The chip's GDS must fill these two cells by
name with the memories' layout before DRC and LVS. The slice's sign-off (G8) traced its LVS to the memories' LEF
pins and judged no DRC inside them, and the top's (G9) traced its LVS to the slices' pins and left their inside
to the slice's own sign-off.

The slice's abstract gives the slice's own wires as merged obstructions. On M6 they cover the slice except the
reserved bands, and within 1 um of the pin edge they follow the slice's own wires. It keeps every signal pin clear
of obstructions on the pin's own layer by 0.024 um on M4 and by 0.072 um on M6, the wide-metal spacing, because
the merged obstructions count as wide metal (abstract of S35). It also gives each M6 supply strap in pieces
1.35 um long, one M5 strap pitch, so that a drop analysis of the top draws the slice's current along its straps.
The metal is unchanged.

Hand-off views
==============

``make handoff`` writes the views of release 1.4 into ``build/handoff``, with a folder for each level and one for
the shared files, and fails when any input is missing. It takes the slice from its M6 stage and the top from the
last round of release 1.4's ECO, with the top's GDS merged with the revised slice's. The views are not kept in
the repository. The revised slice's abstract differs from release 1.0's in its M6 obstructions alone, and its
GDS, netlist, Liberty and SPEF are release 1.0's byte for byte.

============================  ==================================================================================
Folder                        Files
============================  ==================================================================================
``mda_slice``                 abstract LEF, GDS, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF,
                              constraints by mode with the flow set that they source, pin table, threshold count
``mda_top``                   GDS with the six slices merged, netlist, SPEF at SS, TT and FF, constraints by mode
                              with the flow set that they source, pin table, threshold count
``shared``                    ``integration_setup.tcl`` and these notes
``manifest.txt``              every file with its size and sha256, the source database of each level, the commit
                              and the state of the working tree
============================  ==================================================================================

The kit has one extraction rule set (``rcx_patterns.rules``), so the RC is the same at every corner, and only the
cells' corner differs where the files are used. Each corner is written in a session of its own with that corner's
libraries. In the hand-off of the closing run every net has the same total capacitance in the three files of its
level. The top's TT and FF files differ from its SS file only in the last digits of 34 and 38 values, and the
slice's files also number the internal nodes of some nets differently. The slice's SPEF holds coupling
capacitance, and the top's gives all of it to ground. The top's net names follow its final netlist.

Sign-off
========

Both levels of release 1.4 pass the whole sign-off: the slice, which is release 1.2's, in G21, and the top in G23.
Release 1.2 passed in G19, R4 and R5, and the release bars also pass at both levels of release 1.0 (R1, R2) and on
the ECO's top of release 1.1 (R3, 31 checks passed). The one row of ``signoff/pending`` is the command's limit on
the top's frozen check in release 1.2, whose placement and wires ``make m6-top-same`` holds to E14's byte for byte
instead; the tops of releases 1.3 and 1.4 are frozen against the DEF of the release before by sign-off itself.

==============  ========  ==============  ==================  ============  ======
Level           Verdict   Checks passed   Setup at SS         Hold at FF    Run
==============  ========  ==============  ==================  ============  ======
``mda_slice``   PASS      28              +22.1 ps            +2.7 ps       G8
``mda_top``     PASS      29              +5.0 ps, estimate   +2.1 ps,      G9
                                                              estimate
``mda_top``,    PASS      30              +10.3 ps, estimate  +3.0 ps,      G15
release 1.1                                                   estimate
``mda_slice``,  PASS      30              +22.1 ps            +2.7 ps       R4
release 1.2
``mda_top``,    PASS      31              +10.3 ps, estimate  +3.0 ps,      R5
release 1.2                                                   estimate
``mda_slice``,  PASS      29              +22.1 ps            +2.7 ps       G21
release 1.3
``mda_top``,    PASS      30              +9.3 ps, estimate   +3.1 ps,      G22
release 1.3                                                   estimate
``mda_top``,    PASS      30              +9.4 ps, estimate   +3.0 ps,      G23
release 1.4                                                   estimate
==============  ========  ==============  ==================  ============  ======

At both levels of release 1.0 the checks frozen, antenna, rebuilt, faults and record do not apply, and at the
slice also levels. The DRC deck ran on a sample of windows, 45 of the slice's 221 and 415 of the top's 2,074, and
found no marker outside the rules that stock blocks also break. The chip's own DRC must therefore cover the whole
block.

``make checks-slot`` on release 1.4 passed flat timing at SS and FF in both modes (across the boundary in ``func``
setup +0.8 ps and hold +128.6 ps at SS, hold +48.2 ps at FF), the scan shift simulation of all 32 and 216 chains,
the reset x check on the RTL and on the top's ECO netlist, equivalence of both levels with their RTL and the IR
budget (1.56% on VDD and 1.73% on VSS, summed over the slice's G21 and the top's G23).

``make checks-chain`` on release 1.3 passed flat timing at SS and FF in both modes (across the boundary in ``func``
setup +80.5 ps and hold +128.7 ps at SS, hold +48.2 ps at FF), the scan shift simulation of all 32 and 216 chains,
the reset x check on the RTL and on the top's ECO netlist, equivalence of both levels with their RTL and the IR
budget (1.56% on VDD and 1.73% on VSS, summed over the slice's G21 and the top's G22).

``make checks-m6`` on release 1.2 passed flat timing (at SS in ``func``, setup +80.8 ps and hold +128.8 ps across
the boundary), the
scan shift simulation of all 32 and 216 chains, the reset x check on the RTL and on the top's ECO netlist,
equivalence of both levels with their RTL and the IR budget (1.56% on VDD and 1.73% on VSS, summed over the slice's
G19 and the top's R5). The floorplan check of
the M6 reservation and the flow gate passed at both levels.
