Top placement
=============

All runs of ``mda_top`` at SS with 4 threads, the six slices from their placed views, ideal clocks and wires
estimated from placement. Utilization counts cells, taps and macros over the core, so the slices are most of it.

First RTL
---------

Runs 1 to 5 placed the first top RTL. With ``scan_en`` held at 0 and setup repair in, 1,760 endpoints failed,
every one a one-cycle path across the die or a valid-to-ready loop through the slice boundary.

=============================================  ==========  =========  ==============================================
Path                                           Worst       Endpoints  Cause
=============================================  ==========  =========  ==============================================
chain[2] slice id and index to the output      -936 ps     103        header add with the bases of the register file
register                                                              550 um away
slice ``pub*_valid`` to the chain register     -486 ps     1,512      round-robin and 523-bit mux in one cycle
slice ``pub*_ready``                           -377 ps     64         ready made from the same cycle's valid
drain monitor                                  -439 ps     6          a 40-entry OR across the die
counters to the AXI read mux                   -254 ps     6          south strip to north-east corner
=============================================  ==========  =========  ==============================================

The RTL was changed (commits ``f98045d`` and ``09ecd85``): bases, enables and counters copied next to their
readers, the drain monitor registered per unit, ``pub*_ready`` from a flop with the chain slot offered a cycle
ahead, the round-robin fed from request flops, and a reset register per row. The uncontended latency became 16
cycles, at the bound.

Revised RTL
-----------

===  =========================================================  =========  ==========  ===========
Run  Change                                                     Cells      WNS         TNS
===  =========================================================  =========  ==========  ===========
6    revised RTL, first regions                                 78,746     -569.3 ps   -23,823 ps
7    counter copies and the drain monitor in the middle row     78,990     -432.3 ps   -11,585 ps
8    gates join the region of the unit they alone connect       72,515     -137.2 ps   -4,499 ps
9    setup repair goes on past unreachable scan ends            71,979     -83.0 ps    -2,864 ps
13   new arbiter RTL, repair after legalizing, relays free      73,012     -12.5 ps    -27.2 ps
15   no row regions, status copies at mid-height                71,185     +39.2 ps    0
===  =========================================================  =========  ==========  ===========

Run 7: the register file's copies of the link arbiter's counters sat 593 um from the counters::

    u_link.u_drop_lines.total -> u_regfile.drop_line_q   -482.2 ps  (core_clk to axi_clk, 593 um)

They and the drain monitor now stand in a region at mid-height. Run 8: paths between registers 3 um apart ran
over 608 um of wire, because the regions held only the registers and the gates between them floated free. A gate
whose nets reach the members of one region only now joins it. Run 9's remaining ends were the slice view's
``pub*_index`` (556 ps clock to output against the 519.55 ps that the slice budget allows), the chain arbiter and
the scan ports, which are now timed in shift only.

Global route of the placement of run 9 overflowed (17% of the die over capacity, up to 200% near the middle row).
The congestion report put the worst crossing in the spine beside ``u_slice2`` and ``u_slice3``, where 8,199 nets
had to cross the box from (127.7, 207.5) to (188.1, 248.5) um over 6,494 tracks.

3,272 nets crossed the spine between two rows against the plan's 1,609 bus wires: gates that connect two units
had been placed in the wrong row, and the row stages packed the 59.2 um spine to about 60% density. The spine is
now derived with the buses at 60% of its tracks (78.9 um), the strips are 40 um tall, and the die is
336.15 x 601.56 um (1.79 times as tall as wide). Runs 13 and 14 still overflowed in bands at the row regions'
edges, where the fenced cells piled up. Run 15 drops the row regions, keeps the ingress, link and register
regions, and routes globally with no overflow.
