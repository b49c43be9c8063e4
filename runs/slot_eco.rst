Slot ECO
========

Release 1.4 mends the two cases of design review rows C4 and C5, in which the publish chain left a slot of the
request channel unused while a line waited for it. The top testbench's new runs measure them on release 1.3 and on
release 1.4, each on the patched copy of the sources (``make slot-runs-bad``, ``make slot-one-lane-bad``):

=======================================  ==========================================  ==========================
Run                                      Release 1.3                                 Release 1.4
=======================================  ==========================================  ==========================
``chain_slots``, 16 cases                15 errors: a change every second cycle 0    0 in every case
                                         or 19 edges without a line, every third
                                         13, fourth 19, fifth 13, sixth 10,
                                         eighth 7
``repeat_offer``, 12 cases               5 cases lose one edge (one lane: 3 of 12)   0 in every case
``lane_shares``, one lane, 8 rounds      56 errors, row 0 at 9 and 7 lines in 30     8, 8, 4, 4, 3, 3 in every
                                         in four rounds                              window of 30 lines
``lane_shares``, two lanes, 8 rounds     passes                                      passes, each lane once in
                                                                                     every window of 12 lines
=======================================  ==========================================  ==========================

The other fifteen runs of the top testbench pass on release 1.4 with the figures of release 1.3: latency 16 cycles,
4,000 updates per 1,000 cycles, and no edge without a line in ``publish_rows``. The chain testbench's ``backlog``
run leaves no edge without a line over all 4,095 subsets of the lanes, and ``take_bound`` gives each lane between
0.999 and 1.003 of a twelfth under full load. Its new check counts 319 unused slots in ``take_bound`` on release
1.3's stage given the new ports (``make slot-bench-bad``) and none on release 1.4's.

Layout runs
-----------

Each run is the ECO of ``mk/slot.mk`` on release 1.3's routed database (``7_eco.def`` ``6d392ad2``): the patch and
its route, hold at FF in the functional and the shift mode, setup at SS and the nets over their limits, each
followed by a route. Setup and hold are the flow gate's at SS and FF. Q1 to Q4 and Q6 were discarded.

=====  ============================================================  ==========  ========  ========  =========
Run    RTL form and settings                                         Setup SS    Hold FF   New       Cells
=====  ============================================================  ==========  ========  ========  =========
Q1     the chain asks with its flops when the register above holds   -7.6 ps     +5.8 ps   578       96,435
       a line that stays or that it loads from the register above;
       a lane's line entering it selects late
Q2     both of these select late                                     -53.4 ps    +5.8 ps   555       96,534
Q3     as Q2, the four cases kept apart as wires, the enable in      -143.2 ps   +5.8 ps   811       96,817
       each
Q4     as Q3, the enable after the select                            -41.8 ps    +5.8 ps   705       96,570
Q5     as Q1, with the line that the register loads from the         +0.4 ps     +5.8 ps   574       96,431
       register above moved into the late select
Q6     Q5 with the setup repairs' margin at 6 ps                     -3.0 ps     +5.8 ps   561       96,479
=====  ============================================================  ==========  ========  ========  =========

- Q1: the worst path ran from row 0's chain register valid flop through row 1's chain take into row 2's whole
  round-robin, 7.6 ps short at row 2's ``offer_port[0]``. It passed two start net buffers in series, release 1.3's
  and this patch's, and a long-wire buffer before the first gate of row 2's cone.
- Q2: the synthesis built the late select seven gates before the flops, since it sees no wire between the rows:
  the path from slice 3's ``pub0_valid`` to row 2's ``offer[3]`` was 53.4 ps short.
- Q3: the row's room for the next line, which comes from the link arbiter's ready through the hold buffers of
  release 1.1, entered each of the four cases and reached row 2's pointer 143.2 ps late. Kept wires also kept
  row 0's pointer bit for the chain, which no request sets, as a 13th new register on a clock leaf of its own.
- Q4: the select of the lane that has just delivered drove about 35 pins spread over the stage, behind 250 ps of
  buffers.
- Q5 keeps Q1's form, in which the synthesis puts the late select near the flops, and moves the long path of Q1 into
  it: a line that stays in the register above comes from that row's own flops, and a line that enters it, from its
  lanes or from the register two rows up, selects late. The worst path left is from slice 2's ``pub0_valid``
  through row 1's fill into row 2's pointer, 0.4 ps above zero at the flow gate. The patch removed 318 start cells,
  the old cones' gates, which ``signoff/mda_top_slot.removed.toml`` lists.
- Q6: with a margin of 6 ps the setup step also repaired start paths (345 nets changed), and after its route the
  flow gate read setup 3.0 ps short.

Q5 is release 1.4's layout: ``7_eco.def`` ``e0acfc63``.
