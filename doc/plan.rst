=========================
Sharjah-MDA specification
=========================

Design
======

Sharjah-MDA is the market-data aggregator of a low-latency trading NIC. Four feed decoders deliver normalized
updates. The block stamps each update with its receive time, merges it into the 64-byte book line of its
instrument, and publishes every changed line to the coherent link controller, which writes the line into host
memory where the trading host polls it. The block runs at 1.15 GHz in ASAP7 with RVT and LVT cells only.

The block is built at two levels. The partition ``mda_slice`` holds the book lines of 256 instruments and is
placed six times. The top ``mda_top`` holds everything else.

=============  ============================  ==========================================
Level          Instances                     SRAM macros
=============  ============================  ==========================================
``mda_slice``  ``u_slice0`` to ``u_slice5``  16 ``fakeregfile_128x64`` and
                                             16 ``fakeregfile_64x64`` each
``mda_top``    one                           none
=============  ============================  ==========================================

The cell counts of both levels are given under Sizes and margins.

An update enters on one of the four 256-bit feed ports. The ingress registers it, stamps it with the core-domain
time of day and decodes its slice and lane. The four feed buses run south along the central spine through one
relay register per row of slices. At each row a round-robin picks, for each of the row's four lanes, one feed bus
whose head update targets that lane and loads the lane's port register. The slice takes the update into its input
buffer, and the merge lane of the update's bank reads the book line, applies the update's fields, detects a change
and writes the line back. A changed line enters the lane's staging queue, where it overwrites a waiting copy of
the same line. The queue head leaves by the slice's publish port into the publish chain, which runs north to south
along the spine and merges the lanes of each row by weighted round-robin. At the south end the link arbiter adds
the header and the link sequence tag and drives the request channel. A 32-bit AXI4-Lite port holds the host
address bases and the enables.

The ports, registers and handshakes are specified in the interface specification. The integration notes give what
the surrounding chip must provide.

Targets
=======

The requirements set the following targets. Timing is signed off at SS (0.63 V, 100 C) with on-chip variation,
and hold also at FF.

==========================================  =====================================================================
Item                                        Target
==========================================  =====================================================================
Core clock                                  1.15 GHz (869.55 ps)
Setup and hold uncertainty                  26 ps and 8 ps, in every mode
Feed inputs                                 390 ps input delay
Request channel outputs                     350 ps output delay
AXI4-Lite inputs and outputs                870 ps input and output delay
Time-of-day input                           1.3 ns input delay
Threshold voltages                          RVT and LVT, no SLVT instance at either level
Latency                                     at most 16 core cycles from update arrival to its changed line on
                                            the request channel, without contention
Throughput                                  one update per lane per cycle, four updates per core cycle
                                            sustained over the workload (4,000 per 1,000 cycles)
Partition starting utilization              63%
Channels between partitions                 at most 12 um
Static IR drop                              at most 2.5% of the supply on each rail
SRAM power for the IR analysis              1.8 mW per 128x64 macro, 1.2 mW per 64x64 macro
Scan                                        full scan, chains of at most 800 flops, shift at 200 MHz
Outline                                     about 1.8 times as tall as wide
==========================================  =====================================================================

Data formats
============

Feed update
-----------

A feed update is 256 bits. Bits that the table does not list ([31:13] and [191:160]) are reserved, are sent as
zero and are ignored.

===========  ==================================================
Bits         Field
===========  ==================================================
[10:0]       instrument
[12:11]      side (0 bid, 1 ask, 2 trade, 3 invalid)
[63:32]      exchange sequence number
[127:64]     price
[159:128]    size
[255:192]    exchange timestamp
===========  ==================================================

Instrument bits [10:8] select the slice, bit [7] the bank and therefore the merge lane, and bits [6:0] the line
within the bank. Slices 6 and 7 do not exist. An update with side 3 or slice 6 or 7 is invalid.

Packed update
-------------

The ingress packs each valid update into 269 bits (``MDA_UPD_W``), which the spine, the lane port registers and
the slice ports carry.

===========  ==========================================  ==========================
Bits         Field                                       Source
===========  ==========================================  ==========================
[10:0]       instrument                                  feed update [10:0]
[12:11]      side                                        feed update [12:11]
[44:13]      exchange sequence number                    feed update [63:32]
[108:45]     price                                       feed update [127:64]
[140:109]    size                                        feed update [159:128]
[204:141]    exchange timestamp                          feed update [255:192]
[268:205]    receive timestamp                           core-domain time at the accept edge
===========  ==========================================  ==========================

Book line
---------

A book line is eight 64-bit words. Word k of every line of a bank is held in SRAM k of that bank, so a write that
changes few words enables only the macros of those words. On the publish ports and the request channel, word k
occupies bits [64k+63:64k] of the 512-bit line.

======  ===========================================================================
Word    Contents
======  ===========================================================================
0       bid price
1       ask price
2       last trade price
3       ask size [63:32], bid size [31:0]
4       exchange sequence number [63:32], last trade size [31:0]
5       exchange timestamp of the last update
6       receive timestamp of the last update
7       instrument [10:0], side of the last update [12:11], other bits zero
======  ===========================================================================

Merge rule
----------

Every update writes its sequence number into word 4 [63:32], its exchange timestamp into word 5, its receive
timestamp into word 6 and its instrument and side into word 7. The side selects the remaining fields.

======  ===========================================  =========================================
Side    Price written                                Size written
======  ===========================================  =========================================
bid     word 0                                       word 3 [31:0]
ask     word 1                                       word 3 [63:32]
trade   word 2                                       word 4 [31:0]
======  ===========================================  =========================================

A bid or ask update is a change when its price or its size differs from the stored one. A trade is always a
change. An update whose line has its published bit clear is also a change. Every update is written back, changed
or not, and a changed line is queued for publication.

The write-back enables only the words that the side can change (words 0 or 1 or 2, word 3 or word 4, and words 4
to 7). An update that found its line-valid bit clear writes all eight words, so that the words it does not set are
stored as zero.

Request header
--------------

The request channel carries a 64-bit header with each line. Bits [63:32] hold the link sequence tag and bits
[31:0] the host line address, which is the host byte address divided by 64. The line address is the base register
of the line's slice plus the line's 8-bit index in the slice ({bank, line}, equal to instrument [7:0]), modulo
2\ :sup:`32`.

Slice
=====

A slice holds two banks of 128 book lines. Each bank has its own merge lane (``MDA_LANES`` = 2), its own eight
``fakeregfile_128x64`` book SRAMs, a staging queue in eight ``fakeregfile_64x64`` SRAMs, and three tables in
flops: the line-valid table, the published table and the queue table. Lane 0 serves bank 0 and update port 0,
and publishes on publish port 0. Lane 1 serves bank 1 on ports 1. The slice registers ``cfg_enable`` once more
before its lanes use it.

Input buffer
------------

Each update port feeds a two-entry input buffer whose ready output comes from a flop, so the top's lane port
register sees no combinational path through the slice. The merge lane takes the buffer's head when the issue rule
below allows it.

Merge lane
----------

The merge lane merges one update per cycle, also when consecutive updates target one instrument. Each stage takes
one cycle.

=======  ====================================================================================================
Stage    Work
=======  ====================================================================================================
L0       issue from the input buffer, read address to the eight book SRAMs, line compare against the three
         older updates in L1, L2 and L3
L1       SRAM data into the read register (zero when the line-valid bit is clear), forward select registered
         as one-hot flags
L2       base line from the youngest match among the L3 register, history 1, history 2 and the read
         register, field merge, change compare
L3       write-back with the word mask, enqueue or coalesce in the staging queue
=======  ====================================================================================================

A book SRAM returns the old data when a read and a write of one address meet on one edge. An update read at L0
therefore misses the write-backs of the up to three updates ahead of it. Two history registers hold the lines
written back one and two edges earlier, and the L3 register holds the line being written. The compare at L0 finds
the youngest older update to the same line, and L2 takes its base line from that register instead of the read
register. The line-valid and published bits are forwarded in the same way, so an update that follows the first
update of a line after a reset sees the line as valid and published.

Every update replaces words 5 to 7 and the upper half of word 4, so the macros of words 5 to 7 are never read and
only the lower half of word 4 is used. The requirements fix eight book SRAMs per bank, so those macros stay. They
are written by every update, and their read enables are held low.

The loop from the L3 register through the forward select and the field merge back into the L3 register is the
critical path of the block. To close it at 1.15 GHz without SLVT cells, the compare is made one stage early and
the one-hot select flags are replicated for each word, so each word's select drives 64 bits and not 512.

Line-valid and published tables
-------------------------------

The book SRAMs have no reset. Each bank keeps a 128-bit line-valid table in flops, cleared by the core reset and
set by the first write-back of a line. A line whose bit is clear is loaded into the read register as zero at L1,
so every line reads as zero after a core reset until its first update.

Each bank also keeps a 128-bit published table. It is cleared by the core reset and held clear while the slice is
disabled (``cfg_enable`` low). An update that finds its line's bit clear is a change and sets the bit. The first
update of each line after a reset or after the slice is enabled again therefore publishes the whole line.

Staging queue
-------------

Each lane's staging queue holds 64 lines of 512 bits in eight ``fakeregfile_64x64``, with word k in SRAM k. The
queue table holds, for each of the bank's 128 lines, a queued bit and the slot that holds the line. The queue
obeys the following rules:

* A changed line whose queued bit is set overwrites its slot (coalescing), so the host sees only the newest copy.
* Any other changed line takes the tail slot and sets its queued bit and slot.
* The head is read out in order, and its line's queued bit is cleared on the edge at which the head read issues.
* In the cycle in which the head read of slot s issues, a change to the line held in s takes the tail. On the
  queue table entry of that line, the new allocation wins over the clear.

The last rule keeps a change from coalescing into a slot whose read has already started, which would lose the
change. A line written into the queue at one edge is read at the next edge at the earliest, so a queue slot is
never read and written on one edge. There is no bypass around the queue.

The lane issues an update into L0 only when the queue can take a new entry for it and for every update already in
L0 to L3. The pipeline itself therefore never stalls, and a full queue stops only the input buffer, whose ready
then falls and holds the lane port register in the top.

Publish port
------------

The head read issues only when the publish output register will have room for the line, so a line read from the
queue is never lost. The publish output register drives ``pubN_valid``, ``pubN_line`` and ``pubN_index`` from
flops, and holds them until ``pubN_ready`` is sampled high.

The slice drives ``cfg_idle`` from a flop. It is high when the slice held no update and no line in any input
buffer, lane stage, staging queue or publish output register in the previous cycle.

One lane
--------

With ``MDA_LANES`` = 1 a single lane serves both banks. It takes the two update ports by round-robin, keeps one
staging queue whose queue table covers all 256 lines, and publishes on port 0. Port 1 of the publish side keeps
``pub1_valid`` low. The port set does not change. With two lanes in each row the chain keeps weight 4 for each row
above, so under full load a lane of row 0, 1 or 2 receives 4/15, 2/15 or 1/10 of the request channel. This
configuration cuts the slice to about half of its cells and halves its merge rate. The slice already synthesizes
well below the requirements' estimate (see Sizes and margins), and one lane would take it further from it, so the
block is built with two lanes.

Top
===

Ingress
-------

Each feed port has a two-entry port register with a registered ready. On the accept edge the ingress packs the
update and stamps it with the core-domain time register. It decodes the slice and lane from the instrument. It
drops an invalid update and counts it in ``DROP_INVALID``. It drops an update to a disabled slice and counts it in
``DROP_DISABLED``. An update that is both invalid and addressed to a disabled slice counts as invalid.

A feed that is disabled, or that meets an invalid core-domain time or the core reset, keeps its ready low, so its
updates wait in the feed decoder and are not dropped.

Feed relays and rows
--------------------

The slices stand in three rows. Row r holds ``u_slice(2r)`` on the west and ``u_slice(2r+1)`` on the east, and
row 0 is at the north end. Its four lanes are lane 0 and lane 1 of each of its two slices. The four feed buses run
south along the spine and pass one two-entry relay per feed in each row. Every relay has a registered ready, so no
ready path is longer than one hop.

At each row a round-robin picks, for each of the row's four lanes, one feed bus whose head update targets that
lane, and loads the lane's port register. An update for a later row moves on to the next relay. Updates of one
feed keep their order. The order between updates of different feeds to one instrument is free, because the
round-robin can serve a later update of one feed ahead of an earlier update of another.

Lane port registers
-------------------

Each of the twelve lanes has a port register of one entry at its row's stage, which drives the slice's
``updN_valid`` and ``updN_data``. The register loads when it is empty or when the slice's ready is high, and holds
its update while the slice's ready is low. It needs no second entry, because ``updN_ready`` comes from a flop in the
slice's input buffer.

Publish chain and weighted round-robin
--------------------------------------

The publish chain runs from north to south. Each row has a two-entry chain register, into which a weighted
round-robin merges the row's four publish ports and the chain register of the row above. The chain input carries
weight 4 for each row above and asks for all its slots when the register above will hold a line in the slot, so
a slot granted to the chain is filled, and under full load every one of the twelve lanes receives one twelfth of
the request channel. A chain entry carries the line, its 8-bit index and the 3-bit slice number.

``pubN_ready`` comes from a flop. The round-robin grants the next slot one cycle ahead and offers it to one lane by
raising that lane's ready, and the chain register keeps room for the line. The slice's ``pubN_valid`` arrives late
in the cycle. A request flop for each lane records a valid line that was not offered a slot, so a new line asks one
cycle after it appears. The lane that delivered a line at the last edge has a clear request flop and asks by its
``pubN_valid`` of the cycle instead. The register above will hold a line after the edge when it holds one that does
not leave at the edge, or when it loads one, either from the register above it or from a lane of its own row. Each
row's stage passes both parts to the row below. The first part reaches two rows down and the second comes from the
row above's ``pubN_valid``, so the chain's request is late as well. The round-robin works out its grant and its next
pointer from flops for each of the four cases of the two late requests, and the late requests only select among
them. When nobody asks, the lane just served is offered the next slot again, which keeps a single busy lane at one
line per cycle. The offer may therefore be high while the lane has no line. When the chain register has no room for
that slot, a flop for each lane keeps the repeat offer for one cycle and makes it then. A slot therefore goes unused
only when the row's chain register has no room for it, when no lane of the row holds a line that the round-robin has
seen and the register above holds none, or when a repeat offer finds its lane empty. Backlogged lanes fill every
slot of the request channel while any of them holds a line.

Link arbiter
------------

The link arbiter at the south end takes the lines of the row 2 chain register. It drops a line of a disabled slice
and counts it in ``DROP_LINES``, so no line is sent to a base that software has not programmed. Any other line is
loaded into a two-entry output register with its header. The tag is the link sequence counter's value at the load
edge, and the counter then increments, so tags start at zero after a core reset and are consecutive on the
request channel. The arbiter keeps its own copy of the six bases, so the header does not reach back to the
register file. Row 2's chain stage selects the base of each line from that copy as the line enters its chain
register and carries it beside the line, so the output register's cycle holds only the add of the index. A lane
entry of row 2 takes its own slice's base, and an entry from the chain register above selects the base by its slice
number.

Register file
-------------

The AXI4-Lite register file runs on ``axi_clk`` and holds the six slice base registers and the enables of each
feed and slice. A core reset leaves it unchanged, and an AXI reset clears every base and enable. The link sequence
counter and the three drop counters run on ``core_clk`` beside the logic they count and are cleared by the core
reset. The register file sits in the north-east corner and the users of these values are spread over the die, so
every value is registered again next to its reader, over a timed synchronous path, and no path crosses the die in
one cycle.

======================================  ============================================  ============
Value                                   Copy next to its reader                       Clock
======================================  ============================================  ============
feed and slice enables                  each feed's ingress                           ``core_clk``
slice enables                           each row stage, which drives ``cfg_enable``   ``core_clk``
slice enables                           the link arbiter and the drain monitor        ``core_clk``
bases                                   the link arbiter                              ``axi_clk``
counters, drained bits, time valid bit  the register file's read side                 ``axi_clk``
======================================  ============================================  ============

The link arbiter's copy of the bases runs on ``axi_clk``, so its 192 flops stand on the AXI domain's scan chain.
The copies delay each change by a few core edges, which the interface specification gives exactly for every value
but the bases, since a line takes its base as it enters row 2's chain register and can wait there for any time.
The delay is harmless for a base, which changes only while its slice is drained. A slice's copy of its enable
must never rise before the link arbiter's, for the reason given under Protocol models. The slice registers its
``cfg_enable`` once more, so its copy follows the arbiter's by one edge. The register map is given in the
interface specification.

Time of day
-----------

The time of day enters on ``tod_time`` with ``tod_clk`` and crosses into the core domain through a four-entry
dual-clock FIFO with Gray-coded pointers. An input register loads ``tod_time`` on every ``tod_clk`` edge, in reset
too, so the first word written after a reset is a sampled time and never a reset value. The FIFO is written on
every ``tod_clk`` cycle in which it is not full, and read into the core-domain time register in every core cycle
in which it is not empty. Since the core reads more than twice as fast as the time of day is written, the FIFO
holds at most one word in operation and the core-domain time follows every PTP tick.

The core-domain time carries a valid bit. It is cleared by a reset of either domain and set by the first word read
after the last of them ends. The feed ports are not ready while it is clear.

The stamp of an update is at most two ``tod_clk`` periods and five ``core_clk`` periods old (10.7 ns). One
``tod_clk`` period covers the write into the FIFO, three core periods cover the Gray pointer's synchronizer with a
late resolution, one covers the read into the time register and one the use at the accept edge. The stamp can
then be held for up to one more ``tod_clk`` period before the next word arrives. The stamp lag rule of the
interface specification allows 13.1 ns, which leaves a margin of 2.3 ns.

Drain monitor
-------------

The drain monitor keeps one drained bit per slice for the ``STATUS`` register. The bit of slice s is set when the
slice is disabled and no update or line of slice s has been held anywhere between the feed port registers and the
request channel for four consecutive core cycles. The places watched are the feed port registers, the relays, the
lane port registers, the slice itself (``cfg_idle``), the chain registers and the output register. Each unit
registers its own held flags for each slice where its entries are, and the monitor registers their OR once more,
so it joins only flops. The four-cycle window covers the lag of ``cfg_idle`` and of these registered flags, during
which an update moving between two watched places may be seen in neither.

Latency and throughput
======================

The latency of an update that meets no other traffic and whose line is a change is set by the registers on its
data path, from the feed port register to the request channel's output register, and by two cycles at the lane's
row in which the line waits for its slot in the publish chain. The count is the same for every row, because the
relays that a later row adds are taken away from the publish chain.

================================================================  ==========  ======
Section                                                           Registers   Cycles
================================================================  ==========  ======
feed port register                                                1           1
feed relays of rows 0 to the lane's row r                         1 + r       1 + r
lane port register                                                1           1
slice input buffer, L0, L1, L2, L3, queue read, publish output    7           7
request flop of the lane at its row's chain stage                 0           1
slot offered on ``pubN_ready`` one cycle ahead                    0           1
chain registers of rows r to 2                                    3 − r       3 − r
output register                                                   1           1
total                                                             14          16
================================================================  ==========  ======

The uncontended latency is therefore 16 cycles, equal to the bound, with no margin left. The queue write at L3 and
the queue read are separate edges because the queue has no bypass. The two cycles at the chain stage are the price
of a ``pubN_ready`` that does not depend on ``pubN_valid`` in the same cycle (see Publish chain and weighted
round-robin). The measurement rule is given in the interface specification.

Each lane merges one update per cycle, so the slices can take twelve updates per cycle. The four feeds deliver up
to four updates per cycle when their heads target different lanes. The request channel carries one line per
cycle, and coalescing in the staging queues absorbs the difference between the changed lines and the channel's
rate. Under a sustained load of changes to more distinct lines than the channel can carry, the queues fill, the
issue rule stops the input buffers and back-pressure reaches the feed ports. No update is lost in this case.

Clocks, resets and modes
========================

Clocks
------

======================  ===========  ================================================================
Clock                   Period       Source
======================  ===========  ================================================================
``core_clk``            869.55 ps    port
``axi_clk``             1739.1 ps    port, ``core_clk`` divided by two outside the block
``tod_clk``             3200 ps      port, the NIC's PTP timer, asynchronous to both others
                        ±100 ppm
======================  ===========  ================================================================

The core period of 869.55 ps lies within the 869.565 ps of 1.15 GHz. ``axi_clk`` is declared as a clock
generated from ``core_clk`` divided by two, so its 1739.1 ps lie within the 1739.13 ps of 575 MHz.
Bounds given in ``tod_clk`` periods hold for the clock's actual period, and the figures in ns beside them are for
3200 ps.

``axi_clk`` is a port so that the AXI4-Lite master outside and the register file inside see one clock at the
boundary. Its rising edge follows the ``core_clk`` rising edge by 0 to 30 ps at the boundary. Every mode's
constraints model this window as inter-clock uncertainty: 30 ps is added to the setup uncertainty from ``axi_clk``
to ``core_clk`` (56 ps) and to the hold uncertainty from ``core_clk`` to ``axi_clk`` (38 ps), the two checks
that the window can make worse. A source latency range on ``axi_clk`` would say the same, but sign-off refuses
source latency on a generated clock. Paths between ``core_clk`` and ``axi_clk`` are timed as single-cycle paths
of ``core_clk``. Paths
between ``tod_clk`` and the other clocks cross only through the time FIFO's Gray pointers and data words and the
reset synchronizers.

Reset synchronizers
-------------------

Each reset port is asynchronous and active low. It is brought into every domain that uses it by a plain two-flop
synchronizer (``mda_sync``), which synchronizes both the assertion and the release. All other flops use
synchronous resets, because the ASAP7 scan flops have no reset pin, and the synchronizer flops are the only flops
outside the scan chains.

==================  ===================================================================================
Domain              Resets used
==================  ===================================================================================
``core_clk``        core reset; time-of-day reset (FIFO read side and time valid bit)
``axi_clk``         AXI reset (register file and AXI channel state)
``tod_clk``         time-of-day reset and core reset (FIFO write side)
==================  ===================================================================================

The ready flops of a domain fall on the edge after its synchronized reset asserts, and the domain's logic is
reset from a registered copy of the synchronized reset, one edge later. The ready outputs are therefore low before
the logic behind them is reset, and no port accepts a transfer while that logic is in reset. In the core domain
the north strip, each row stage and the link arbiter keep their own copy of that register. Each row stage
registers its copy once more for each of its two slices, so a slice's ``core_rst_n`` is two flops after the
synchronizer and the slice resets one edge after the top's core logic. The slice's reset is therefore synchronous,
and the register beside the slice keeps the path across the die short. The delay shifts assertion and release
alike and needs no longer reset pulse. The synchronized reset asserts on the second edge after the port falls, or
on the third when the first synchronizer flop resolves late, and releases in the same way after the port rises.

Reset of one domain
-------------------

==================  ======================================================  ==========================================
Reset alone         Clears                                                  Keeps and continues
==================  ======================================================  ==========================================
core reset          all core logic of the top and slices, the line-valid    the register file (bases and enables),
                    and published tables, the queues, the counters, the     the SRAM contents (unreadable until
                    output register (``req_valid`` falls), the time         written again, because the line-valid
                    FIFO on both sides and the time valid bit               tables are clear)
AXI reset           every base and enable, the AXI channel state and any    all core logic and the counters
                    pending response
time-of-day reset   the FIFO on both sides and the time valid bit           all core logic, the register file, the
                                                                            counters and the input register, which
                                                                            goes on sampling ``tod_time``
==================  ======================================================  ==========================================

A core reset loses every update and line held in the block. Lines that the link controller has already taken are
not affected. After the reset the feeds are ready again once a time word has crossed, and the first update of
each line publishes the whole line, because its published bit is clear.

An AXI reset disables every feed and slice. The feeds' ready falls, and updates already past the ingress are
merged and published into the chain, where the link arbiter drops their lines as lines of a disabled slice. No
line is sent with a base of zero. Software must program the bases and enable the feeds and slices again.

A time-of-day reset stops the feeds until a time word has crossed after the reset, because the time valid bit is
clear. Updates already accepted are merged and published normally. No update is stamped with a stopped or zero
time.

Minimum reset lengths
---------------------

A reset must be held long enough for every clock, pipeline and handshake that it clears. Within each domain one
edge of the synchronized reset clears every control flop, because all resets are synchronous and the tables are
flops. The registered copies of the core reset in the rows, the link arbiter and the slices delay assertion and
release alike, so they need no longer pulse. The bound comes from the synchronizers and from the time FIFO, which
two resets in two domains clear together.

The time FIFO is cleared safely only if, in each domain, the FIFO side is still held in reset when the other
side's cleared pointer has crossed through its two-flop pointer synchronizer. Otherwise the side that leaves reset
first compares its own pointer with a stale copy of the other, sees a word that was never written and sets the
time valid bit with a stale time. For a reset pulse of length P, with periods Tc (``core_clk``) and Tt
(``tod_clk``), and a first synchronizer flop that captures cleanly:

* The write side clears its pointer on the third ``tod_clk`` edge after the port falls, no later than 3 Tt. The
  cleared pointer reaches the read side's comparison two core edges later, no later than 3 Tt + 2 Tc.
* Under the core reset the read side is reset from the core logic's registered copy, so it is still reset at the
  third core edge after the port rises, at least P + 2 Tc after the port falls. Under the time-of-day reset it is
  reset from the synchronizer's output and is still reset at the second core edge, at least P + Tc.
* The read side clears its pointer on the fourth core edge after the port falls under the core reset (4 Tc) and
  on the third under the time-of-day reset (3 Tc). The cleared pointer reaches the write side two ``tod_clk``
  edges later, and the write side is still reset at least P + Tt after the port falls.

=======================================================  ====================  ======================
Condition                                                Core reset            Time-of-day reset
=======================================================  ====================  ======================
cleared write pointer seen before the read side leaves   P ≥ 3 Tt (9.60 ns)    P ≥ 3 Tt + Tc
reset                                                                          (10.47 ns)
cleared read pointer seen before the write side leaves   P ≥ 4 Tc + Tt         P ≥ 3 Tc + Tt
reset                                                    (6.68 ns)             (5.81 ns)
=======================================================  ====================  ======================

A first synchronizer flop that resolves late adds one period of its clock to a step. On the write side this raises
the first condition by Tt, to 12.80 ns for the core reset and 13.67 ns for the time-of-day reset, which is the
bound used below. A late step on the read side only holds that side in reset longer. In every case the read side
leaves reset at least 2.9 ns before the write side (within 4 Tc of the last release against at least 2 Tt), so
the FIFO starts empty and the first word read is a fresh one.

================  ===========================  ========================  ============================================
Reset port        Derived bound                Specified minimum         Margin and reason
================  ===========================  ========================  ============================================
``core_rst_n``    12.80 ns, 15 core cycles     16 ``core_clk`` cycles    1.1 ns, which also covers the delay from
                                               (13.91 ns)                the port to each synchronizer
``axi_rst_n``     2 ``axi_clk`` cycles         8 ``axi_clk`` cycles      one reset generator with a 13.91 ns pulse
                  (one clean capture)          (13.91 ns)                serves both the core and AXI domains
``tod_rst_n``     13.67 ns, 5 ``tod_clk``      8 ``tod_clk`` cycles      11.9 ns, because a FIFO started from stale
                  cycles                       (25.6 ns)                 pointers fails silently
================  ===========================  ========================  ============================================

Each minimum assumes that every clock of the domains involved runs during the reset. The AXI reset clears only its
own domain, and the core logic reads the cleared enables over the synchronous path, so it needs no more than one
clean capture by its synchronizer.

Modes
-----

The block has two modes. In ``func`` the clocks run at the periods above and ``scan_en`` is low. In ``shift``
``scan_en`` is high and every clock port runs at 200 MHz (5 ns), so ``axi_clk`` is not derived from ``core_clk``
in that mode. Each mode has its own constraints. ``scan_en`` is held constant in each mode, because the block has
no capture mode at speed.

Scan
----

The block has full scan. Chains hold at most 800 flops and never mix clock domains. The chain counts are fixed in
the shared header. They were sized from the plan's flop estimate, and the synthesized flops fit them with room to
spare. Every flop of the slice and every flop of the top except its 22 synchronizer flops is on a chain. The chain
lengths below are those that the placement stage of the current run stitched.

==========  ======  ==========================================  ======================
Level       Chains  Flops per chain                             Scan port bits
==========  ======  ==========================================  ======================
slice       32      293 or 294                                  ``scan_in[31:0]``
top         24      566 (``axi_clk``), 769 or 770 on each of    ``scan_in[215:192]``
                    22 (``core_clk``), 326 (``tod_clk``)
==========  ======  ==========================================  ======================

The top's ``scan_in`` and ``scan_out`` buses are 216 bits wide. Bits [32s+31:32s] connect to the chains of slice
s, and bits [215:192] to the top's own chains. The top's chains are shared among its three clock domains in the
order ``axi_clk``, ``core_clk`` and ``tod_clk``: one chain on ``scan_in[192]`` for the ``axi_clk`` flops, 22
for the ``core_clk`` flops, and one on ``scan_in[215]`` for the ``tod_clk`` flops. The RTL declares the scan
ports and ties ``scan_out`` low, and the flow stitches the chains.

The scan ports are timed in ``shift`` only. In ``func`` ``scan_en`` is low, so a scan output only repeats the last
flop of its chain, which no functional receiver reads, and a scan input reaches only scan data pins that the scan
mux does not select. Both have false paths in ``func``, since a chain pin on the west edge and a slice scan pin
across the spine are too far apart for a functional budget.

Clock gates are ``ICGx*`` cells behind the wrapper ``mda_clock_gate``, with the test enable on ``scan_en``, so
every gated flop shifts. The SRAMs are behind ``mda_book_ram`` and ``mda_queue_ram`` and the synchronizers behind
``mda_sync``.

Floorplan
=========

Outline
-------

The outline is about 1.8 times as tall as it is wide. Two columns of three slices flank a central spine of top
logic. The west column holds ``u_slice0``, ``u_slice2`` and ``u_slice4`` from north to south, and the east column
the odd slices, mirrored about the vertical axis, so that every slice port faces the spine. A strip of top logic
runs along the north edge (ingress and time of day) and another along the south edge (link arbiter and output
register). Stacked slices are 10 um apart, within the limit of 12 um for channels between partitions. The spine is
not a channel but the top's own logic area, whose width is set by its tracks.

The ingress, the link arbiter, and the register file with the time of day are held in placement regions beside
their pins. The ingress region is 200 um wide in the north strip and the link arbiter's is 100 um wide in the south
strip, both centred on the spine, and the register file's is in the north-east corner. Before placement a gate
whose loads all lie in one region joins that region, so the logic in front of a unit's registers stays with them.

The row stages (relays, lane port registers, round-robin and chain register) are not held in regions. Fenced at
their slices' mid-height, their cells piled up at the region edges toward the neighbouring rows, and the buses
turning there overflowed the spine. The register file's copies of the link arbiter's counters and of the drained
bits are also left out of its region and placed free.

Pins
----

==============  ===================================================================================
Edge            Pins
==============  ===================================================================================
north           ``feed0_*`` to ``feed3_*``, with ``core_clk`` and ``core_rst_n`` at the spine's axis
south           ``req_*``, centred on the spine
east            ``s_axi_*``, ``axi_clk``, ``axi_rst_n``, ``tod_time``, ``tod_clk`` and ``tod_rst_n``,
                beside the north strip
west            ``scan_en``, ``scan_in`` and ``scan_out``, beside the north and south strips
==============  ===================================================================================

The slice's pins are all on its spine edge, centred at its mid-height.

Inside the slice
----------------

Lane 0 occupies the north half of the slice and lane 1 the south half. Each lane's eight book SRAMs stand in a row
along the slice's outer edge, and its eight queue SRAMs in a row beside them toward the slice's centre, with SRAM
k of both rows in one column. The columns stand in back-to-back pairs, mirrored so that the pin edges of each pair
face the channels on either side, which open toward the lane logic. The word-k slice of the datapath sits next to
its column. No cell is placed in the channels or within 2.0 um above and below each lane's SRAM rows.

The port logic (input buffers and publish registers) is not fenced and is placed freely along the spine edge. A
fence of 6.2 um along that edge, sized for its 2,116 flops at 75% density, drew every port net and queue read bus
into the strip and routed worse than free placement (see the run record Slice closure, section Port logic
fence).

Routing layers
--------------

The slices route signals on M1 to M6 and leave a third of the M6 tracks over their area to the top. The reserved
tracks lie in bands every 10.8 um, one in every second gap between the M6 supply strap pairs, and each band runs
from edge to edge of the slice, so that no wire of the slice takes a band's track in the core margin or along the
pin edge. In releases 1.0 and 1.1 the bands are 3.712 um wide and the abstract opens the bands alone, which leaves
the top's router 829 of the 2,611 M6 tracks. Release 1.2 grows each band into the room beside it and opens that
room in the abstract, for 881 tracks (see Release 1.2: the slice's M6 reservation). Reserving also the 16 tracks of
the core margins failed the slice's global route (2,415 nets against 2,351 tracks across the east edge of the SRAM
array), so the slice has no M6 track to spare beyond the room beside the bands.

The slice's abstract blocks M1 to M5 over the whole slice, and M6 everywhere except the bands and a 1 um strip
along the pin edge. Along the pin edge it blocks M1, M2, M3 and M5 up to the edge, and it keeps every signal pin
clear of obstructions on its own layer by that layer's spacing (0.024 um on M4, and the wide-metal spacing of
0.072 um on M6, because the abstract's merged obstructions count as wide metal). The top routes signals on M2 to
M7 and keeps them off the slices entirely, on M1 to M7, except for a 0.1 um strip on M4 and M6 that holds the pins.
Its buses stay in the spine, so the current layout leaves the reserved bands empty. M8 and M9 carry only power.

Power grid
----------

The slices have M1 and M2 rails, M5 straps every 1.35 um and M6 strap pairs every 5.4 um. The M6 pairs are the
slice's supply pins.

=====================  ==================  ==========  ==========================================
Layer                  Width               Pitch       Connects
=====================  ==================  ==========  ==========================================
M1, M2                 rails               each row    cells
M5                     0.12 um             1.35 um     rails, and the SRAMs' M4 supply pins
M6 over the SRAM rows  0.288 um, in pairs  5.4 um      M5 straps, the top's M7 straps
M6 over the band       0.16 um, in pairs   5.4 um      M5 straps, the top's M7 straps
=====================  ==================  ==========  ==========================================

With the SRAMs at their specified power the slice's drop lies in the M2 rails and the via stacks down from M5, so
the M5 pitch counts and the M6 pitch hardly does. Sign-off adds the SRAMs' Liberty power, and that current drops
mostly in the V5 and V4 cuts between the M6 straps and the SRAMs' M4 supply pins, so the number of cuts counts. A
wide M6 strap takes 2 x 4 cuts where it crosses an SRAM pin, against 2 x 2 for a narrow one. Over the band the
straps stay narrow, because the buses to the spine edge need those tracks. Wider M5 straps, or wide M6 straps over
the whole height, failed global routing.

The top has M7 straps at a 10.8 um pitch, which meet the slice M6 pins and the top's own grid, under an M8 and M9
mesh that carries the power from the bumps. In its own rows the top has M5 straps every 2.7 um and M6 straps
every 5.4 um. At a 5.4 um M5 pitch the clock buffers at the ends of the spine's rows, up to 5 um of rail from the
nearest strap, dropped 14 mV. The top's grid is built with keep-outs on M1 to M6 that are 2 um larger than each
slice, so its rails and its M5 and M6 straps end clear of the slices' pins, and over a slice it places only the M7
straps and their V6 vias onto the slice's M6 pins. Each bump is a 16 um pad whose pins are clipped to the M9
straps under it, and the drop analysis takes four feed points along each of those straps.

The drop analysis draws a hardened block's current at the middle of each of its supply pin shapes. The slice's
abstract therefore gives each M6 supply strap as pieces 1.35 um long, one M5 strap pitch, so that the slice's
current enters the top's grid along its straps, where the slice's own M5 straps feed them. Given whole, each
strap took its share of 0.27 W at one point, and the top read 14.6%. The SRAM
rows draw about 3.4 W/mm2, more than twice the die's average, so the bump pitch and the M8 and M9 strap pitch are
set for the SRAM rows and not for the average (see Sizes and margins).

Port buffers and repair
-----------------------

Both levels put a buffer on every input and output port in placement, so no port pin meets logic directly, as the
sign-off electrical check requires. ``scan_en`` is held low by case analysis in the placement's constraints, which
the port buffering leaves out, so its buffer is inserted by name. Ports that no cell reads, such as unused bits of
the feed words, get none. The buffers are then held (dont_touch) through every later repair. A setup repair that
may remove buffers had taken the buffer of ``feed1_valid`` in run G5, and the flow gate now fails on a port without
its buffer.

The ``scan_en`` tree is built in placement and held, as the clock trees are. After the repair of every net, the
tree's nets are repaired again alone with 35% of the slew limit in hand, because the placement estimate undercounts
the routed wires, and then held with their drivers. Left free, setup repair rebuffered the tree's branches: in run
G5 a BUFx2 drove 34 enables over 60 um, and 68 enables reached 0.403 ns at SS against 0.32 ns. The routed ECO
still repairs any net over a slew or load limit, releasing a held net for that repair alone.

After detailed routing the slice has an ECO stage. It reads the routed database with extracted parasitics at SS
and FF, repairs setup under the functional constraints, and repairs hold to a margin of 6 ps under the functional
and then the shift constraints. The functional set's port exceptions are taken back before the shift set is read,
because its false paths on the scan ports would otherwise hide every scan-input hold path. The stage then routes
the nets of the changed cells again, and reroutes the nets that the router's report names, for up to three rounds.
The 6 ps margin covers the difference between the flow's extraction and sign-off's, which reads about 5% less
capacitance. With a smaller margin one write-data pin of a book SRAM (50 ps hold time, typical view only) missed
hold at FF by under 0.5 ps.

At the top, setup is repaired in SS sessions and hold in separate FF sessions, first under the functional and
then under the shift constraints. A session with both corners loaded mixes their clock arrivals into the port
budgets, and it over-repaired hold by about 80 ps on every feed port bit. The top's ECO repairs hold first, then
setup twice with a route after each, so the hold margin covers what the later steps take back. In run G5 the ECO
repaired hold at FF to +1.0 ps, the setup rounds and routes after it left -4.6 ps in the flow's extraction, and
sign-off read -5.2 ps on one scan path, so 6.2 ps were lost after the repair. The margin is 7 ps.

Sizes and margins
=================

The plan sized the block from the requirements' estimates. The outline is derived again from the synthesized
netlist by the floorplan script, which prints its derivation, and the figures in this section that are not marked
as estimates come from the current run of the flow, at the stage named.

The frozen RTL has ``MDA_LANES`` at 2, the top of its range, and no logic is added or cut to reach a size. The
table counts standard cells as the floorplan check does, without taps, fillers, the slice's 32 SRAMs and the
top's six slices. With them, synthesis reports 27,903 cells for the slice and 53,481 for the top.

=========================  ========  ===============  ======  ============  ============  ============
Level                      Estimate  After synthesis  Repair  Port buffers  Placed, plan  Placed, run
=========================  ========  ===============  ======  ============  ============  ============
``mda_slice``              48,000    27,871           4,997   1,653         34,521        34,999 (S35)
``mda_top``, own cells     30,000    53,475           13,952  1,795         69,222        67,677 (Tr13)
block, with six slices     318,000   220,701          43,934  11,713        276,348       277,671 (Tr13)
=========================  ========  ===============  ======  ============  ============  ============

The slice has 9,396 flops after synthesis where the estimate assumed about 20,000, because only the 288 bits of a
line that an update can keep are read back and forwarded (run record Trial synthesis and the lane count). The top
has 17,851 flops, close to its estimate of 17,000, but nearly all of them are wide data registers with a select
in front of every bit. The feed relays hold 6,636 of them, the lane port registers 3,228 and the publish chain
3,289. Their selects and the chain's merges, with the port buffers and repair, take the top to more than twice its
estimate. The whole block is placed 12% below the requirements' estimate of about 318,000 cells.

Placement changes the synthesized netlist in three ways. The scan swap replaces every flop by its scan twin and
adds no cell. Repair adds tie cells, the ``scan_en`` tree and the buffers of timing-driven placement. The repair
column is what placement added to the same synthesized netlists before every port had a buffer, in run S20 for the
slice (32,868 placed, run record Slice placement) and in run Tr9 for the top (67,427 placed, run record Top
closing). The port buffers are given under Port buffers and repair.

The closing run placed 1.4% more than the plan in the slice and 2.2% less at the top, 0.5% more over the whole
block, because repair follows the timing of each placement (G5 had placed 280,118, 1.4% more). The floorplan check holds the whole block's placed count to
the plan within 5%. That leaves room for the spread of repair and still fails on a missing slice (12.6% of the
block) or on a lane count of 1, which removes about a third. The check prints the requirements' estimate beside
the count and does not judge it.

The slice has far fewer cells and flops than estimated, so its outline and the die are smaller than the plan's
first outline (149 x 194 um for the slice and 358 x 662 um for the die).

Slice outline
-------------

The slice's starting utilization counts standard cells, taps and macros over the core area. The floorplan stage
counts every flop as its scan twin and keeps the plan's aspect ratio of 194 to 149.

==============================================================  ======================
Item                                                            Area
==============================================================  ======================
16 ``fakeregfile_128x64`` (8.36 x 33.6 um)                      4,494 um2
16 ``fakeregfile_64x64`` (8.36 x 28.0 um)                       3,745 um2
standard cells after synthesis, with scan flops                 4,970 um2
taps                                                            127 um2
total                                                           13,336 um2
core at 63%                                                     127.5 x 166.0 um
slice with its 0.54 um core margin                              128.63 x 167.13 um
==============================================================  ======================

The floorplan stage reports 62.6% utilization for this core. Each lane's two SRAM rows are 61.6 um tall. Their
eight columns, in four back-to-back pairs with 10 um channels between the pairs, take about 97 um of the core's
width from the side away from the spine. That leaves about 24 um along the spine edge for the port logic and about
21 um of each half's height for the lane logic.

Spine and die
-------------

About 1,084 wires of the four feed buses (4 x (269 + 2)) and 525 of the publish chain (512 + 8 + 3 + 2) pass each
row boundary from north to south. M3, M5 and M7 give about 34 usable tracks per um after straps and routing margin.
The floorplan gives the buses 60% of the spine's tracks, which leaves the rest for the row stages' local wiring,
so the spine is (1,084 + 525) / (34 x 0.60) = 78.9 um wide. The top's cells after synthesis cover 8,320 um2 and
would need only 21.1 um at 25% utilization, so the spine is set by its tracks and not by its cells, and it is
above the 50 um minimum.

=====================================  ==========================================
Item                                   Size
=====================================  ==========================================
slice                                  128.63 x 167.13 um
spine                                  78.89 um wide
north and south strips                 40 um tall
channel between stacked slices         10 um
die                                    336.15 x 601.56 um (2 x 128.63 + 78.89 by
                                       3 x 167.13 + 2 x 10 + 2 x 40, rounded up
                                       to whole rows), 1.79 times as tall as wide
=====================================  ==========================================

After placement the top's own cells cover 11,665 um2 of the 73,200 um2 of the die outside the slices.

Slice pin edge
--------------

A slice has 1,655 pins: 542 on the update ports, 1,044 on the publish ports, 65 scan pins and four others. They
stand on the spine edge, 1,209 on M4 at every second track (96 nm) and 446 on M6 at every second track (128 nm)
outside the reserved bands and the supply straps, from 25.2 to 141.2 um above the slice's south edge.

The pitch is set by the line-end rules. On every routing layer the corner keep-out of a line end reaches 0.25 nm
further sideways than the minimum spacing (0.02425 um against 0.024 um on M4, 0.03225 um against 0.032 um on M6),
so a wire on the next track may not pass within 48 nm of a line end. Pins on neighbouring tracks end together at
the slice's edge, and the wire into one of them passes the line end of the next until that one is wired too, so
the router found no clean way into pins on every track. From the pins' 67 um window on every M4 track it stacked
vias on the pins and ran up to M7 over the slice, or down onto an M3 track inside the slice, which left 197
markers, 27 deck markers and 19 shorts (run G5). At every second track the wire into a pin keeps 72 nm from the
next pin.

The pin access budget per slice edge is therefore:

==============================  ===================  ===================  ==================================
Item                            M4                   M6                   Reason
==============================  ===================  ===================  ==================================
pins                            1,209                446                  M6 outside the bands and straps
pitch between neighbours        96 nm                128 nm               two tracks, for the line-end rule
window                          116 um               116 um               25.2 to 141.2 um of 167.1 um
first via of each net           in the spine         in the spine         strip closed on M1 to M3 and M5
slice tracks behind the window  every second M4      every M6 track       between the pins and the bands
                                track                outside the bands
==============================  ===================  ===================  ==================================

Every net reaches its pin on the pin's own layer from the spine, and its first via lands in the spine, where the
router can stagger the vias of neighbouring nets. The slice's own wires reach the pins on the tracks between them,
and its global route has room behind the taller window: with the port logic unfenced, the crowded place is the
east edge of the SRAM array, not the pin edge. The top's first detailed route on these pins has no violation
(run Tr12).

Slice port budget
-----------------

Both sides of every slice port are registered. The slice's constraints set its inputs to arrive 350 ps after
``core_clk`` and its outputs to be due 350 ps before the next edge. The 350 ps on the top's side hold the
clock-to-output of the top register (about 80 ps at SS), a buffered wire as long as the spine is wide, the
enable tree of a lane port register under a registered ready, and the skew between the two levels' port
registers. The slice keeps 869.55 − 350 − 26 = 493.55 ps for its own side, which holds a buffer and the port
register's setup or clock-to-output. The same budget applies to ``core_rst_n`` and ``cfg_enable``. In ``shift``
the scan inputs arrive 2.0 ns after the clock and the scan outputs are due 2.0 ns before the next edge, 40% of the
period on each side, and in ``func`` the scan ports are not timed.

Top port budgets
----------------

=======================================  ==========  ======================================================
Ports                                    Clock       Budget
=======================================  ==========  ======================================================
``feed*_valid``, ``feed*_data``          core_clk    390 ps input delay (locked)
``feed*_ready``                          core_clk    390 ps output delay, like the feed channel
``req_valid``, ``req_data``,             core_clk    350 ps output delay (locked)
``req_header``
``req_ready``                            core_clk    350 ps input delay, like the request channel
``s_axi_*``                              axi_clk     870 ps input and output delay (locked)
``tod_time``                             tod_clk     1.3 ns input delay (locked)
``scan_in``, ``scan_out``                each chain  2.0 ns input and output delay in ``shift``, false
                                         clock       paths in ``func`` (see Scan)
``scan_en``                              none        held constant in each mode
``core_rst_n``, ``axi_rst_n``,           none        asynchronous, at most one ``core_clk`` period from the
``tod_rst_n``                                        port to each synchronizer's first flop
=======================================  ==========  ======================================================

Port registers meet the clock within 5% of the period of its mean arrival, which is 43 ps on ``core_clk``. The
time FIFO's Gray pointers and data words cross with a path delay of at most one ``core_clk`` period, and its data
words are read only after their pointer has crossed.

Critical paths
--------------

The merge loop has 843.55 ps after the setup uncertainty, of which the 5% derate takes about 40 ps and the flops
about 110 ps. The SRAM read path starts with a macro clock-to-output of 218 ps in the typical view, 240 ps with the
10% derate, and leaves about 570 ps for the wires from the five macros that are read and for the line-valid
select into the read register.

IR drop
-------

The static drop is shared out as 0.5% of the supply in the slice and 2.0% at the top, against 2.5% on each rail,
because the drops of the two levels add. Sign-off judges each level against its own share. The IR budget check
(``make ir-budget``) adds the two levels' sign-off drops on each rail and fails where the sum exceeds 2.5% or a
level exceeds its share. The slice's final layout drops 0.46% at sign-off after its ECO stage,
close to its share, with the grid given under Power grid. Most of the block's drop is expected in the top's mesh
above the SRAM rows.

The SRAMs draw 1.8 mW per ``fakeregfile_128x64`` and 1.2 mW per ``fakeregfile_64x64``, 48 mW per slice and
288 mW in all. In the plan's 149 um slice a lane's 24 mW of SRAM power over its two rows (149 x 61.6 um) is
2.6 W/mm2 from the macros alone, and about 3.4 W/mm2 with the lane logic beside them. At a bump pitch of 50 um the
top's mesh would drop about 2.8% over the SRAM rows. The drop scales with the square of the bump pitch at a given
current density, so the bumps (the IR analysis's feed points on M9) are set at a 40 um pitch, which gives about
1.8%. The M8 and M9 mesh has a 10 um pitch.

These are estimates for the plan's outline. The current slice is 128.63 um wide with the same SRAM power, so the
density over the rows is about 16% higher (3.0 W/mm2 from the macros alone), and the same estimate then gives
about 2.1% at a 40 um pitch, slightly above the top's share. The ir check at both levels, with these feed points,
gives the figures that count: 0.46% in the slice, and 1.10% on VDD and 1.29% on VSS in the top (runs, Top sign-off
items). Summed, the drop is 1.56% on VDD and 1.73% on VSS (runs G3 and G5).

Sign-off counts each SRAM at its Liberty power, about 6.3 mW at the workload, in addition to the specified figure,
and gives 272 mW for a whole slice. The estimates above count the specified SRAM power only, so they are low for
the top's mesh.

On-chip variation
-----------------

Timing uses a derate of 5% on cells and nets, early and late, and of 10% on the SRAM macros, whose only timing
view is typical.

Protocol models
===============

The ordering rules of the slice, the publish chain and the link are model-checked in two Murphi models, which
``make model`` runs. Each model is run with the rules of this specification and once for each rule removed, and
each run with a rule removed must fail its check.

The message model follows one slice with one lane at the level of messages. Two feeds send three updates in all to
two instruments through two-entry relays, changed lines pass a two-slot staging queue whose head read is split
into issue and return, and lines go through the publish register, one chain register, the link arbiter and the
output register to a link that may hold off for any time. The host disables the slice, polls the drained status,
writes a new base and enables the slice again. A message that a state does not expect is an error. The lane model
follows one merge lane and its staging queue edge by edge, with stages L0 to L3, the book SRAM with old data on a
same-edge read and write, both history registers, the registered forward select, the line-valid, published and
queue tables, the head read and the publish output register, and a core reset on any edge. It runs with three
instruments and two slots, and with two instruments and three slots for three updates in flight.

The models check the ownership of each queue slot and each message, the data of every line that reaches the link
against a reference merge, the order of the lines of each instrument and of the updates of each feed, that no line
reaches a base written after the drained status, that the queue never overflows, and that traffic drains. The
rules of this specification gave no counterexample. With one rule removed each model failed, and the failing cases
are the following, each of which is a testbench case:

* Without the coalescing fix, two back-to-back changes to one instrument on an idle lane with the publish port
  stalled lose the second change.
* Without the all-word write, the first update after a core reset leaves stale words, which a later update
  publishes or merges into so that it finds no change.
* Without the line-valid table, a line written before a core reset is merged into after it.
* Without forwarding from history 2, an update issued two cycles after another to the same line loses the first
  update's fields.
* With an issue rule that counts only the new update, the staging queue overflows under a stalled publish port.
* Without the published table, an unchanged update after a reset or a base change is not published, and the host
  has no copy at the new base.
* With a drained status that ignores the chain and the output register, the base can be written while a line with
  the old base is still in the output register.
* With a link arbiter that holds the lines of a disabled slice instead of dropping them, the slice never drains.
* With a lane port that takes the youngest relay entry, updates of one feed merge out of order.

Writing the models fixed the following points, which the RTL follows:

* The line-valid and published bits are read in L1 beside the SRAM data, so they can miss the write-back of the
  update three ahead. Forwarding covers this, and a forwarded line counts as valid and published.
* An update that read its line-valid bit clear writes all eight words, also when its base line was forwarded.
* A head read clears the queued bit only while the queue table still points at the slot being read, which makes
  an allocation on the same edge win.
* The issue rule counts the queue before the head read of the same edge, so an enqueue into a full queue is an
  overflow even when the head slot is read on that edge.
* The head read issues when the read stage is empty or moves on that edge, which keeps one line per cycle.
* A slice's own copy of its enable may follow the link arbiter's and the drained status's, but never leads them.
  A slice that saw the enable first would set published bits for lines that the arbiter still drops, and an
  unchanged update would then leave the host without a copy at the new base.

The models leave out trade updates and the words that every update writes, the four-cycle window of the drained
status, the crossing of the enables into the core domain, feed enables, invalid updates, the counters, the link
sequence tag, the time of day, the second lane of a slice, more than one slice and the weighted round-robin. The
lane model keeps the slice enabled, so its published table is cleared only by a reset, and the message model
covers the clear while disabled. Each model runs in under two minutes, and ``make model`` in about three.

RTL freeze
==========

The RTL is frozen at commit ``ec6e775``, whose last change selects the base in row 2's chain register. Later
changes to ``rtl/`` need a reason from a report, a review or a failing test. The outline that the frozen RTL gives
at 63% starting utilization of the slice is the following.

==========================  ===============================
Item                        Size
==========================  ===============================
Slice (``mda_slice``)       128.628 x 167.130 um
Die (``mda_top``)           336.150 x 601.560 um
Die area                    202,214 um2
==========================  ===============================

Release 1.1: feed counters
==========================

Release 1.1 adds the four ``FEEDN_ACCEPTED`` registers of the interface specification, a count of the transfers
on each feed port, so that the host's driver can reconcile a feed against the drop counters and the link
sequence. The change reaches the top as a functional ECO on the routed database of release 1.0. The slice is not
touched, and its netlist, abstract, timing views and GDS stay those of release 1.0. Release 1.0 still builds as it
was: its RTL, testbench, constraints and flow scripts are unchanged, and the change stands as patches in ``eco/``
that make applies to a copy of the sources.

Logic
-----

Each feed gets an ``mda_event_counter`` with one input, placed beside the drop counters in ``mda_top``. Its event
is the transfer itself (``feedN_valid`` and ``feedN_ready``), registered first as in the drop counters, so the
32-bit sum is one flop away from the feed port. The register file takes the four counts as it takes the drop
counters: a copy on ``axi_clk`` on its read side, and four more entries in its read multiplexer at words 6, 7, 10
and 11, which read 0 in release 1.0. The address decode keeps its fields. The read rule is that of the drop
counters, and the counts follow the core reset alone.

==========================================  ==========  =======================================================
Item                                        Flops       Clock
==========================================  ==========  =======================================================
event registers, one for each feed          4           ``core_clk``
counts, 32 bits for each feed               128         ``core_clk``
copies on the register file's read side     128         ``axi_clk``
==========================================  ==========  =======================================================

Method
------

The logic change is found from the patched RTL. The patched sources are synthesized whole with the release's
synthesis script and settings, which gives the new netlist. Every register of the new netlist is compared by name
with the release's synthesized netlist. A register is new when the release has no register of its name, and
changed when the registers and ports at the edge of its next-state cone differ from those of the release's
register. For each new or changed register the ECO copies its next-state cone from the new netlist into the
released database under new names, and joins the cone's inputs to the nets of the same-named registers, to the
ports behind their held port buffers and to the slice pins. Where repair has buffered such a net, the cone is joined
to the buffered copy nearest to it once the new cells are placed. Buffers that synthesis put on the new cones' nets
are not copied, since their places in the new netlist mean nothing in the layout, and the repair buffers those nets
for their places. Only then are the changed registers' old
next-state nets cut from their D pins, and every gate left without a load is removed, repeatedly, so that no dead
logic stays and the select trees that the new cone reads survive. A register whose function changed while its
cone's edge did not would be missed by this comparison, so the result is proved against the patched RTL by the
equivalence check and the sign-off's rtl and equiv checks, which fail on any such register.

With this patch the method finds the 260 new registers and the 32 read data registers of the register file as
changed, whose cone is the read multiplexer.

Placement, scan and clock
-------------------------

The new registers of the register file join its placement region, as the release places its registers by
hierarchy, and so do the counts, so that only the four event flops' outputs cross from the ingress to the register
file instead of 128 count bits under the feed buses. A gate joins the region of all its loads. The new cells are
placed at the mean of the nets that they connect to, where a start net counts at its driver and start nets with
buffered copies or more than 16 loads do not count, and each cell starts where its nearest placed neighbour along
the new nets starts. The event gate of each feed reads the feed's valid net, whose setup slack is the top's
smallest, so it is placed beside that port's buffer instead. A new cell that reads a start net on an output
port's path, where that port's signal runs from its last gate or register through buffers and inverters only,
stands beside that net's driver and is held at its size through the repairs, so that the port's path gains a pin
and no wire: the inverter of each feed's ready is such a cell. In E9 the inverter of feed 2's ready, placed at the
mean of its nets beside its event gate, stood 24 um from that net's driver, and the new wire took 24 ps from the
path to ``feed2_ready``. The detailed placer then legalizes the new cells with every start cell locked, so no start
cell moves.

The new flops become scan flops as in the release flow, and join the chains of their own clock in runs. The new
flops of one clock are ordered by place as the release orders a chain, and cut into runs that fill the chains
nearest to them first, none beyond 800 flops. Each run goes in as a whole in the place of the link after the chain
member nearest to its first flop, so that two links a run leave the new cells and not two a flop. Joined one by
one, 132 flops took 264 links across the corner of the spine and the north strip, and the router left 102
violations there. The top's 22 ``core_clk`` chains hold 769 or 770 flops and its ``axi_clk`` chain 566, so the 132
new ``core_clk`` flops fill the five northern chains (``scan_in[214:210]``) and the 128 ``axi_clk`` flops raise
that chain to 694.

The new flops get a clock branch of their own, so that no start register's clock changes. The ungated leaves of
``axi_clk`` have room for only 40 more flops, some of them in the south strip, and filling the ingress leaves of
``core_clk`` to the tree's 24 loads would move the clock of start registers there by up to about 30 ps. Joining new
leaf buffers to the nets above the leaves was tried first, but the route of those nets again moved the clock of a
feed port's clock gate 24 ps earlier, which cost that path its setup slack. For each clock, a branch buffer now
stands beside the ungated leaf buffer nearest to the new flops and is driven from its leaf net, which is the only
start clock net that changes. Below the branch the new flops are grouped in squares of 30 um, at most 24 to a
group, and each group gets a leaf buffer at its centre of the same cell.

The four event flops are port registers: their data comes from the feed's valid port through the event gate, and
sign-off holds their clock to the port window of 43.5 ps about the mean arrival of the port registers at SS. On the
branch, two buffer levels below a start leaf, they arrived 62.9 ps after the mean (G12). A new flop whose data
comes from a port buffer or a tight port's gate through new gates only therefore hangs on the ungated start leaf
nearest to it, the only start leaf that gains loads: four flops on a leaf of 16 drop counter registers, whose clock
came 1.5 ps later at FF in E10.

The pins of the four feed valid ports stand on the north edge, 39 to 61 um from their port buffers, which stand
below the ingress region, so the port driver that sign-off assumes drives that wire: for ``feed3_valid`` 24.9 fF and
60 ps at SS in G14, with 110 ps of slew into the port buffer. A repeater (``BUFx6f``) under each of these pins
drives the wire instead, held at its size with its net (E14). It joins the ingress region that holds its pin, since
the detailed placer keeps a cell out of a region that it is not a member of: left out of it, feed 3's repeater was
legalized 47 um east of its pin.

Timing and routing
------------------

The event registers load each feed's valid net once more, which costs about 2.4 ps with the gate beside the port
buffer and about 9 ps at the mean of its nets. The counts and their copies stand together in the register file's
region, and the read path has the ``axi_clk`` period. The counters come from synthesis as increments of about 20
gates, which miss the core period by about 190 ps once placed, so the new cones are repaired on the placement's
estimate before any routing. Start cells, and start nets that no new cell touches, are held through every repair,
and a repair acts only on paths that fail, so that passing start paths keep their cells. The setup repair runs
without hold checks, since it takes back every step that costs hold at the slow corner on estimated wires, and hold
is repaired at the fast corner once routed. The changed nets are then routed by the incremental global route and
the detailed router, hold is repaired at the fast corner in both modes with the release's margin of 7 ps and setup
at the slow corner, and the changed nets are routed again, as in the release's ECO. After the last hold repair
and its route, the patch's hold buffers on start paths (buffers whose loads are D pins of start registers, or other
such buffers) go one at a time while hold at FF through each stays at 10 ps once its delay is taken away, and their
nets are routed: a repair reads the layout between routes, and in E10 the drop counter's event register kept two
such buffers (42 ps at SS) that hold at FF passes by 30 ps without. A last setup repair with the hold checks, its
route, and the buffering of nets over their slew limit follow. The ECO's steps keep the
release's extraction for timing only, for the reasons in the record of run E0, and the hand-off SPEF is extracted
with coupling as sign-off extracts.

Frozen items and targets
------------------------

The ECO's sign-off configuration, ``signoff/mda_top_eco.toml``, includes the top's locked limits and freezes
ports, pins, pin order, outline and the placement of every start cell against the release's final DEF. The start
cells that the patch removes are excepted from the placement freeze by name, in a list that the patch step writes
and that is committed beside the configuration. Make fails when the two differ.

The targets follow from the patch's size, measured on the released layout. There a 32-bit counter is about 131
cells with its repair buffers, the 64 bits of the drop counters' copies carry 628 hold buffers, and the 12-word
read multiplexer is 232 gates.

=========================================  =======  ==============================================================
Item                                       Cells    Source
=========================================  =======  ==============================================================
new flops                                  260      the patch
four one-input counters                    524      4 x 131, as the link arbiter's line counter
event gates and their hold buffers         18       the drop counters' event flops
read multiplexer of 16 words               310      232 gates for 12 words
hold buffers on the 128 copy bits          1,256    the drop counters' copies, 6 to 12 a bit
hold buffers on about 520 new scan hops    150      0.3 a hop, as in the release
new clock leaf buffers                     12       24 flops a leaf
total added                                2,530
removed                                    about    the released read multiplexer's gates and the buffers that
                                           500      only it uses, less the select trees that the new one reads
=========================================  =======  ==============================================================

=====================  ===========  ==============================================================================
Figure                 Goal         Derivation
=====================  ===========  ==============================================================================
``cells_added``        at most      2,530 with 20% margin
                       3,000
``cells_removed``      at most 800  a sweep of the released netlist with all select trees removed gives 702, the
                                    most that the patch can take
``cells_moved``        0            no start cell moves
=====================  ===========  ==============================================================================

Every target of the specification is judged again on the ECO's layout, with the slice's release 1.0 views:
setup and hold at both corners in both modes, port budgets, the Vt rule, latency and throughput, the IR drop of
both levels together, DRC and LVS, the scan shift through every chain, flat timing across the slice boundary,
the four-state reset simulation, and equivalence of the ECO's netlist with the patched RTL.

Testbench cases
---------------

The testbench patch adds three runs. ``feed_counters`` drives all four feeds at full rate under back-pressure,
with feeds and slices disabled in turn, checks every read of the four registers against transfers at C − 4 and
earlier, and checks the reconciliation at idle points. ``feed_counters_reset`` applies each reset alone and the
core and AXI resets together in mid-traffic, with a read in the first cycle after each ends. ``feed_counters_wrap``
loads a count near 2\ :sup:`32` in the simulation and counts across the wrap, since the wrap takes 3.7 s of
traffic.

Release 1.2: the slice's M6 reservation
=======================================

Release 1.2 meets the partition's one open target, a third of the M6 tracks over each slice left to the top's
crossbar and publish buses. The change is made as a late routing change reaches a hardened partition, on the
released slice's final database, whose cells, places, fill, wires, clock tree and supply grid stay as they are.
Release 1.1's top (layout E14) is signed off again over the revised slice without a change of its own. Releases
1.0 and 1.1 still build as they were, since the change is a stage of its own behind the released slice's final
database.

How the tracks are counted
--------------------------

A track counts as left to the top when a minimum-width wire of the top can run on it across the slice's whole
width. The router's M6 tracks lie at 0.016 um and every 0.064 um from the slice's south edge, 2,611 of them, and
the top's tracks fall on the same places, since every slice origin is a multiple of 0.064 um. A wire of 0.032 um
must keep 0.072 um from the abstract's merged obstructions and from the slice's supply pins, which count as wide
metal, and 0.032 um from a signal pin. At least a third of the tracks is 871.

Releases 1.0 and 1.1 counted lines at the M6 pitch from 0.032 um, a quarter pitch off the tracks, and a line
counted where it lay in an opening of the abstract, without the spacing. That count gave 870 for the released
abstract, where the top's router can use 829 tracks (55 or 56 in each band of 3.712 um). The floorplan check now
counts the router's tracks with the spacing, in the abstract at the top and in the slice's database at the slice.
In the slice's database a track counts when its minimum-width wire lies inside a band's blockage, and both
counts run over the slice's full height.

The room beside the bands
-------------------------

The slice's router keeps its wires 0.072 um from each band's blockage, the wide-metal spacing, and the released
abstract opens only the blockage. The top's wires keep another 0.072 um from the abstract's obstruction, so the
tracks next to each band edge are left to neither level. The M6 use of the released slice's final DEF was
surveyed with ``scripts/m6_track_use.py``, over the wires and vias of every signal and clock net, the supply straps
and the pins, across the slice's whole width including the pin strip.

=============================================  ===========================  ================================
Item                                           Released                     Release 1.2
=============================================  ===========================  ================================
nearest M6 shape of the slice to a band        0.079 to 0.129 um            0.072 um, the shapes unchanged
band blockage                                  3.712 um                     3.728 or 3.792 um, grown at each
                                                                            edge to 0.072 um from the
                                                                            nearest shape (7 to 57 nm)
abstract opening                               the blockage                 the blockage and 0.072 um on
                                                                            each side, which the slice
                                                                            keeps free of metal
tracks that the abstract leaves to the top     829 (55 or 56 a band)        881 (58 or 59 a band)
tracks inside the slice's blockages            862 (57 or 58 a band)        881
=============================================  ===========================  ================================

Every band therefore grows into room that no wire of the slice uses along its whole length, and the abstract
opens the span that the slice keeps free of metal. No shape of the slice comes closer than 0.072 um to a grown
band, so no net is routed again, and the change is one of the database's blockages and the abstract alone. The
slice's GDS, netlist, parasitics and timing views stay those of release 1.0. The tracks that the released abstract
opens stay open, so every wire of release 1.1's top stays legal. A top wire on a new track keeps at least 0.072 um
from every M6 shape of the slice in the merged GDS, where two minimum-width wires need 0.032 um. E14 itself keeps
M6 off the slices outside their pin strips, so it uses none of these tracks.

Growing bands by whole tracks was the plan's first form. One band grown by one track, with seven constant write
mask nets of lane 1's book SRAMs routed again, reached 871 on the old count and gave the top's router only one
more track (830). Reaching 871 router tracks that way takes the room above and nine more one-track growths, with
about 90 nets routed again, among them timed and clock nets.

The stage
---------

A scripted stage on a copy of the released slice's final database reads the grown band spans that the survey
writes, and replaces each band's blockage with its grown one. The survey fails where a shape stands closer than
0.072 um to a band, and the stage has the router check the wiring against the grown blockages and for opens. A
net in the way would lose its wires and be routed again with every other net held as fixed wiring; none is, so the
stage routes nothing. It then extracts and reports timing at both corners in both modes. The abstract is written
with each band's opening widened by 0.072 um on each side in that session alone, so the released abstract's writer
stays as it was. The Liberty views are written a corner a session, and the GDS from the stage's DEF. The survey
script checks the result again, and fails where the DEF differs from the released one in anything but its M6
blockages, and make compares the GDS with the released one.

Frozen items and targets
------------------------

The slice's configuration (``signoff/mda_slice_m6.toml``) includes the slice's locked limits and freezes ports,
pins, pin order, outline, netlist, clock tree, placement, base layers and the wires and vias on M1 to M6 against
the released final DEF. The top's (``signoff/mda_top_m6.toml``) includes the top's locked limits. Its final DEF is
a copy of E14's, and sign-off stops a frozen check whose start is the final layout itself, so the top freezes its
ports, netlist and clock tree against E14's final netlist, and ``make m6-top-same`` holds its DEF and GDS to E14's
byte for byte in place of the freeze of placement, base layers, pins, pin order, outline and wires. That item
stands on the pending list with its reason.

==================  ======  ===========================================================================
Figure              Goal    Derivation
==================  ======  ===========================================================================
``cells_added``     0       no cell changes, at both levels
``cells_removed``   0       no cell changes, at both levels
``cells_resized``   0       no cell changes, at both levels
``cells_moved``     0       no cell changes, in the slice; at the top by ``make m6-top-same``
``nets_rerouted``   0       no shape of the slice lies in the room that the bands take
==================  ======  ===========================================================================

Every target of the specification is judged again on release 1.2: setup and hold at SS and FF in both modes at
both levels, the port budgets, the Vt rule, latency and throughput, the IR drop of both levels together, DRC and
LVS of the merged GDS, the scan shift through every chain, flat timing across the revised slice's boundary, the
four-state reset simulation and equivalence. Since no wire of the slice moves, its sign-off figures must equal
those of G10.

Release 1.3: publish chain
==========================

Release 1.3 mends the repeat offer of the publish chain, as the Publish chain section states it. In each row's
stage a flop for each lane keeps a repeat offer that the full chain register held back, and makes it in the next
cycle. The change reaches the top as a functional ECO on release 1.2's top, by the method of release 1.1, with
release 1.1's synthesized netlist as the one that the layout was built from. The slice is release 1.2's, and
releases 1.0 to 1.2 still build as they were. The change stands as three more patches in ``eco/``, applied after
release 1.1's: the RTL, the run of the top testbench, and the chain testbench.

==========================================  ==========  =======================================================
Item                                        Flops       Clock
==========================================  ==========  =======================================================
repeat offer held back, one for each lane   12          ``core_clk``
slot offers and their port copies           24          ``core_clk``, changed
==========================================  ==========  =======================================================

Method
------

The method finds the 12 new flops, and the 24 offer flops as changed. Their next-state cones in the new netlist
hold 180 gates, since each cone takes its row's round-robin grant logic whole. Of the 155 gates of the old cones,
117 also feed other registers (the round-robin's pointer and the chain register's controls), so at most 38 fall
away. The row stages have no placement region, so the new cells stand where their pins pull them. The feed valid
ports keep the repeaters that release 1.1 put under their pins. The new flops hang on the start clock leaf nearest
to each, since a branch and leaf of their own clocked them 86 ps after their neighbours (run P2). The new loads of a
start net that stand more than 15 um from its driver go behind one buffer beside the driver, since start nets are
held through the repair and a far load would slow the start path through them (run P3). After the patch and its route, hold is repaired at
FF in each mode, setup at SS, and then nets over their slew or capacitance limit, each step followed by a route.

Frozen items and targets
------------------------

The configuration ``signoff/mda_top_chain.toml`` includes the top's locked limits and freezes ports, pins, pin
order, outline and the placement of every start cell against release 1.2's final DEF, which is E14's. The start
cells that the patch removes are excepted by name, in a list that the patch step writes and that make holds to the
committed one.

==================  ===========  ===========================================================================
Figure              Goal         Derivation
==================  ===========  ===========================================================================
``cells_added``     at most 400  180 cone gates, 12 flops and about 3 clock leaf buffers, and as many again
                                 for hold and repair buffers
``cells_removed``   at most 80   the 38 gates that only the old cones use, and as many again for the repair
                                 buffers on their nets
``cells_moved``     0            no start cell moves
==================  ===========  ===========================================================================

Every target of the specification is judged again on release 1.3, as on release 1.2, with flat timing across the
slice boundary at SS and FF in both modes. The top testbench gains the run ``publish_rows``, in which two lanes in
different rows, backlogged behind a low ``req_ready``, must fill every slot of the request channel once it rises.
The chain testbench drives the three chain stages and the link arbiter through twelve publish ports. It backlogs
every subset of the twelve lanes, checks the Slice ports rules of the interface specification under random
traffic and the shares under full load, and times a line of a row above behind a held-back repeat offer.

Release 1.4: publish chain slots
================================

Release 1.4 mends the two cases in which the publish chain left a slot of the request channel unused while a line
waited (design review C4 and C5), as the Publish chain section states it. In each row's stage the chain asks for
its slots only when the register above will hold a line in the slot, and the lane that delivered a line at the
last edge asks for the next slot when its ``pubN_valid`` shows another. Whether a line enters the register above
and whether that lane shows another line arrive late in the cycle, so the round-robin works out its grant and next
pointer for the four cases and these two select among them. The change reaches
the top as a functional ECO on release 1.3's routed top, by the method of release 1.1, with release 1.3's
synthesized netlist as the one that the layout was built from. The slice is release 1.2's. The change stands as
three more patches in ``eco/``, applied after release 1.3's: the RTL, the runs of the top testbench, and the chain
testbench.

==========================================  ==========  =======================================================
Item                                        Flops       Clock
==========================================  ==========  =======================================================
lane that delivered at the last edge        12          ``core_clk``
slot offers and their port copies           24          ``core_clk``, changed
repeat offer held back                      12          ``core_clk``, changed
round-robin pointer                         24          ``core_clk``, changed
==========================================  ==========  =======================================================

Each row's stage passes two signals to the row below: a line stays in its chain register at the edge, from the
register's own flops and the ready of the row below, and a line enters it, from the register above or from a lane
of the row. The second carries a slice's ``pubN_valid`` or the register two rows up, so it is the late select. The
first enters the chain's request with the request flops.

Method
------

The method finds the 12 new flops, and the 60 offer, repeat offer and pointer flops as changed. Their next-state
cones in the new netlist hold 467 gates, and 318 gates of the old cones feed nothing else and go. The row stages
have no placement region, so the new cells stand where their pins pull them. The new flops hang on the start clock
leaf nearest to each, and the new loads of a start net that stand more than 15 um from its driver go behind one
buffer beside the driver, both as in release 1.3. After the patch and its route, hold is repaired at FF in each
mode, setup at SS, and then nets over their slew or capacitance limit, each step followed by a route. The repairs
work on failing paths only: a margin of 6 ps at SS also repaired start paths and ended 3.0 ps short (run Q6).

Frozen items and targets
------------------------

The configuration ``signoff/mda_top_slot.toml`` includes the top's locked limits and freezes ports, pins, pin
order, outline and the placement of every start cell against release 1.3's final DEF. The start cells that the
patch removes are excepted by name, in a list that the patch step writes and that make holds to the committed one.

==================  ===========  ===========================================================================
Figure              Goal         Derivation
==================  ===========  ===========================================================================
``cells_added``     at most 800  467 cone gates, 12 flops and about 40 start net buffers, and half as many
                                 again for hold and repair buffers
``cells_removed``   at most 400  the 318 gates that only the old cones use, and a quarter as many again for
                                 the repair buffers on their nets
``cells_moved``     0            no start cell moves
==================  ===========  ===========================================================================

Every target of the specification is judged again on release 1.4, with flat timing across the slice boundary at
SS and FF in both modes. The top testbench gains the runs ``chain_slots`` and ``repeat_offer``, which must fill
every slot of the request channel in the cases of design review C4 and C5, and ``lane_shares``, which checks the
shares under full load in every window of 12 lines, and of 30 lines in the one-lane build. The chain testbench checks the two signals
between the rows and that a slot goes unused only in the cases that the interface specification names.
