Top sign-off items
==================

The third whole run of the top failed ``lvs`` and ``ir`` and left ``electrical``, ``slack`` and ``routing`` open
(see Whole sign-off runs). This record gives the cause of each, the changes made and the runs that judged them.
The slice's layout is unchanged: rebuilt from its floorplan, it gave the same DEF and the same abstract, and its
GDS, now written without time stamps, passed its whole sign-off again (SIGNOFF PASS, setup +42.7 ps, hold
+4.5 ps).

Untapped wells
--------------

The 1,848 untapped wells lay in the slices' rows, reported at the middle of each row (x 64.3 um and 271.8 um).
The slices are tapped with the LVT tap cell, and the top placed the RVT one. Sign-off's well check counts as taps
only the masters that the top itself places, so it did not take the slices' taps for taps. The top now places
the slices' tap master, and ``wells`` passes.

IR drop
-------

The drop analysis draws a hardened block's current at the middle of each of its supply pin shapes. Each slice
draws 0.27 W (its own sign-off run's power), so each of its 31 M6 VDD straps took 12.5 mA at one point, 5.2 um
from the nearest M7 strap of the top, and the analysis read 102 mV there. The slice's own grid feeds each M6
strap from an M5 strap every 1.35 um. The abstract now gives each M6 supply strap as pieces one M5 pitch long
(``scripts/split_supply_pins.py``, run by the slice's views stage), so that the current enters the top's grid
where it leaves the slice's own straps. The metal is unchanged.

The feed points of the bump plan were one point on each M9 strap under a pad, at the pad's centre row, and one
VSS point lay beyond the end of its strap. Each pad now gives four points along every strap that it covers,
clipped to the strap's extent.

The rebuilt top then read 2.01% on VDD and 2.07% on VSS, worst at clock buffers at the ends of the spine's rows
beside the north slices' corners. Those rows ended up to 5 um of 18 nm M1 and M2 rail from the nearest M5 strap,
because the top's M5 straps stood every 5.4 um. They now stand every 2.7 um.

Denser M8 and M9 straps (2 um every 5 um in place of every 10 um) were tried on the third run's route with the
split pins and the new feed points. They gave 1.71% against 1.79% and were not taken, because the drop lay in the
rails and not in the mesh.

=====================================================  ==========  ==========
Top, sign-off ``ir`` (static, workload power)            VDD         VSS
=====================================================  ==========  ==========
third run's layout                                       14.6%       not run
same layout, slice pins in pieces                        3.17%       not run
same layout, four feed points a strap under each pad     1.79%       1.74%
rebuilt top with port buffers (Tr10)                     2.01%       2.07%
M5 straps every 2.7 um (Tr11)                            1.10%       1.29%
=====================================================  ==========  ==========

Port buffers and the scan_en tree
---------------------------------

The top's placement now buffers every port (961 input and 834 output buffers), where only the ports touched by
repair had one. In Tr11 one port, ``feed1_valid``, meets logic without a buffer again.

The scan_en tree is built in placement on estimated wires, and its last buffers drove 60 scan-enable pins at
0.38 ns after routing (limit 0.32 ns). The ECO's setup steps now repair that tree, and every net over a slew or
load limit, on the extracted routed wires with every other net held. An unrestricted repair at that point
buffered 14,763 nets and took setup from +6.9 ps to -31.1 ps, so it was dropped. The restricted repair keeps 25%
of the slew limit in hand, because the nets that it changes are only estimated until the next route. Tr11 still
has 68 scan-enable pins at up to 0.403 ns: the repair reports 33 drivers whose slew it cannot bring under the
limit less the margin.

Router markers
--------------

The markers stand within 0.1 um of the slices' pin edges, where the slice's 1,392 M4 pins take every M4 track
over 67 um and the router drops its access vias onto neighbouring pins. Two changes were tried and dropped:

=============================================  ==========================================================
change                                          result
=============================================  ==========================================================
slice pins on every second M4 track            the slice's global route failed, 2,354 nets over 2,324 tracks
                                                beside its lane-1 memories
M3 and M5 kept 0.3 um off the top side of the  1,523 markers after the route stage (429 without), 410 of them
pin edge, and off the slice area                shorts and spacing to the new obstructions at the pins
=============================================  ==========================================================

Runs
----

Tr10 and Tr11 are the full top flow with 6 threads, from synthesis to GDS, on the slice's views.

=====  ===============================  ==========  ============  ==========  ===========  =======
Run    change                           route DRC   ECO markers   setup, SS   IR VDD/VSS   cells
=====  ===============================  ==========  ============  ==========  ===========  =======
Tr10   taps, port buffers, feed points  429         193           +6.2 ps     2.01/2.07%   87,636
Tr11   and M5 every 2.7 um, slew margin 626         197           +8.7 ps     1.10/1.29%   95,332
=====  ===============================  ==========  ============  ==========  ===========  =======

Setup and the drop are sign-off's, from its slack and ir checks on each final layout; the marker counts are the
router's own. Tr10's sign-off checks also read hold met, 65 scan-enable pins over the slew limit and 25 shorts;
Tr11's read hold -5.2 ps at FF on one scan path, 68 pins over and 19 shorts.

Whole runs
----------

Tr11's layout went through two whole sign-off runs (see Whole sign-off runs). The first failed ``drc`` on the
memories' LEF pin shapes, which the top's GDS merge had drawn into the memory cells inside the slices. With the
memories left empty, as in the slice's own GDS, the second ended in SIGNOFF OPEN, with every failing item on the
pending list.

Open items
----------

Not yet tried, each reasoned from the reports and not from a run:

- The hold miss (-5.2 ps at FF) is on a scan path between two feed port registers. The top's ECO repairs hold to a
  margin of 1 ps on the flow's extraction, while the slice's stage keeps 6 ps for the difference to sign-off's.
- ``feed1_valid`` has lost its port buffer. The setup repair after the port buffers were placed removed 1,478 buffers
  in placement and one at global route, and the port buffers are not held against it.
- The 33 drivers of the scan_en tree that the routed repair cannot bring under the limit are not yet examined.
