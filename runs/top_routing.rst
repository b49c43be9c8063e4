Top routing
===========

Runs r1 to r8 took the placement of run 15 through the clock tree, global and detailed routing of ``mda_top``, at
SS with 4 threads. Routed WNS and TNS are setup at SS on extracted parasitics. The stage scripts were run in the
flow's order from a scratch driver, and not by make, whose targets name the same scripts.

=====  ==================================================  ========  ===========================  ==================
Run    Change                                              Cells     Router markers at the end    WNS, TNS
=====  ==================================================  ========  ===========================  ==================
r1     slice abstract as written                           99,720    11,572                       0, 0
r2     abstract blocked on M1 to M6, top obstructions      128,021   706, stopped                 -10.3, -18.7 ps
       over the slices
r3     abstract open within 2 um of its edge, hold at FF   107,872   120                          0, 0
       in separate sessions
r4     grid kept 2 um off the slices, bump pins clipped,   107,000   564 to 664, stopped          not read
       hold margin 10 ps
r5     the slice's routed views, hold margin 2 ps          108,988   409                          -108.2, -1,553 ps
r6     no status region, setup repair after global         107,002   354                          0, 0
       route at normal effort
r7     r6 with layer adjustment 0.15                       106,740   199                          -51.9, -133.2 ps
r8     r6 without the ingress and link regions             99,014    273                          -467.0, -11,223 ps
=====  ==================================================  ========  ===========================  ==================

Global routing finished without overflow in every run. The cell count of r4 is approximate.

Slice abstract and grid
-----------------------

Run r1 routed clean as far as the router could see, but it could not see the slices. The abstract blocked only the
shapes that it holds on M1 to M5, so the top's wires ran up to 70 um into the slices (2,128 route points on M2 to
M5), and the top's M5 and M6 supply straps crossed them with V5 vias onto the slices' M6 pins. Where the top's M6
straps overlapped the slices' M6 pins, a second V6 array stood 8 nm from the first, which gave 11,460 of the
11,572 markers (V6 cut spacing on VDD and VSS). The other markers were 96 M6 spacings and 16 M9 pins.

A slice abstract blocked on every layer it uses, and obstructions of the top on M1 to M6 over the slices except
a 3 um strip along the pin edge, keep the top's wires and straps out, so over a slice the grid holds only the V6
vias onto the slice's M6 pins. Blocked over the whole slice, the abstract left the router no room at the pin edge.
Written with its shapes kept within 2 um of the edge and the rest closed (r3), it brought the route down to 120
markers. Of these, 96 were M6 spacings between the top's VSS straps and the slices' pins at the slice edge, and 16
were bump pins of the top row that reached past the ends of their M9 straps. From r4 on, the grid is built with
keep-outs on M1 to M6 2 um larger than the slices, which are taken away again before routing, and each bump pin is
clipped to its strap.

Hold with mixed corners
-----------------------

Run r2 added about 28,000 hold cells, and the ingress and status regions could not be routed. A session with both
corners loaded read the feed ports' hold at -122 ps, and a session with FF alone at -39 ps. With several corners the
mean clock arrival from which the port budgets count is mixed between them, so hold was over-repaired by about 80 ps
on every feed bit and on other short paths. From r3 on, setup is repaired in an SS session and hold in separate FF
sessions (func, then shift), after the tree and after global routing. The ingress region grew to 200 um and the
status region to 40 um.

Run r4 still took about 31,000 hold cells with a hold margin of 10 ps, most on scan hops and on relay skid paths
with less than 16 ps to find, and its detailed route did not converge. The margin is now 2 ps.

Congestion at the pin edges
---------------------------

Run r5 read the slice's routed views (insertion delay 251 to 322 ps at SS, M6 open only in the reserved bands).
The setup repair after global routing, at high effort, mended 45 failing ends (-91 ps, ``chain[2]`` into
``u_link.u_output``) with 7,712 buffers, 554 of them within 20 um of (190, 300) um, at the east edge of the status
region beside the pins of slice 3. The router's last markers sat there, 41 of them at (188.6, 295.5) um, where it
reported more nets than tracks. A further setup repair just before the detailed route inserted 40,423 buffers and
ended at -72.8 ps, and was dropped. The hold cells of the FF session after global routing cost the setup that
r5's route shows.

Run r6 places the status copies free and repairs at normal effort. Its markers and those of r7 lie at the pin
edge of the east slices (x = 207.4 to 207.6 um, M3 shorts and end-of-line keep-outs beside stacked M4 pins), and
in r6 also at the ingress region's south edge. Run r8 showed that the ingress and link regions still pay for
themselves. A second detailed route on r7 (199 to 179 markers) and a route that spread wires off the tracks
(227) did not converge either, so the final stage was run on r7 as it stands.

Final stage of r7
-----------------

==============  =======  ======  ===========  ============  ===========  ========  ========
Stage           Cells    Util.   WNS          TNS           Hold, SS     Overflow  Markers
==============  =======  ======  ===========  ============  ===========  ========  ========
1_synth         53,291   -       0 (est.)     0             -            -         -
2_floorplan     53,285   68.7%   -            -             -            -         -
3_place         72,413   69.5%   0.0 ps       0.0 ps        -0.1 ps      none      -
4_cts           80,499   69.8%   0.0 ps       0.0 ps        0.0 ps       -         -
5_1_grt         99,107   70.7%   -19.8 ps     -31.3 ps      0.0 ps       none      -
6_final         106,740  71.0%   -51.9 ps     -133.2 ps     0.0 ps       -         199
==============  =======  ======  ===========  ============  ===========  ========  ========

Extracted in fresh sessions at the other corner and mode:

==========  ==========  ==========================
Corner      Setup       Hold
==========  ==========  ==========================
FF func     +231.8 ps   -1.7 ps (TNS -2.2 ps)
FF shift    +401.3 ps   -13.1 ps (TNS -19.6 ps)
SS shift    +95.3 ps    +14.8 ps
==========  ==========  ==========================

The ten failing setup ends are header bits of ``u_link.u_output``, reached from ``chain[2]``'s slice number through
the base select and the add of base and index (a carry chain of full adders and majority gates). The final stage
wrote the DEF, netlist, constraints, parasitics, a picture, and the GDS merged with the slice's final GDS, with
stand-in layouts for the SRAM macros.

The floorplan check on 3_place passed every item except two. It read 28.6% of the M6 tracks free over the slice,
against at least 33%, because the abstract still had 3.6 um bands with a supply strap inside each. It also counted
283,733 placed cells (72,413 and 6 x 35,220) against 318,000 +- 10%.

Not checked: sign-off of the top, IR drop, antennas, and LVS and DRC of the merged GDS. From r5 on, the placement
read the slice's routed LEF with the ideal-clock timing views of its placement, because the routed timing views
alone, read by a placement with ideal clocks, make the slice's outputs 260 ps late (-6.4 ps against +27.1 ps on
one placement).
