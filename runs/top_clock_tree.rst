Top clock tree
==============

The slices' clock pins were balanced against views written from the slice's clock-tree database (insertion 255 to
300 ps at SS).

===  ==============================================  =============================  ==============  ==========
Run  Tree                                            core_clk registers             Setup WNS       Hold WNS
===  ==============================================  =============================  ==============  ==========
c1   trunk, taps, a tree per tap and per gated net   88 to 992 ps (903 ps skew)     -386.6 ps       -507 ps
c2   trunk and taps kept, one tree below them        within 204 ps (117.5 ps skew)  -59.1 ps        -249 ps
c3   c2 with axi_clk held back at its root           as c2                          -49.0 ps        +10.0 ps
===  ==============================================  =============================  ==============  ==========

Run c1 built the trunk (11 BUFx16f repeaters down the spine's centre line, at most 60 um apart) and one tap per
row and strip by script, and gave the tree builder the tap nets and the 64 gated nets. It balances each listed net
alone, so the gated trees ended up to 300 ps behind their taps::

    latency core_clk:row[2]   n 3323  mean 950.5  min 742.8  max 991.7
    latency core_clk:feed[0]  n  570  mean 334.8  min 175.6  max 347.3

Run c2 keeps the trunk and taps and lets the tree builder build everything below them, balancing the slices' clock
pins against their insertion delay. Hold from ``axi_clk`` to ``core_clk`` then failed by 249 ps, because the
``axi_clk`` tree was 300 ps shallower and the two clocks are timed as synchronous. Run c3 adds buffers at the
``axi_clk`` root until its registers' mean arrival meets ``core_clk``'s::

    clock: axi_clk held back by 12 buffers, mean arrival 704.5 ps against core_clk's 701.4 ps

Port registers then lie within 43 ps of the ``core_clk`` mean (ingress 683 to 701 ps, link arbiter 685 ps). Hold
is met at SS and FF in both modes. The shift constraints ask for about 5,300 hold cells on scan hops between
registers of different clock gates. Runs c1 to c3 were on the placement of run 9 and were repeated on run 15's.
