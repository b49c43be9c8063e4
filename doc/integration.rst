=================
Integration notes
=================

Sharjah-MDA is delivered as a hard block, ``mda_top``, which contains six copies of the hardened partition
``mda_slice``. It sits between the four feed decoders on its north edge and the coherent link controller on its
south edge, with the AXI4-Lite master and the PTP timer on its east edge. These notes give what the chip around it
must provide and keep. The ports and their behaviour are given in the interface specification, and the floorplan,
budgets and reset lengths in the specification.

Clocks
======

The chip provides three clocks at the block's pins:

* ``core_clk`` at 1.15 GHz (869.55 ps).
* ``axi_clk`` at half that rate, made by dividing ``core_clk`` outside the block. Its rising edge must follow the
  ``core_clk`` rising edge by 0 to 30 ps, measured at the block's two clock pins, at every corner. The block's
  constraints model this window as added setup uncertainty from ``axi_clk`` to ``core_clk`` and added hold
  uncertainty from ``core_clk`` to ``axi_clk``, and paths between the two clocks are timed with it. An edge
  outside the window can break hold into the AXI domain or setup out of it, and the block has no synchronizer on
  those paths.
* ``tod_clk`` at 312.5 MHz from the PTP timer, asynchronous to both.

In ``shift`` every clock pin is driven at 200 MHz and ``scan_en`` is held high. In ``func`` ``scan_en`` must be
held low. The scan pins are timed in ``shift`` only, so ``scan_out`` must not be read in ``func``. Every clock must
run while any reset is asserted.

Resets
======

``core_rst_n``, ``axi_rst_n`` and ``tod_rst_n`` are asynchronous and active low. Each must be held low for at
least its minimum length, as given in the specification, section Minimum reset lengths, measured at the block's
pin and with every clock running. The core and AXI minimums are equal in time, so one reset generator can serve
both, while the time-of-day reset needs a longer pulse of its own.

The AXI4-Lite master must be reset together with ``axi_rst_n`` and must not hold a transaction across it, because
the block drops pending responses. The link controller must accept that ``req_valid`` falls without a transfer
when ``core_rst_n`` is asserted. The feed decoders keep their updates while ``feedN_ready`` is low, so nothing is
lost at the feeds in any reset.

Software
========

After any AXI reset, software programs ``BASE0`` to ``BASE5`` and then sets the slice and feed enables in
``ENABLE``. Lines of a disabled slice are dropped and counted, so no line reaches host memory before its base is
written.

A base is changed only in this order:

#. Clear the slice's enable bit in ``ENABLE``.
#. Poll ``STATUS`` until the slice's drained bit is set. This needs the request channel to move.
#. Write the slice's ``BASE`` register.
#. Set the slice's enable bit again.

After step 2 no line with the old base is held anywhere in the block, so the old host region may be reused. After
step 4 the first update of each line of the slice publishes the whole line at the new base.

Neighbours and port budgets
===========================

The block's port budgets, given in the specification, section Top port budgets, leave each neighbour only a short
wire and its own register:

* The link controller is adjacent to the south edge, and its registers face the block's request pins, which are
  centred on the spine. ``req_ready`` is budgeted like the request channel.
* The feed decoders are on the north edge, in front of the feed pins, which are centred on the spine with
  ``core_clk`` and ``core_rst_n`` between feeds 1 and 2. ``feedN_ready`` is budgeted like the feed channel.
* The AXI4-Lite master and the PTP timer connect at the north end of the east edge.
* The scan pins are on the west edge, at the heights of the north and south strips.

Supply and bumps
================

The block has one supply pair, VDD and VSS, and no power domains. Its own grid ends in an M8 and M9 mesh at a
10 um pitch, and the chip feeds it through bumps on M9 at a 40 um pitch over the whole block, each a 16 um pad
over the M9 straps of its rail. The pitch is set by
the SRAM rows in the slices, which draw more than twice the block's average power density. The block's static IR
budget of 2.5% on each rail is shared as 0.5% in the slice and 2.0% in the top, measured from the bumps, so the
drop in the package and the chip's bump connection must be budgeted outside it. The block uses M1 to M9 over its
whole area, so the chip must not route over it.

Hand-off views
==============

``make handoff`` builds the views into ``build/handoff``. They are not kept in the repository.

============================  ===================================================================================
View                          Contents
============================  ===================================================================================
GDS                           ``mda_top`` with the six slices merged, and ``mda_slice`` alone
LEF                           abstracts of ``mda_top`` and ``mda_slice``
Liberty                       timing models of ``mda_top`` and ``mda_slice`` at SS, TT and FF
Netlist                       final Verilog netlists of both levels, with the scan chains stitched
SPEF                          extracted parasitics of both levels at each corner
SDC                           constraints of both levels for ``func`` and ``shift``
Set-up and pin orders         the technology set-up script, which removes the SLVT cells from the kit's
                              libraries, and the pin order of each level
Vt and M6 note                the RVT and LVT share of cells and the M6 track use at each level
============================  ===================================================================================

The SRAM macros have a typical timing view only. Timing at SS and FF through them uses that view with a 10%
derate, so those figures are estimates.

Measured figures
================

The figures measured on the block (timing at each corner and mode, area, utilization, IR drop, power, scan chain
lengths, latency and throughput) are recorded in ``runs/``, with one table of all runs and a short record of each
run that decided something. The README's table of targets against measured results is taken from them. Until a
figure appears there, the sizes and margins in the specification are estimates from the plan.

Threshold voltages and M6 use
=============================

Both levels use RVT and LVT cells only. The counts below are of the final netlists, without fill, decap and tap
cells (the slice at its ECO stage, the top at its second ECO round).

===============  ==========  ==========  ==========  ========================================================
Level            RVT cells   LVT cells   LVT share   M6 tracks
===============  ==========  ==========  ==========  ========================================================
``mda_slice``    38,121      4,275       10.1%       33.5% of the tracks over the slice left free for the top
``mda_top``      82,970      7,801       8.6%        no signal wire on M6 over the slices; M6 only in the spine
                                                     and the strips
===============  ==========  ==========  ==========  ========================================================

The slice's abstract opens 28.8% of the M6 tracks to the top, less than the third that the slice keeps free,
because its pin-edge strip and the supply straps' keep-outs close the rest. The top routes none of its buses
over the slices, so nothing depends on the difference, and it is listed as open.
