Run E0: extraction with coupling on the released top
=====================================================

The release's layout steps extract for timing only, which the router needs while a layout has shorts. Release 1.0's
routed top has none, so the ECO of release 1.1 was to extract with coupling capacitance in its own steps and in its
hand-off SPEF. Before that, the released top's ECO database (``5_eco.odb`` of run G10's build, equal to G8's) was
timed with each of the router's two extractions, one corner a session, with ``tools/extraction_compare.tcl``.

=========  ==================  ===========  ==========  ============
Corner     Extraction          Setup (ps)   Hold (ps)   Hold TNS
=========  ==================  ===========  ==========  ============
SS         timing only         +9.1         +17.4       0
SS         with coupling       +44.5        -95.6       -27.7 ns
FF         timing only         +187.8       +4.0        0
FF         with coupling       +253.1       -55.5       -28.0 ns
SS         sign-off (G11)      +5.0         +22.5
FF         sign-off (G11)                   +2.1
=========  ==================  ===========  ==========  ============

The router's extraction with coupling moves the clock later at the ports: every failing hold path starts at an input
port (``feed0_data`` into the feed 0 port register, ``s_axi_wdata`` into the enables), and setup at the feed valid
ports gains as much. Sign-off extracts with coupling as well (its SPEF carries coupling capacitors), yet it agrees
with the timing-only extraction within 4 to 5 ps and not with this one. A hold repair on the coupled extraction would
have buffered thousands of start paths that sign-off passes, against the ECO's rule that only failing paths are
repaired.

A second failure showed in a trial of the ECO's steps with the coupled extraction. After the hold repair at FF had
placed its buffers, the next step's extraction refused the layout (``RCX-0577``, 20 faults of the layout), because
new cells stand over wires that only the next route moves.

Decision: the ECO's steps keep the timing-only extraction, as the release's do. The hand-off SPEF of the ECO's top
is extracted with coupling by the open OpenROAD from the final DEF, as sign-off extracts, in
``flow/mda_top_eco/spef.tcl``.
