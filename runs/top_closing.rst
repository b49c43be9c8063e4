Top closing
===========

Run r9 took a revised top RTL from synthesis through routing by make alone, with 6 threads and the slice's views
from its ECO stage. It ran in a separate build folder, because a CI route of the top was running in the usual one
at the same time.

Base select
-----------

In r7 the slice number of ``chain[2]``'s entry drove a 6:1 base select and then the 32-bit add of base and index
into ``u_link.u_output`` in one cycle, and this path failed setup after routing (see Top routing). The last chain
stage now selects the base beside its entry and carries it in its relay (523 + 32 bits, 64 more flops in the main
and skid entries). A lane's slice is fixed, so a lane entry takes its base without a select, and an entry from row 1
takes it by its slice number from ``chain[1]``'s register. The link arbiter keeps its ``axi_clk`` copy of the bases,
hands it to ``chain[2]`` and only adds the index. No register was added on the path, so the latency is unchanged.

The top bench passes 12 of 12 runs, with the workload at 4,000 updates per 1,000 cycles and a latency of 16
cycles. Lint is clean on the top RTL. Synthesis gives 53,481 cells (53,291 for r7).

Route
-----

Each stage is deterministic, and a second placement gave the same DEF and the same route.

===========  =======  ======  ===================  =========  ============
Stage        Cells    Util.   WNS, TNS (SS func)   Hold, SS   Markers
===========  =======  ======  ===================  =========  ============
1_synth      53,481   -       -0.9 ps, 0 (est.)    -          -
2_floorplan  53,475   68.7%   -                    -          -
3_place      67,427   69.3%   0, 0                 -6.3 ps    -
4_cts        71,105   69.6%   0, 0                 0          -
5_1_grt      79,217   69.9%   0, 0                 0          no overflow
5_route      89,516   70.3%   +16.3 ps, 0          +19.8 ps   291
===========  =======  ======  ===================  =========  ============

Of the 291 markers, 113 are on M3 and 77 on M5. The largest groups are 92 end-of-line keep-outs, 46 dead ends,
43 cut spacings and 40 metal spacings, and 28 are shorts. Most lie over ``u_slice5`` and at the slices' pin edges
(x = 128.6 um, on V3 and V4).

ECO
---

The ECO stage has repair sessions (hold at FF under func and then shift, setup at SS under func) and a route
session. A repair session repairs on extracted parasitics, legalizes with every unchanged cell locked, and
destroys the wires of the changed cells' nets so that the router takes them again. The route session destroys the
wires of the nets that the route's last report names and routes again, for up to three rounds.

The first ECO repaired setup first, then hold with a margin of 4 ps. Setup needed no repair, and hold took 1,851
buffers under func and 480 under shift. The route session then rerouted 5,079 nets, because three markers named a
slice instance and every net on that slice's pins (about 1,650 each) was taken, and its rounds ended at 177, 360 and
512 markers. Setup at SS then failed by 23.5 ps (TNS -69.1 ps), all from ``feed*_data`` into the ingress registers,
where the hold buffers of the FF sessions sit. This ECO was dropped.

Hold is now repaired first and setup last, with a hold margin of 1 ps, and a slice named in a marker no longer
brings the nets on its pins. The second ECO went as follows:

=====================  =============================  ==============  ======================
Session                Before                         After           Cells
=====================  =============================  ==============  ======================
hold, FF func          as routed                      +2.9 ps         962 hold buffers
hold, FF shift         -6.1 ps (TNS -25.8 ps)         +1.3 ps         293 hold buffers
setup, SS func         +7.4 ps (changed nets          +12.5 ps        8 nets changed
                       estimated)
=====================  =============================  ==============  ======================

Its route session rerouted 172, 112 and 106 nets in its three rounds and left 176, 173 and 180 markers. The router
swings between about 60 and 180 markers from one iteration to the next and does not keep its best, so more rounds do
not converge. Setup at SS failed again on the feed ports into the ingress registers (worst from ``feed2_data[10]``
into ``feed[2].u_ingress.u_port.ready``), because the setup session had estimated the changed nets before they were
routed, and their routed wires took 36 ps more.

A third round, run by hand on the second ECO's database, repaired setup at SS once more on the 30 failing feed port
nets, and then routed one round of 16 iterations. More rounds and iterations did not lower the count. Its route
session compared against the places of the route, so it also rerouted the 3,007 nets that the second ECO had
changed. The ECO stage in make now ends with this second setup and route round.

Extracted in fresh sessions:

=============  =======  ==================  =====================  =====================  =====================
Database       Markers  SS func WNS, TNS    SS shift setup, hold   FF func setup, hold    FF shift setup, hold
=============  =======  ==================  =====================  =====================  =====================
5_route        291      +16.3 ps, 0         +97.0, +19.9 ps        +222.0, -0.2 ps        +415.4, -5.9 ps
second ECO     180      -23.3, -57.0 ps     +99.6, +25.6 ps        +193.5, +3.3 ps        +417.4, +3.3 ps
third round    176      +10.4 ps, 0         +99.6, +25.6 ps        +208.9, +3.3 ps        +417.4, +3.3 ps
=============  =======  ==================  =====================  =====================  =====================

The final stage wrote the final views from the third round's database (90,771 cells, 70.4% utilization), with the
GDS merged with the slice's final GDS. Hold at SS under func is +19.8 ps on that database.

Open and unchecked:

* 176 router markers, most at the slices' pin edges (x = 128.6 um, on V3 and V4) and over ``u_slice5``, where the
  router reports that they do not move.
* The ECO stage in make, from the route through both rounds, has not been run in one go. The final database
  went through the second round by hand.
* The top was built against the slice views of 13:43, which were rewritten during these runs, so the top must be
  timed again on the slice's final views.
* Sign-off of the top, IR drop, antennas, and LVS and DRC of the merged GDS were not run.
