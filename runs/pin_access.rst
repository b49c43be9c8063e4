Slice pin access
================

Run G5 left 197 router markers, 27 deck markers and 19 LVS shorts within 0.1 um of the slices' pin edges. These
runs found the cause in three steps and removed it. All are the full slice chain (6 threads) and the top flow
from the floorplan with the slice's new abstract, judged at the top's first detailed route before the ECO.

Cause
-----

Three things stacked up at the pin edge.

- The router reached most pins on M4 from the spine, but where the spine was crowded it dropped vias onto the pins
  inside the slice and ran up to M6 and M7 over the slice's edge strip, or down onto an M3 track inside it. In the
  G5 layout 276 of the top's nets had a via inside a slice, and 243 ran on M7 within 3 um of a pin edge.
- The abstract writer merges the slice's own wires into obstructions, and along the pin edge these had grown over
  the pins on their own layer: an M4 obstruction covered x 128.579 to 128.628 um from y 25.2 to 141.1 um, pins
  included. Every way into such a pin shorts the slice, so the router took the one that cost least.
- On every layer the corner keep-out of a line end reaches 0.25 nm further sideways than the minimum spacing
  (``EOLKEEPOUT 0.025 EXTENSION 0.048 0.02425 0.048`` on M4, whose spacing is 0.024 um). With pins on every track,
  the wire into one pin passes the line end of the next pin until that one is wired too.

Runs
----

=====  ===================================================  ============  ============  ===========================
Run    change, each on top of the one before                route DRC     ECO markers   where
=====  ===================================================  ============  ============  ===========================
Tr12a  abstract closes M1 to M3 and M5 to the pin edge      1,528         875           M5 shorts with the slice at
                                                                                        the pins, vias on the pins
Tr12b  top closes M1 to M7 over the slices but a 0.2 um     1,390         not run       the same, 396 shorts with
       strip on M4 and M6                                                               the slice's obstructions
Tr12c  slice pins on every second M4 track (S34)            1,676         1,531         M4 and M5 shorts with the
                                                                                        obstruction over the pins
Tr12d  obstructions cut back 0.024 um from each pin         777           not run       252 M6 spacing markers to
                                                                                        wide obstructions
Tr12   M6 cut back 0.072 um (wide-metal spacing), top       0             20            the spine's north end
       strip 0.1 um
=====  ===================================================  ============  ============  ===========================

Tr12a and Tr12b showed that closing the escape alone does not help: the router still entered the slice, now
through its obstructions. Tr12c spread the pins without the slice's global route failing (it had failed in an
earlier trial with every other setting as in G5), and the report lines of Tr12c pointed at the obstruction over
the pins::

    violation type: Short
        srcs: net:net5343 inst:u_slice4
        bbox = (128.5330, 66.5760) - (128.6280, 66.6000) on Layer M4

Tr12d's M6 markers lay exactly one spacing (0.032 um) from obstructions up to 0.93 um tall, which the rules take
as wide metal (0.072 um). Tr12's first detailed route ends with no violation::

    [INFO DRT-0199]   Number of violations = 0.

The slice's own route with the new pins (S34) has no violation, and its whole sign-off passes every check but
``record``, whose figures moved with the layout (run G6).

ECO
---

Tr12's ECO left 20 markers, all at the spine's north end (y 561 to 564 um, beside the corners of ``u_slice0`` and
``u_slice1`` and in the feed buses above them), where the hold repair at a 7 ps margin added about 2,200 buffers
at the ingress. Its second route rebuilt every net changed since the routed database (7,478), and ended with more
markers than its first (20 against 6). The ECO now routes again only what changed since the last route and takes
a second round on the markers. Run on Tr12's routed database, that ended with 10 markers at the same places
(Tr12e).

Tr12's whole sign-off (G7) read these markers as 7 shorts and as routing faults. Its slack check passed, and
``scan_en`` still had 90 pins over the slew limit at SS (worst 0.357 ns), behind branches that timing-driven
placement had built (a BUFx2 driving 22 enables over 80 um), which the tree's repair then only held. The top's
placement now removes those buffers and builds the tree's leaves itself, 1,221 buffers of at most 16 enables in
15 um squares, and its worst slew at placement is 15 ps.

Not checked
-----------

- Tr12e was run with the tree of Tr12, so its marker count is not that of the closing run.
- Whether the closure of M1 to M3 and M5 along the pin edge (Tr12a) is still needed once the obstructions are cut
  back from the pins was not tried on its own.
