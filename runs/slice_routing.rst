Slice routing
=============

Runs 5 to 19 judged the slice's floorplan at global and detailed route, in a scratch folder, with layer
adjustment 0.10. Run 21 is the first route of the final floorplan in the flow.

The first global routes stopped with congestion. The router's congestion report named the east edge of the SRAM
array (x = 102.6 um, over the slice's whole height) as the cause: 2,504 nets had to cross it over 2,063 tracks.

Every port net and all lane logic east of the SRAM array must cross the array's east edge. Over the SRAM rows only
M6 runs horizontally, a third of it is reserved for the top and the supply straps take more, so the crossing rests
on the band between the lanes.

=====  ==================================================  =================  ===================
Trial  Change                                              Global route       Detailed route
=====  ==================================================  =================  ===================
7      east channel for SRAM 7, halos 2 um                 2,483 edges short  not run
v1     halos 0.54 um, density 0.9                          9 edges short      not run
v8     M5 every 2.7 um, M6 every 10.8 um, band 3.6 um      passes             not run
v13    63%, aspect 1.39                                    passes             2,510 violations
v16    M5 blockage along each SRAM pin edge                passes             2,053
v18    ports on every M4 track (span 65 um, was 108)       passes             48
v19    v18 at the plan's aspect 1.30                       passes             48
=====  ==================================================  =================  ===================

Trials at 55% utilization or at aspect 1.45 routed more easily but miss a stated target and were not taken.

The router dropped V5 vias onto the SRAM pins where M5 wires passed over the pin edge, leaving spacing and cut
faults at every pin column (``Cut Spacing ... on Layer V5`` at the pin column of SRAM 2). A 0.12 um M5 routing
blockage along each pin edge makes the router reach the pins on M4 from the channel, which took those faults from
about 1,700 to 40. With ports on every second track the port nets spanned 108 um of the east edge and crowded the
east end of the band. On every M4 track they span 65 um and those faults went. The last 48 were M1 to M3 spacing
between the two SRAMs of a pair, 0.01 um apart, and the pairs now stand 0.036 um apart.

Run 21 routed the final floorplan through the clock tree and detailed routing in 21 minutes.

=========  =======  ======  ==========  ==========
Stage      Cells    Util.   WNS         TNS
=========  =======  ======  ==========  ==========
4_cts      38,432   66.9%   0           0
5_route    38,765   67.1%   -7.6 ps     -86.2 ps
=========  =======  ======  ==========  ==========

Detailed routing ended with 162 violations (33 M6 shorts, M2 and M4 end-of-line keep-outs, a few V3 and V5 cut
spacings), almost all at x 100 to 110 um and y 90 to 110 um, where the port nets turn into the band beside SRAM
column 7. The WNS of run 21 is on ``scan_en``, which the flow constraints time at the core period; the flow gate
reads the functional constraints and gives setup +8.4 ps and hold -5.9 ps at SS. Static IR drop (TT, fed at the
M6 supply pins, default activity 0.1, SRAMs at 1.8 and 1.2 mW) is 0.76% on VDD and 0.66% on VSS against the
slice's 0.5%.
