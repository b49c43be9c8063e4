Publish chain ECO
=================

Release 1.3 mends the repeat offer of the publish chain stage. A lane that delivers a line in cycle a was offered
the next slot again only when no request was pending, and ``offer <= offer_next & room_next`` dropped that offer
when the stage's chain register would be full after the edge. In cycle a + 1 the lane then held no offer, and its
request flop (``waiting <= pub_valid & ~offer``) was still clear, because the lane had been offered in cycle a. The
lane asked again only in a + 2, for an offer in a + 3. With two lanes in different rows backlogged behind a low
``req_ready``, the upper row's register went empty each time the lower row served its own lane, and the request
channel carried no line one cycle in four.

The patch adds a flop for each lane that keeps such a withheld repeat offer for one cycle. The development build
was rebuilt from commit ``a62d26f`` on a new machine, and its releases 1.0 to 1.2 equal the recorded ones: the
slice's ``6_eco.def`` ``1e162bef`` and GDS ``ffcb7adf`` (the revised slice's GDS too), the released top's
``5_eco.def`` ``df1836d9``, final DEF ``a6ab96b4`` and GDS ``dade0e94``, and E14's ``7_eco.def`` ``374d10b4``,
final DEF ``9c7b0f7a`` and GDS ``7d895100``. Release 1.3's final DEF and GDS are ``ea9077ca`` and ``ba3a13d2``.

Testbench
---------

The top testbench's new run ``publish_rows`` backlogs two lanes in different rows, every pair of rows twice and
every lane once, with 40 distinct lines each, and counts the edges without a line after ``req_ready`` rises, up to
the edge that takes the last line of the first lane to empty.

=================  ==========  ==================================  ================================
Rows               Lanes       Release 1.2                         Release 1.3
=================  ==========  ==================================  ================================
0 and 1            1 and 6     16 of 75 edges without a line       0 (40 + 10 lines in 50 edges)
1 and 2            4 and 11    14 of 71                            0 (40 + 5 in 45)
0 and 2            2 and 8     7 of 56                             0 (40 + 5 in 45)
0 and 1            3 and 5     16 of 75                            0
1 and 2            7 and 10    14 of 71                            0
0 and 2            0 and 9     7 of 56                             0
=================  ==========  ==================================  ================================

The other fourteen runs of the top testbench pass on release 1.3 with the same figures as before (latency 16
cycles, 4,000 updates per 1,000 cycles, every lane between 65 and 66 of 782 lines under full load in
``random_stall``).

The review of the patch worked cases through a harness of its own with the three stages, the link arbiter and
twelve publish ports, and found the patch's first form faulty (design review, row C1): it kept the withheld offer
until the lane was offered, also while the lane had no line, and such a stale offer took a slot in which row 2
would have taken a line of row 1 from the chain, one edge late. The flop now keeps the offer for one cycle. Over
every subset of the twelve lanes with 40 lines each, the first form and the final one both leave no edge without a
line until the first lane empties, where release 1.2 leaves 832 in 176 subsets. The harness became the chain
testbench of the project (``make chain-bench``), whose ``backlog`` run counts 864 such edges in 176 subsets on
release 1.2 (``make chain-bench-bad``) and none on release 1.3, whose ``held_offer`` run misses 16 of 48 cases on
the first form and none on the final one, and whose ``take_bound`` run finds the first form's four takes at t + 2
without a take at t.

Two cases stay open, neither caused by the change (rows C4 and C5). Under random arrivals the harness counted about
as many edges without a line on release 1.3 as on release 1.2 (320 and 314 runs of 1,365 with one before the first
lane emptied), from the chain's slots granted while the register above is valid but emptying.

Layout runs
-----------

The ECO follows release 1.1's steps on E14's routed database: the patch and its route, hold at FF in the
functional and the shift mode, setup at SS and the nets over their limits, each followed by a route. The method
finds 12 new registers and the 24 offer flops as changed, with 180 gates in their cones.

The first attempt stopped as the patch created its first cell, ``eco_064705_``, a name that release 1.1's patch had
taken. The cone finder and the ECO's own cell and net names take a prefix, ``chain`` for release 1.3.

P1 placed 164 of the new cells at the die's south-west corner. The placement of new cells tells new nets from
start nets by their names, and still looked for release 1.1's prefix, so every new net counted as a start net at
its unplaced driver::

    eco: setup at the placement's estimate -4310.7 ps before its repair
    eco: setup at the placement's estimate -2047.3 ps after its repair
    mda_top    7_eco       cells  96598  area  13834.2 um2  util  70.7 %  wns  -716.8 ps  tns   -12137.0 ps

P2 took the prefix there too. The new cells stood at their stages, and the 12 new flops got a clock branch on the
leaf nearest to them with three leaf buffers below it, as release 1.1's counters did. Two buffer levels below a
start leaf, the flops were clocked 86 ps after their neighbours (708.3 against 621.9 ps at SS), the hold repair at
FF put twelve buffers on the path from row 2's chain register into ``withheld[0]``, and the flow gate read it
short::

    gate mda_top    setup          WNS -1.3 ps at SS                        FAIL
    gate mda_top    hold           WNS 6.2 ps at FF                         PASS

P3 hung each new flop on the ungated start leaf nearest to it, 2.5 to 9.3 um away, with 6 to 13 loads before. The
hold repair then changed 19 nets in the functional mode where P2 had changed 151, and the new paths met setup. The
worst path was now a start path, from row 1's chain register ``ready`` flop to row 0's clock gate of the skid
entry, at +0.7 ps where E14 has +83.6 ps. The cone's inverter of that flop's output stood 46 um away among the
gates that it feeds, and took the flop's output net from 2.0 to 13.9 fF and its delay from 96 to 178 ps. Start nets
are held through the repair, so the repair could not buffer it.

P4 puts the new loads of a start net that lie more than 15 um from its driver behind one buffer beside the driver:
40 buffers, one for each such net. The start path went back to the slack it has in E14, and the flow gate passed::

    gate mda_top    setup          WNS 6.2 ps at SS                         PASS
    gate mda_top    hold           WNS 5.8 ps at FF                         PASS

==============================  ==========  ==========  ==========  ==========  ==========
Figure                          E14         P1          P2          P3          P4
==============================  ==========  ==========  ==========  ==========  ==========
patch cells (12 flops)          -           348         202         198         237
start cells removed             -           36          36          36          36
cells                           95,951      96,598      96,262      96,134      96,175
router violations               0           0           0           0           0
flow gate setup at SS           +6.3 ps     not run     -1.3 ps     +0.7 ps     +6.2 ps
flow gate hold at FF            +5.4 ps     not run     +6.2 ps     +5.8 ps     +5.8 ps
whole ECO, wall time            -           -           2 min       1.5 min     1.5 min
==============================  ==========  ==========  ==========  ==========  ==========

The three settings of the ECO flow that P1 to P4 added (the name prefix, new flops on start leaves, buffers for far
new loads) keep their release 1.1 values by default, and release 1.1's cones came out the same with the changed
cone finder. The development build's release 1.1 ECO was marked up to date after the change rather than run again.
CI's clean clone of commit ``da669ba`` rebuilt it, and its ``7_eco.def`` came out as ``374d10b4``, the recorded
MD5, as did the slice's ``6_eco.def`` (``1e162bef``), the released top's ``5_eco.def`` (``df1836d9``) and the slice
stage's ``7_m6.def`` (``a4f64b41``). Release 1.3's ``7_eco.def`` came out as the development build's
(``6d392ad2``), with the flow gate at +6.2 ps setup and +5.8 ps hold and the equivalence proved in 13 s. CI passed
in 3,357 s. Its first run, of commit ``33a21fc``, had failed after 3,339 s, when the ECO's hold step read the
revised slice's fast view, which CI did not build then. In the same clean clone, ``make eco-final`` and ``make final-top`` then
wrote release 1.1's final DEF and GDS as ``9c7b0f7a`` and ``7d895100`` and release 1.0's as ``a6ab96b4`` and
``dade0e94``, with the slice's GDS ``ffcb7adf``: every level's DEF and GDS of releases 1.0 and 1.1 as recorded,
from the ECO flow as release 1.3 changed it.

Commit ``e8fc4f2`` gives the name prefix one source in ``mk/chain.mk``, where the cone finder's option and the
ECO's settings had carried it separately. The ECO run again from its patch in the development build gave the same
cones, ``7_eco.def``, final DEF and GDS (``6d392ad2``, ``ea9077ca``, ``ba3a13d2``) and flow gate figures.

``mk/chain.mk`` repeats the shape of ``mk/eco.mk``'s rules for the patched copy of the sources and its synthesis,
with release 1.3's names. They were left as two copies rather than made one template, since that would change the
rules that build release 1.1, and each rebuild of release 1.1 then needs a run of its own to show its MD5s.

Release 1.2's frozen check
--------------------------

Release 1.2's top configuration stands on the pending list because sign-off stopped its frozen check when the start
was the final layout itself. A run of the frozen and goals checks alone, with E14's final DEF as the start of
release 1.2's top, was tried again with the installed command (version 1.6d) and stopped the same way::

    ERROR frozen       0 of 1 items passed, 12 s
            error run: frozen.start is the final layout itself

The row stays for release 1.2's configuration. Release 1.3's top differs from E14, so its own frozen check judges
placement against E14's final DEF.
