=================
Integration notes
=================

Sharjah-MDA is delivered as the hard block ``mda_top``, which contains six copies of the hardened partition
``mda_slice``. It sits between the four feed decoders on its north edge and the coherent link controller on its
south edge, with the AXI4-Lite master and the PTP timer at the north end of its east edge. It is built in ASAP7
with RVT and LVT cells only. These notes give what the chip must provide to the block and what it may assume of
it. The ports and their behaviour are specified in the interface specification, and the derivation of the
budgets, sizes and reset lengths in the specification.

Each figure names the run that measured it, as listed in the table of runs. A figure that rests on the slice's
abstract or timing views, or on the typical-only SRAM views, is marked as an estimate. The top is not signed off
(see Open items).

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
of the period on the slice's. Flat timing across that boundary gave setup +75.6 ps and hold +114.6 ps (``make
checks`` on Tr11).

Pins
====

=====  ===============================================  =====================================================
Edge   Pins                                             Place (Tr11)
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
direction, edge, layer and position. ``scripts/pin_order.py`` writes them from the final DEF of each level (Tr11
and S31), and ``make handoff`` writes them again from the databases that it hands over. The slice's table is in
the slice's own frame. All 1,655 of its signal pins stand on its east edge, on M4 and M6 from 50.41 to
117.18 um. The east slices are mirrored, so in the top their pins face west onto the spine.

Supply
======

The block has one supply pair, VDD and VSS, and no power domains. It is fed only through bumps on M9 over its
whole area, which the final DEF of Tr11 gives as follows.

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
the top's drop analysis reads them. The pitch is set by the SRAM rows
in the slices, which draw more than twice the block's average power density. The block uses M1 to M9 over its
whole area, so the chip must route nothing over it.

The static drop limit of 2.5% on each rail is shared between the levels, 0.5% in the slice and 2.0% in the top,
because the drops add. It is measured from the bump pads, so the drop in the package and in the chip's bump
connection must be budgeted outside it.

=============  ==========  ======================================  ===============
Level          Share       Drop                                    Run
=============  ==========  ======================================  ===============
``mda_slice``  0.5%        0.46% on the worse rail                 G3, estimate
``mda_top``    2.0%        1.10% on VDD, 1.29% on VSS              G5, estimate
sum            2.5%        1.75% at most (0.46% plus 1.29%)        estimate
=============  ==========  ======================================  ===============

Power is taken from the power check of sign-off on the sustained workload of the top bench (run ``workload``, four
feeds at full rate, 4,000 updates per 1,000 core cycles), with the activity of that run on the final netlist, in
``func`` at TT.

==============================  ============  ============================================================
Item                            Power         Run
==============================  ============  ============================================================
``mda_slice``, one              271.9 mW      G3, estimate
``mda_top`` in all              1,663.5 mW    G5, estimate (4.8 us of the workload)
six slices within it            1,631.1 mW    each at its own run's 271.9 mW, estimate
top's own cells                 32.3 mW       G5, estimate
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

The lengths are those of ``make checks`` on Tr11, whose scan shift simulation passed through all 216 chains.
A full load takes 770 shift cycles (3.85 us at 200 MHz). Some chains deliver their data inverted at
``scan_out``, and the scan shift check's chain report gives the polarity of each chain.

Floorplan
=========

The floorplan below is that of the final DEF of Tr11.

===================================  =======================================================================
Item                                 Value
===================================  =======================================================================
outline of ``mda_top``               336.15 x 601.56 um, 1.79 times as tall as wide
outline of ``mda_slice``             128.628 x 167.130 um
west column, north to south          ``u_slice0``, ``u_slice2``, ``u_slice4``, at x 0, orientation N (R0)
east column, north to south          ``u_slice1``, ``u_slice3``, ``u_slice5``, at x 207.522 um, mirrored
                                     about the vertical axis (DEF FN)
slice origins, y                     394.176 um (row 0), 217.152 um (row 1), 39.936 um (row 2)
spine                                78.894 um wide, x 128.628 to 207.522 um
north and south strips               40.254 um and 39.936 um tall
channels between stacked slices      10.086 um, no cell rows
===================================  =======================================================================

=================  =================  ========================  =============================================
Level              Signal routing     Clock routing             Supply
=================  =================  ========================  =============================================
``mda_slice``      M2 to M6           M4 to M6                  M1 and M2 rails, M5 and M6 straps, M6 pins
``mda_top``        M2 to M7           M4 to M7                  M1, M2, M5 and M6 in its own rows, M7 over the
                                                                whole die, M8 and M9 mesh
=================  =================  ========================  =============================================

The top keeps its wires off M1 to M6 over the slices, except in a 3 um strip along each slice's pin edge, and
routes nothing on M8 and M9 but power.

M6 tracks
---------

The slice leaves a third of its M6 tracks to the top, in 15 bands of 3.712 um (58 tracks) every 10.8 um, one
in every second gap between its M6 supply strap pairs.

==============================================================  ===========  ==========================
Item                                                            Value        Run
==============================================================  ===========  ==========================
M6 tracks over the slice that the slice leaves free             33.5%        floorplan check, S25
M6 tracks over the slice that its abstract opens to the top     28.8%        floorplan check, S31 views
M6 signal wire of the top                                       234,188 um   final DEF of Tr11
of it over the slices, within the 3 um pin-edge strips          473.8 um     final DEF of Tr11
of it over the slices elsewhere                                 none         final DEF of Tr11
==============================================================  ===========  ==========================

The abstract opens less than the slice keeps free, because its pin-edge strip and the keep-outs of the supply
straps close the rest. The top routes its buses in the spine and leaves the reserved bands empty, so nothing
depends on the difference. It is an open item of the sign-off.

Threshold voltages
==================

Both levels use RVT and LVT cells only. ``scripts/vt_mix.py`` counts the cells of a final netlist by their
threshold suffix, without fill, decap and tap cells, and fails on a netlist with an SLVT cell or an unknown
suffix.

===============  ==========  ==========  ==========  ==========  =========================
Level            RVT cells   LVT cells   LVT share   SLVT cells  Netlist
===============  ==========  ==========  ==========  ==========  =========================
``mda_slice``    38,121      4,275       10.1%       0           final, S31 (signed off G3)
``mda_top``      89,277      6,055       6.4%        0           final, Tr11 (G5)
===============  ==========  ==========  ==========  ==========  =========================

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
``mda_slice`` (the GDS files of G5 and G3). The chip's GDS must fill these two cells by name with the
memories' layout before DRC and LVS. The slice's sign-off traced its LVS to the memories' LEF pins and judged no
DRC inside them.

The slice's abstract gives each M6 supply strap in pieces 1.35 um long, one M5 strap pitch, so that a drop
analysis of the top draws the slice's current along its straps. The metal is unchanged.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff``, with a folder for each level and one for the shared
files, and fails when any input is missing. It takes the slice from its ECO stage and the top from its last ECO
round. The views are not kept in the repository.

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
libraries, and the three files of a level differ only in a few hundred values in their last digits. The slice's
SPEF holds coupling capacitance. The top's gives all of it to ground, because the extraction keeps parasitics of a
layout with shorts only in that form. Its net names follow the top's final netlist.

Open items
==========

The partition passes the whole sign-off (G3). The whole sign-off of the top (G5) ends open on the items below,
and the chip must not take the top's layout as clean until they are closed.

=========================================================  ==================================================
Item                                                       Figure (G5)
=========================================================  ==================================================
router markers within 0.1 um of the slices' pin edges      197
DRC deck markers there (M5.S.2 and V4.S.1-2-3)             27
shorts among the nets of those markers                     19
scan-enable pins over the 0.32 ns slew limit at SS         68, up to 0.403 ns
input port without its buffer                              ``feed1_valid``
hold at FF on one scan path of 38,971 endpoints            -5.2 ps (setup +8.7 ps at SS), estimate
=========================================================  ==================================================
