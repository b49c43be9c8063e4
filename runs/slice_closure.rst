Slice closure
=============

Runs 22 to 31 of ``mda_slice`` took the routed slice of run 21 to a layout that signs off. Timing is read with
the functional constraints, and hold also with the shift constraints.

Port logic fence
----------------

All 162 violations of run 21 lay at x 100 to 110 um, at the east end of the band between the lanes and over SRAM
column 7 (37 M6 shorts and spacings and 9 V5 cut faults over lane 0, 40 on M4 and 22 on M2 in the band). The DEF
showed that the port logic's region held only the six clock gates of the input buffers::

    - port_logic u_input1.u_gate1.u_icg u_input1.u_gate0.u_icg ... + REGION port_logic ;

The scan swap, which runs after the fence is filled, destroys every flop and creates its scan twin, so the 2,116
port registers had lost their group. The empty region still kept every cell out of the east 6.2 um of the core, and
the publish registers sat in the band's corners (lane 0 at y 90 to 104 um, lane 1 at y 57 to 76 um), where the
queue read buses, the publish outputs and the port nets met at about 85% cell density.

The swap now carries each flop's group over. With the fence really filled, global routing was far worse, because
2,100 registers in a 6.2 um strip pull every port net and queue bus into it. The slice therefore has no fence,
and the port logic is placed freely along the east edge, which gives the band and the strip about 12% more room.
A partial placement blockage at the band's east end was refused by the placement check (83 fixed taps and end caps
under it), and a routing capacity cut over the turn removed the same tracks across the array's east edge that were
short, so neither is in the flow.

=====  ====================================================  =================================  ==================
Run    Change                                                Global route                       Detailed route
=====  ====================================================  =================================  ==================
21     fence emptied by the swap                             4,047 tracks over 115%,            162 violations
                                                             456 edges over capacity            after 20 minutes
22a    fence filled, M5 every 1.35 um, partial blockage      placement stopped                  not run
22b    22a without the blockage, capacity cut by 25% on      failed, 2,117 edges short,         not run
       M2 to M4 at the turn                                  2,310 nets across x = 97.5 um
                                                             over 1,697 tracks
23     no fence                                              1,905 tracks over 115%,            not run
                                                             0 edges short
24     as 23                                                 as 23                              0 in 77 s
25     cell keep-out of 2.0 um at the SRAM rows,             passes                             0
       M6 bands 3.712 um
=====  ====================================================  =================================  ==================

Run 25 adds the ECO stage on the routed database. Its router report was empty, and it added 332 hold buffers,
routed 51 changed nets again and ended with no violation.

Supply grid
-----------

Run 21 dropped 0.76% on VDD against the slice's 0.5%. The grids were first compared on the tree database, with
the SRAMs at their specified power (TT, fed at the M6 pins, default activity), and the grid rebuilt in the session:

=============================================  ======  ======
Grid                                           VDD     VSS
=============================================  ======  ======
M5 every 2.7 um, M6 every 10.8 um (run 21)     0.70%   0.75%
M5 every 2.7 um, M6 every 5.4 um               0.66%   0.69%
M5 every 1.8 um, M6 every 10.8 um              0.47%   0.71%
M5 every 1.35 um, M6 every 10.8 um             0.42%   0.46%
as above, with straps at the rail ends         0.36%   0.46%
=============================================  ======  ======

The drop sat in the M2 rails and the via stacks down from M5, so the M5 pitch counted and the M6 pitch hardly did.
Run 25 read 0.34% on VDD and 0.39% on VSS in the flow's analysis.

Sign-off failed run 25 on IR drop (see Sign-off findings). It counts each SRAM at its Liberty power (6.3 mW at the
workload) in addition to the specified figure, 272 mW in all against the 87 mW of the flow's analysis, and the drop
sat at the SRAMs' centres. The grids below were compared with that power (M5 0.12 um wide every 1.35 um unless
named):

===================================================================  ======  ======
Grid                                                                 VDD     VSS
===================================================================  ======  ======
M6 0.16 um every 5.4 um (run 29)                                     0.58%   0.56%
M6 0.288 um every 5.4 um                                             0.45%   0.44%
M5 0.216 um, M6 0.16 um every 5.4 um                                 0.39%   0.38%
M5 0.216 um, M6 0.288 um every 10.8 um                               0.45%   0.43%
M6 0.288 um over the SRAM rows, 0.16 um over the band, every 5.4 um  0.46%   0.44%
===================================================================  ======  ======

This drop lies in the V5 and V4 cuts between the M6 straps and the SRAMs' M4 pins, so the number of cuts counts.
Wide straps take 2 x 4 cuts at each crossing where narrow ones take 2 x 2. Every grid with wider M5 straps failed
global routing (4,870 to 6,306 tracks over 115%), and wide M6 straps over the whole height failed it by 2%
(2,228 nets across x = 88.9 um over 2,184 tracks). Wide pairs over the SRAM rows alone keep the band's tracks and
route, and were taken. The flow's analysis now counts the SRAMs as sign-off does and reads 0.41% on the final
layout.

Sign-off findings
-----------------

The first whole sign-off, on run 25, failed on four items of the layout and one of the RTL::

    FAIL  electrical   port_buffers: 362 ports meet logic with no buffer or pad between: cfg_enable, pub0_ready, ...
    FAIL  slack        hold/shift/SS: -0.06569 ns, scan_in[20] to ...u_queue.slot[91][1]/SI; 32 of 21228 endpoints miss
    FAIL  ir           drop/VDD: 0.70186 % (at most 0.5), 4.91 mV at ...u_lane1.u_queue.g_word[4].u_ram.u_macro
    FAIL  rtl          macros: only in the final netlist: ...g_bank[0].g_word[5].u_ram.u_macro ... and 1 more

The placement stage now buffers every input and output port (576 input and 1,077 output buffers).

Hold in shift failed because the functional constraints' false paths from ``scan_in`` and to ``scan_out`` stayed
loaded when the flow read the shift constraints on top of them, so hold repair in shift saw no scan input path. The
hold repair now takes the port exceptions back before it reads the shift set. A session with the shift set alone
showed the same misses as sign-off.

Sign-off's extraction reads about 5% less capacitance than the flow's, and one write-data pin of a book SRAM
(50 ps hold time, typical view only) then missed hold at FF by 0.2 to 0.4 ps with a repair margin of 0 or 3 ps.
The ECO stage now repairs hold to 6 ps, which added 102 cells.

=================================  =====================  ==================  ==================
Figure                             Run 21                 Run 25              Run 31 (final)
=================================  =====================  ==================  ==================
cells                              38,765                 39,767              42,396
utilization                        67.1%                  67.5%               68.2%
router violations                  162                    0                   0
setup WNS, SS                      +8.4 ps (flow gate)    +51.2 ps            +42.7 ps
hold WNS, SS and FF                -5.9 ps (flow gate)    -65.7 ps (shift)    +4.5 ps
IR drop, worst rail                0.76% (flow)           0.71%               0.46%
unbuffered ports                   not checked            362                 0
=================================  =====================  ==================  ==================

Figures of runs 25 and 31 are sign-off's unless marked. The floorplan check, which run 21 failed on the keep-outs
and the M6 share, passed on run 25 with 33.5% of the M6 tracks reserved. A clean rebuild from the floorplan to the
final views and the IR analysis reproduces the final DEF byte for byte in about 5.5 minutes.

The first sign-off of run 31 took 528 s and failed only on the rtl and record items::

    SIGNOFF FAIL mda_slice (not signed off): 26 passed; failed: rtl, record
    figures: cell_area_um2=6159.2 power_mw=271.86 setup_slack_ns=0.042696 hold_slack_ns=0.004463
    ir_drop_pct 0.46 (3.22 mV), router_violations 0, utilisation_pct 68.2, placed_cells 42,396

The rtl item failed on the six book SRAMs of words 5 to 7. They are written and never read, so the RTL as sign-off
reads it dropped them while the netlist keeps them. Commit ``cd29089`` marks the book SRAM wrapper's macro as kept
and leaves the netlist unchanged. The whole sign-off on that commit passes, and it wrote the slice's figures to the
sign-off record::

    PASS  ir           2 of 2 items passed, 452 s
    PASS  drc          3 of 3 items passed, 458 s
    SIGNOFF PASS mda_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

In the first sign-off the drc deck ran on 45 of the slice's 221 windows, as sign-off draws them.
