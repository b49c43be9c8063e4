=====================
Sharjah-MDA interface
=====================

``mda_top`` connects to four feed decoders on its north edge, to the coherent link controller on its south edge,
and to an AXI4-Lite master and the NIC's PTP timer on its east edge. ``mda_slice`` is the partition that the top
places six times. This document gives what is seen at their ports and registers, in enough detail to verify the
block from them. The data formats (feed update, packed update, book line, merge rule and header) and the targets
are given in the specification.

Every signal is sampled on the rising edge of its clock. A transfer on a valid/ready channel takes place at each
edge at which valid and ready are both sampled high. Cycle counts refer to the port's own clock.

Ports of mda_top
================

===================================  =====  =====  ==========  ====================================================
Name                                 Dir    Width  Clock       Description
===================================  =====  =====  ==========  ====================================================
``core_clk``                         in     1                  core clock, 869.55 ps
``axi_clk``                          in     1                  AXI4-Lite clock, ``core_clk`` divided by two outside
``tod_clk``                          in     1                  time-of-day clock from the PTP timer, 3200 ps
                                                               ±100 ppm
``core_rst_n``                       in     1      async       core reset, active low
``axi_rst_n``                        in     1      async       AXI reset, active low
``tod_rst_n``                        in     1      async       time-of-day reset, active low
``feed0_valid`` to ``feed3_valid``   in     1      core_clk    update offered by feed N
``feed0_ready`` to ``feed3_ready``   out    1      core_clk    feed N can take an update, from a flop
``feed0_data`` to ``feed3_data``     in     256    core_clk    feed update
``req_valid``                        out    1      core_clk    line offered to the link controller, from a flop
``req_ready``                        in     1      core_clk    link controller takes the line
``req_data``                         out    512    core_clk    book line, word k at [64k+63:64k]
``req_header``                       out    64     core_clk    [63:32] link sequence tag, [31:0] host line address
``s_axi_awaddr``                     in     16     axi_clk     write address
``s_axi_awvalid``                    in     1      axi_clk     write address valid
``s_axi_awready``                    out    1      axi_clk     write address ready, from a flop
``s_axi_wdata``                      in     32     axi_clk     write data
``s_axi_wstrb``                      in     4      axi_clk     write byte enables
``s_axi_wvalid``                     in     1      axi_clk     write data valid
``s_axi_wready``                     out    1      axi_clk     write data ready, equal to ``s_axi_awready``
``s_axi_bvalid``                     out    1      axi_clk     write response valid
``s_axi_bready``                     in     1      axi_clk     write response ready
``s_axi_bresp``                      out    2      axi_clk     always OKAY (0)
``s_axi_araddr``                     in     16     axi_clk     read address
``s_axi_arvalid``                    in     1      axi_clk     read address valid
``s_axi_arready``                    out    1      axi_clk     read address ready, from a flop
``s_axi_rvalid``                     out    1      axi_clk     read data valid
``s_axi_rready``                     in     1      axi_clk     read data ready
``s_axi_rdata``                      out    32     axi_clk     read data
``s_axi_rresp``                      out    2      axi_clk     always OKAY (0)
``tod_time``                         in     64     tod_clk     time of day
``scan_en``                          in     1      static      scan enable, low in ``func`` and high in ``shift``
``scan_in``                          in     216    shift       chain inputs, [32s+31:32s] slice s, [215:192] top
``scan_out``                         out    216    shift       chain outputs, same order, tied low in the RTL
===================================  =====  =====  ==========  ====================================================

Ports of mda_slice
==================

=================================  =====  =====  ==========  ====================================================
Name                               Dir    Width  Clock       Description
=================================  =====  =====  ==========  ====================================================
``core_clk``                       in     1                  core clock
``core_rst_n``                     in     1      core_clk    synchronous reset, active low, driven by the top two
                                                             flops after its core reset synchronizer
``cfg_enable``                     in     1      core_clk    the slice's ``ENABLE`` bit, driven from the top's
                                                             register file and sampled on ``core_clk``. The
                                                             slice acts on its own copy one edge after the
                                                             port: the published tables are held clear from
                                                             the edge after it is sampled low until the edge
                                                             after it is sampled high.
``cfg_idle``                       out    1      core_clk    from a flop, high when no update or line was held in
                                                             the slice in the previous cycle
``upd0_valid``, ``upd1_valid``     in     1      core_clk    update for lane 0 (bank 0) or lane 1 (bank 1)
``upd0_ready``, ``upd1_ready``     out    1      core_clk    input buffer can take an update, from a flop
``upd0_data``, ``upd1_data``       in     269    core_clk    packed update
``pub0_valid``, ``pub1_valid``     out    1      core_clk    changed line offered by lane 0 or 1, from a flop
``pub0_ready``, ``pub1_ready``     in     1      core_clk    top takes the line, from a flop at the top
``pub0_line``, ``pub1_line``       out    512    core_clk    book line, word k at [64k+63:64k]
``pub0_index``, ``pub1_index``     out    8      core_clk    {bank, line}, equal to instrument [7:0]
``scan_en``                        in     1      static      scan enable
``scan_in``                        in     32     shift       chain inputs
``scan_out``                       out    32     shift       chain outputs, tied low in the RTL
=================================  =====  =====  ==========  ====================================================

An update on ``upd0`` must have instrument bit [7] clear and an update on ``upd1`` must have it set, since the top
steers by bank. With ``MDA_LANES`` = 1 the port set is the same, both update ports feed the single lane by
round-robin, lines of both banks leave on ``pub0`` and ``pub1_valid`` stays low.

Register map
============

The registers are 32 bits wide in the ``axi_clk`` domain, at the byte addresses below. Address bits [15:6] must be
zero and bits [5:2] select the register. Bits [1:0] are ignored.

=========  ==================  ======  =======  ===================================================================
Address    Name                Access  Reset    Contents
=========  ==================  ======  =======  ===================================================================
0x00       ``BASE0``           RW      0        host line address base of slice 0
0x04       ``BASE1``           RW      0        host line address base of slice 1
0x08       ``BASE2``           RW      0        host line address base of slice 2
0x0C       ``BASE3``           RW      0        host line address base of slice 3
0x10       ``BASE4``           RW      0        host line address base of slice 4
0x14       ``BASE5``           RW      0        host line address base of slice 5
0x18       ``FEED0_ACCEPTED``  RO      0        transfers accepted on feed 0 (from release 1.1)
0x1C       ``FEED1_ACCEPTED``  RO      0        transfers accepted on feed 1 (from release 1.1)
0x20       ``ENABLE``          RW      0        [3:0] feed enables, [13:8] slice enables, other bits read 0
0x24       ``STATUS``          RO      note     [5:0] slice drained, [8] core-domain time valid, other bits 0
0x28       ``FEED2_ACCEPTED``  RO      0        transfers accepted on feed 2 (from release 1.1)
0x2C       ``FEED3_ACCEPTED``  RO      0        transfers accepted on feed 3 (from release 1.1)
0x30       ``DROP_INVALID``    RO      0        updates dropped at the ingress with side 3 or slice 6 or 7
0x34       ``DROP_DISABLED``   RO      0        updates dropped at the ingress because their slice is disabled
0x38       ``DROP_LINES``      RO      0        lines dropped by the link arbiter because their slice is disabled
0x3C       ``LINK_SEQ``        RO      0        lines loaded into the output register since the core reset
=========  ==================  ======  =======  ===================================================================

``BASE`` and ``ENABLE`` are cleared by the AXI reset. ``STATUS`` reads 0 in every read whose bits are set (edge
C − 3 of the read table) from the fourth ``core_clk`` edge after ``core_rst_n`` falls to the third after it rises.
Its drained bits then follow the drain rule below and its time valid bit the time-of-day rule. The counters are
cleared by the core reset, count on ``core_clk`` and wrap at 2\ :sup:`32`. ``DROP_INVALID`` and ``DROP_DISABLED``
count up to four updates per cycle. An update that is invalid and addressed to a disabled slice is counted once,
in ``DROP_INVALID``.

``FEEDN_ACCEPTED`` counts every transfer on feed N, one at each ``core_clk`` edge at which ``feedN_valid`` and
``feedN_ready`` are both sampled high, whether the update is then merged or dropped. Each counter therefore adds
at most one a cycle, and the four together up to four. An update is counted at its accept edge and merged about
nine edges later, and under back-pressure it can wait in the block for as long as ``req_ready`` stays low. The
counts are therefore reconciled between idle points. At an idle point no update is held in the feed port
registers, relays, lane port registers or slices. Between two idle points without a core reset, with each counter
read at least four edges after the idle point, the increase of the four counts added together equals the updates
merged plus the increase of ``DROP_INVALID`` and ``DROP_DISABLED``. The registers are present from release 1.1.
In release 1.0 the four addresses are unmapped and read 0.

Reads of unmapped addresses return 0. Writes to read-only or unmapped addresses are ignored. Every response is
OKAY. Byte enables apply to the base registers byte by byte. In ``ENABLE``, ``s_axi_wstrb[0]`` writes the feed
enables and ``s_axi_wstrb[1]`` the slice enables.

Handshakes
==========

Feed ports
----------

``feedN_ready`` comes from a flop and does not depend on ``feedN_valid`` in the same cycle. The block does not
require ``feedN_valid`` or ``feedN_data`` to stay unchanged until the transfer. ``feedN_ready`` is low while the
feed is disabled, while the core-domain time is not valid (``STATUS[8]`` clear) and while the core reset is
asserted. In all other cases it is low only under back-pressure. Every transfer is either merged or dropped and
counted, and a feed that is ready is never made to lose an update.

Request channel
---------------

``req_valid``, ``req_data`` and ``req_header`` come from a two-entry output register. Once ``req_valid`` is high,
it and the data stay unchanged until ``req_ready`` is sampled high, unless a core reset clears the register.
``req_ready`` may be low in any cycle for any time. The tag of the first line after a core reset is 0, and each
further line's tag is one more, modulo 2\ :sup:`32`.

Slice ports
-----------

``updN_ready`` and ``pubN_valid`` come from flops in the slice, and ``pubN_ready`` comes from a flop in the top's
chain stage. The top holds ``updN_valid`` and ``updN_data`` until the transfer, and the slice holds
``pubN_valid``, ``pubN_line`` and ``pubN_index`` until the transfer. Lines of one lane leave in the order of the
lane's queue.

The top offers a publish slot one cycle ahead by raising ``pubN_ready``, so ``pubN_ready`` never depends on
``pubN_valid`` in the same cycle and may be high while ``pubN_valid`` is low. A line that appears on ``pubN_valid``
after edge t, while its lane holds no offer, is taken at edge t + 3 at the earliest, or at edge t + 2 when the
lane's previous line was taken at edge t. A lane waits in the cycle before edge t when it holds no offer in that
cycle and either its ``pubN_valid`` was high in the cycle before while it held no offer, or its previous line was
taken at edge t - 1 and its ``pubN_valid`` is high. A lane whose line is taken at edge t is offered the slot of
edge t + 1 again when, in the cycle before edge t, no other lane of its row waits and the chain register of the
row above will hold no line after edge t. When the row's chain register has no room for that slot, the lane is
offered the slot of edge t + 2 on the same terms. The slot of edge t + 1 of a row goes unused only when the row's
chain register has no room for it, when in the cycle before edge t no lane of the row waits and the chain register
of the row above will hold no line after edge t, or when the lane offered it again has no line by then. The chain
register keeps room for the line of the lane that holds the slot of edge t, also when that lane shows no line.

The slice's ``core_rst_n`` is synchronous. From the first edge at which it is sampled low, ``updN_ready`` and
``pubN_valid`` are low and ``cfg_idle`` is high, and they stay so until the first edge at which it is sampled
high. A transfer that completes at the first low edge is discarded by the reset.

AXI4-Lite
---------

The write address and write data channels are accepted together, and one write and one read may be outstanding.

* ``s_axi_awready`` and ``s_axi_wready`` come from one flop. It rises after an edge at which ``s_axi_awvalid``
  and ``s_axi_wvalid`` are both sampled high while the flop and ``s_axi_bvalid`` are low. The write completes at
  the next edge, at which the register takes the new value, the ready falls and ``s_axi_bvalid`` rises.
  ``s_axi_bvalid`` stays high until ``s_axi_bready`` is sampled high.
* ``s_axi_arready`` rises after an edge at which ``s_axi_arvalid`` is sampled high while ``s_axi_arready`` and
  ``s_axi_rvalid`` are low. At the next edge the read completes, ``s_axi_rdata`` takes the addressed register's
  value as it stood before that edge, the ready falls and ``s_axi_rvalid`` rises. ``s_axi_rvalid`` stays high
  until ``s_axi_rready`` is sampled high.
* The master must keep a valid high until its ready is sampled high, as AXI requires.

Values cross between ``axi_clk`` and ``core_clk`` through registers next to their users, so a change is seen a
fixed number of core edges after it is made. In the tables below, edges are ``core_clk`` edges, and an
``axi_clk`` edge coincides with the ``core_clk`` edge at which it is timed.

A write takes effect in the register file at edge W, the edge at which the write completes. Its value acts in the
core domain as follows. Every user but the header base has the new value from edge W + 3, so the testbench must
accept either value for the events at edges W + 1 and W + 2 that the table leaves open.

=======================================  ==================================================================
Value and user                           Old value up to, new value from
=======================================  ==================================================================
slice enable, ingress drop decision      update accepted at W + 1, at W + 2
feed enable, ``feedN_ready``             ready changes after edge W + 2, so a transfer at W + 2 follows the
                                         old value and one at W + 3 the new
slice enable, ``cfg_enable``             changes after edge W + 1, and the slice's own copy after W + 2
slice enable, link arbiter               line leaving the last chain register at W + 1, at W + 2
slice enable, drain monitor              drained bit computed at edge W + 1, at W + 2
=======================================  ==================================================================

A read returns values that the core domain held a few edges before it. Let C be the edge at which the read address
is accepted, at which ``s_axi_rdata`` is loaded. A read returns:

=============================  ===============================================================================
Register                       Contents
=============================  ===============================================================================
``DROP_INVALID``,              every update dropped by a feed transfer at edge C − 4 or earlier, none from
``DROP_DISABLED``              C − 3 on
``FEEDN_ACCEPTED``             every transfer on feed N at edge C − 4 or earlier, none from C − 3 on
``DROP_LINES``                 every line dropped at edge C − 4 or earlier, none from C − 3 on
``LINK_SEQ``                   every line loaded into the output register at edge C − 3 or earlier, none from
                               C − 2 on
``STATUS``                     the drained bits and the time valid bit as set at edge C − 3, with each drained
                               bit cleared while the slice's enable in ``ENABLE`` is set
=============================  ===============================================================================

These figures hold where the ``axi_clk`` edge meets the hold check against the coinciding ``core_clk`` edge, as
the constraints require. In a zero-delay simulation in which ``axi_clk`` rises after ``core_clk``, a copy on
``axi_clk`` takes the value after the coinciding ``core_clk`` edge instead, so each edge in the read table moves one
edge later (C − 3 for the drop, line and feed counters, C − 2 for ``LINK_SEQ`` and ``STATUS``). The write table
is the same in both.

Where requests meet
===================

The table gives the outcome wherever two requests can meet on one address or resource, or states that the order
is free. A free order means that the testbench must accept each order that keeps the stated rules.

=============================================  ===================================================================
Case                                           Outcome
=============================================  ===================================================================
Two feeds offer updates to one lane in one     The row's round-robin loads one into the lane port register and the
cycle                                          other waits in its relay. Which goes first is free.
Updates of different feeds to one instrument   The merge order is free, except that each feed's updates are merged
                                               in the feed's order. The lines published show the merged result of
                                               some such order, and the last line of the instrument equals the
                                               merge of all its updates in that order.
Back-to-back updates to one instrument in      They are merged in the order of issue, each on the result of the
one lane                                       one before, at one update per cycle. Each change is either
                                               published or overwritten in the queue by a later change of the same
                                               line. The newest line is always published.
A change to a line whose slot is being read    In the cycle in which the head read of slot s issues, a change to
(the drain of its slot)                        the line in s takes the tail. Both lines are published, the older
                                               first.
A change to a line that is queued and not      It overwrites the queued line, which is then published once with
being read                                     the newest contents.
A read and a write of one SRAM address on one  The SRAM returns the old data. In the book SRAMs the merge lane's
edge                                           forwarding supplies the newer line, so nothing of it is seen at the
                                               ports. A queue slot is never read and written on one edge.
An AXI read and an AXI write complete on one   Both take effect. If they address one register, the read returns the
edge                                           value before the write.
An AXI read of a counter that changes on the   Given by the counter read rule above.
same edge
A base change in mid-traffic by the            Disable the slice, wait for its drained bit, write the base, enable
procedure                                      the slice. Every line of the slice sent before the disable carries
                                               the old base, and every line sent after the enable the new one.
                                               Lines and updates of the slice in between are dropped and counted.
A base written while its slice is enabled      Lines of the slice sent after the write carry either base until the
                                               slice has been disabled and drained. Software must not do this.
An update for a disabled slice                 Dropped at the ingress and counted in ``DROP_DISABLED``. An update
                                               that passed the ingress before the disable is merged.
A line of a disabled slice                     Dropped by the link arbiter at the edge at which it leaves the last
                                               chain register, and counted in ``DROP_LINES``. It takes no tag and
                                               needs no ``req_ready``.
A slice enabled again                          Its published table was held clear, so the first update of each line
                                               publishes the whole line.
An update in the slice when ``cfg_enable``     The slice's copy of the enable changes one edge after the port. An
changes                                        update that writes back on that edge sets its published bit only if
                                               the copy was high, so after an enable the first update of a line
                                               may publish again. Either outcome is within the rules.
An invalid update                              Dropped at the ingress and counted in ``DROP_INVALID``. The feed's
                                               ready is not affected.
=============================================  ===================================================================

Drained status
--------------

``STATUS[s]`` is 1 only when slice s is disabled and no update or line of slice s has been held in the feed port
registers, relays, lane port registers, the slice, the chain registers or the output register for four consecutive
core cycles. It is 0 while the slice is enabled. A disabled slice whose lines wait behind other slices' lines
drains only while the request channel moves.

Resets at the ports
===================

A reset port may be asserted at any time, with every clock running. In simulation, where a synchronizer takes
exactly two edges and the reset ports change between clock edges, a reset acts at the ports as follows:

* The domain's ready outputs fall after the third edge of the domain's clock after the port falls, and the logic
  behind them is reset from the fourth edge. A transfer may complete at the first three edges, and the reset then
  discards what it carried. No transfer into the block completes from the fourth edge until the ready rises
  after the release. The slices are reset from the fifth ``core_clk`` edge, because their ``core_rst_n`` is one
  flop later than the top's core logic, and they leave reset one edge after it.
* The domain's valid outputs (``req_valid``, ``s_axi_bvalid`` and ``s_axi_rvalid``) fall after the fourth edge,
  when their registers are reset. A line or response taken at that edge is delivered complete.
* After the port rises, the ready outputs stay low until the third edge. An access offered at the first edge after
  the release is held by the master and completes once the ready rises.

In silicon each step can take one edge more, where the first synchronizer flop resolves late.

=====================  ===============================================================================================
Reset                  Seen at the ports
=====================  ===============================================================================================
``core_rst_n``         ``feedN_ready`` and ``req_valid`` are low during the reset. After it, the feeds become ready
                       when the time valid bit is set again (see Time of day). Lines already taken by the link
                       controller are not affected, and every update and line held in the block is lost. Counters
                       read 0 and tags start again at 0. Each line reads as zero until its first update, and the
                       first update of each line publishes the whole line. The AXI port keeps working.
``axi_rst_n``          The AXI readies and valids are low during the reset and pending responses are dropped.
                       Bases and enables read 0 after it, so every feed's ready falls and lines of every slice are
                       dropped and counted. Counters and tags go on.
``tod_rst_n``          Every ``feedN_ready`` falls after the third ``core_clk`` edge after the port falls, and
                       ``STATUS[8]`` is 0 as set at that edge. Both stay low until the time valid bit is set again.
                       Updates already accepted are published normally.
=====================  ===============================================================================================

Feed counters across resets
---------------------------

From release 1.1 the ``FEEDN_ACCEPTED`` counters follow the core reset alone. A transfer that completes at one of
the first three edges of a core reset is counted and then cleared with the rest. With C the edge at which a read is
accepted, as in the read table:

=====================  ===============================================================================================
Reset                  ``FEEDN_ACCEPTED``
=====================  ===============================================================================================
``core_rst_n`` alone   Reads 0 when C is the seventh ``core_clk`` edge after the port falls or later (the eighth where
                       the synchronizer resolves late), until the
                       first transfer after the release. No feed is ready until the time valid bit is set again, so
                       a read accepted in the first cycle after the port rises, and every read until then, returns
                       0. The AXI port keeps working throughout.
``axi_rst_n`` alone    The counters go on. The feed enables fall with the reset, so each count stops at the
                       transfers made before its feed's ready fell, by the write table's timing for the feed
                       enable. The first read after the release returns that count, unchanged while the feed stays
                       disabled.
``tod_rst_n`` alone    The counters go on and keep their value while the feeds are not ready.
``core_rst_n`` and     Read 0 after both end, as for the core reset alone. The feed enables are 0 and must be
``axi_rst_n``          written again before any count can rise.
=====================  ===============================================================================================

Time of day
-----------

The core-domain time valid bit (``STATUS[8]``) is cleared by a reset of either the core or the time-of-day
domain. It is set by the first word that crosses after the last of them ends. With the feed enabled and every
clock running, ``feedN_ready`` rises no later than 3 ``tod_clk`` periods plus 3 ``core_clk`` periods after the
last reset port rises, and one period of each later where a synchronizer resolves late. The write side writes its
first word on the third ``tod_clk`` edge after the release, the pointer takes two ``core_clk`` edges to cross,
and ``feedN_ready`` rises at the edge that reads the word.

Stamp lag rule. The receive timestamp of an update accepted at ``core_clk`` edge t (packed update bits [268:205],
published in word 6) equals a value that ``tod_time`` held at a ``tod_clk`` rising edge in the interval from
t − (3 ``tod_clk`` periods + 4 x 869.55 ps), which is t − 13,078.2 ps at 3200 ps, to t. With a rising
``tod_time``, the stamps of updates accepted later are never smaller. In this rule and in the ready bound above, a
``tod_clk`` period is the clock's actual period.

Latency and throughput
======================

Latency measurement rule. The latency of an update is the number of ``core_clk`` cycles from its accept edge
(``feedN_valid`` and ``feedN_ready`` sampled high) to the first edge at which ``req_valid`` is sampled high with
its line. It is measured for an update whose line is a change, on an enabled slice, with ``req_ready`` high and no
other traffic in the block. Without contention the latency is 16 cycles on every lane, equal to the bound given in
the specification's Targets, which it must not exceed.

Throughput measurement rule. The throughput of a workload run is 1,000 times the number of feed transfers,
summed over the four feeds, divided by the number of ``core_clk`` cycles from the first feed transfer to the last.
