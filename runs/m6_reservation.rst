Release 1.2: the slice's M6 reservation
=======================================

The released slice left the top fewer M6 tracks than a third, and release 1.2 gives them by a change of the
slice's final database that no wire, via or cell follows. These runs decided the method and measured the result.

Survey and the first form
-------------------------

``scripts/m6_track_use.py`` surveyed the released final DEF for the nets on the track that a band grown by one
track takes at each of its 30 edges. The cheapest edge was the north edge of the southernmost band: seven nets,
all write masks of lane 1's book SRAMs held high by tie cells, no clock net, 21.8 um from the nearest M6 pin.

Run M6x tried the route of those seven nets in scratch sessions on the released database, before the plan was
reviewed. With every other net under ``set_dont_touch``, the detailed router routed the seven nets clean in 5.6 s but
also rewired 77 other nets, far from the band (at y 55 um to 58 um, for example), so 84 nets differed from the
released DEF. With every other net made special, so that its wires stood as fixed shapes, the router reported 18
violation counts (147 at the first) in 4 s and left none, and only the seven nets changed. ``net7710`` took a
detour of about 20 um on M5 and M6.

The first review then showed that the floorplan check's count, which that form would have raised from 870 to
871, counts lines a quarter pitch off the router's tracks and ignores the 0.072 um that a wire keeps from the
abstract's wide obstructions. The top's router could use 829 tracks of the released abstract and 830 of that
form's (design review, rows M1 to M4). The plan changed to the form below, and no net is routed again.

Stage run M6a
-------------

Run M6a is the stage of commit ``6a6a2ff`` in the development build, whose releases 1.0 and 1.1 were rebuilt from
commit ``243fbc8`` (see Rebuild of releases 1.0 and 1.1 below). Each band's blockage grew to 0.072 um from the
nearest M6 shape of the slice, by 7 to 57 nm at an edge:

::

    m6: band 3.409 to 7.121 um grown to 3.368 to 7.160 um
    m6: band 25.009 to 28.721 um grown to 25.000 to 28.728 um
    m6: band 35.809 to 39.521 um grown to 35.752 to 39.544 um
    m6: 0 router violations, 0 wiring faults
    mda_slice  7_m6        cells  41518  area   6136.5 um2  util  68.1 %  wns     0.0 ps  tns        0.0 ps  hold     0.0 ps
    abstract: 15 bands opened with 0.072 um on each side
    m6 bands: 15 checked, 0 with a shape within the wide-metal spacing: PASS
    m6 same: 1228928 lines equal to the released DEF but for its M6 blockages: PASS
    gate mda_slice  setup          WNS 19.0 ps at SS                        PASS
    gate mda_slice  hold           WNS 5.6 ps at FF                         PASS

The picture below, written by ``make final-m6`` (``flow/mda_slice_m6/picture.py``), shows 4 um of the slice's width
at the south edge of the band at 122.209 um, which grew most there (57 nm): the band in blue, the room that it
grew by in red, the abstract's opening of 0.072 um beside it in orange, the slice's M6 wires in grey and a supply
strap in dark grey below.

.. image:: ../doc/images/mda_slice_m6_edge.png

The stage's DEF differs from the released one only in its 15 M6 blockages. Its GDS (MD5 ``ffcb7adf``), netlist,
parasitics and the Liberty views of all three corners equal the released files byte for byte, since the GDS
writer drops blockages. Only the abstract's 16 M6 obstructions differ.

==============================================  ==========================  ==========================
Item                                            Released slice              M6a
==============================================  ==========================  ==========================
tracks inside the slice's band blockages        862 of 2,611                881 of 2,611
tracks that the abstract leaves to the top      829 of 2,611                881 of 2,611
nearest M6 shape of the slice to a band         0.079 to 0.129 um           0.072 um
nets routed again                               -                           0
==============================================  ==========================  ==========================

The floorplan check's bad case shows both counts of the released slice failing (862 and 829), and the survey's
bad cases fail on the released DEF with its southernmost band grown by one track (21 shapes of the seven write mask
nets within 0.072 um), on a strap inside a band and on a DEF with one wire moved.

Rebuild of releases 1.0 and 1.1
-------------------------------

Commit ``243fbc8`` moved ``net_driver``, ``net_loads`` and ``save_places`` into the flow library and changed the
release's top ECO, the hold of a buffer tree and the placement's ``scan_en`` tree to call them. A clean clone of
that commit rebuilt releases 1.0 and 1.1 (``make final-slice views-slice``, ``make eco-top final-top``, ``make
eco-final``), and its build became the development build.

=========================================  ============  ============
File (first bytes of its MD5)              Before        Rebuilt
=========================================  ============  ============
slice, final DEF                           ``1e162bef``  ``1e162bef``
slice, GDS                                 ``ffcb7adf``  ``ffcb7adf``
slice, abstract                            ``dec16ac4``  ``dec16ac4``
top of release 1.0, ECO stage DEF          ``df1836d9``  ``df1836d9``
top of release 1.0, final DEF              ``a6ab96b4``  ``a6ab96b4``
top of release 1.0, GDS                    ``dade0e94``  ``dade0e94``
top of release 1.1, patch DEF              ``66d90378``  ``66d90378``
top of release 1.1, last ECO DEF           ``374d10b4``  ``374d10b4``
top of release 1.1, final DEF              ``9c7b0f7a``  ``9c7b0f7a``
top of release 1.1, GDS                    ``7d895100``  ``7d895100``
=========================================  ============  ============

Commit ``2b441f1`` changed ``flow/top.mk`` once more, in its floorplan check targets only, and CI of that commit
on a clean clone rebuilt the slice's ECO DEF (``1e162bef``), the released top's ECO stage DEF (``df1836d9``) and
the functional ECO's last DEF (``374d10b4``) equal again; CI builds no GDS, and no rule that writes one changed.

The rebuild took 3,249 s, beside the stage run M6a and the slice's sign-off runs G19 and R4. The files before are those of the development build of
commit ``94b90e4``, which the one-go run of release 1.1 and run R3 had matched.

Sign-off
--------

G19 is the whole sign-off of ``signoff/mda_slice_m6.toml`` on M6a, with ``--record``: SIGNOFF PASS, 29 checks
passed, and every figure equal to G18's (setup +22.1 ps at SS, hold +2.7 ps at FF, IR drop 0.46%, power 271.7 mW),
with cells added, removed, resized and moved at 0 and no net rerouted. The frozen check passed 19 items, with the
wires and vias of M1 to M6 among them. R4, its release run, passed 30 checks with ``record`` 14 of 14.

The top's whole run G20 failed its frozen check, whose start was E14's final DEF: release 1.2's top is that DEF
byte for byte, and sign-off stops a frozen check whose start is the final layout itself. The top then froze its
ports, netlist and clock tree against E14's final netlist, and ``make m6-top-same`` compares its DEF and GDS with
E14's, which stands on the pending list as the command's limit. Its release run R5 passed 31 checks with R3's
figures in every digit (``runs/signoff_runs.rst``, section Release 1.2).

============================  =======================  =======================
Figure                        Release 1.1 (R3)         Release 1.2 (R5)
============================  =======================  =======================
setup at SS                   +10.3 ps                 +10.3 ps
hold at FF, both modes        +3.0 ps                  +3.0 ps
hold at SS                    +7.2 ps                  +7.2 ps
power                         1,662.6 mW               1,662.6 mW
IR drop, VDD and VSS          1.10% and 1.29%          1.10% and 1.29%
M6 tracks for the top         829 (counted as now)     881
============================  =======================  =======================
