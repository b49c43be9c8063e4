Runs
====

One row for each run that decided something. WNS and TNS are setup at SS, hold is the worst hold slack at SS and
FF, overflow is the global router's, DRC is the detailed router's violation count. Utilization counts cells, taps
and macros over the core. The record named in the last column gives the cause, the fix and the report lines.

=====  ==========  ==================  ==========  ============  ==========  ========  ==========  =================  ==============================
Run    Level       Stage reached       WNS         TNS           Hold        Overflow  DRC         Cells, util.       Record
=====  ==========  ==================  ==========  ============  ==========  ========  ==========  =================  ==============================
S2     mda_slice   placement           -49.3 ps    -153.9 ps     not run     not run   -           33,493, 64.6%      `Slice placement`_
S4     mda_slice   placement           +58.6 ps    0             not run     not run   -           32,811, 64.5%      `Slice placement`_
S7     mda_slice   global route        not run     not run       not run     2,483     -           -                  `Slice routing`_
S16    mda_slice   detailed route      -5.5 ps     -             -           0         2,053       -                  `Slice routing`_
S19    mda_slice   detailed route      -8.6 ps     -             -           0         48          -                  `Slice routing`_
S20    mda_slice   placement           +53.3 ps    0             not run     not run   -           32,868, 64.5%      `Slice placement`_
S21    mda_slice   detailed route      +8.4 ps     0             -5.9 ps     0         162         38,765, 67.1%      `Slice routing`_
S22b   mda_slice   global route        not run     not run       not run     2,117     -           -                  `Slice closure`_
S24    mda_slice   detailed route      +56.2 ps    0             -           0         0           -                  `Slice closure`_
S25    mda_slice   ECO                 +51.2 ps    0             -65.7 ps    0         0           39,767, 67.5%      `Slice closure`_
S31    mda_slice   signed off          +42.7 ps    0             +4.5 ps     0         0           42,396, 68.2%      `Slice closure`_
T4     mda_top     placement           -936 ps     -97 ns        not run     not run   -           78,794, 76.6%      `Top placement`_
T9     mda_top     global route        -83.0 ps    -2,864 ps     not run     overflow  -           71,979, 76.4%      `Top placement`_
T13    mda_top     global route        -12.5 ps    -27.2 ps      not run     19,998    -           73,012, 69.5%      `Top placement`_
T15    mda_top     global route        +39.2 ps    0             not run     0         -           71,185, 69.5%      `Top placement`_
Tc1    mda_top     clock tree          -386.6 ps   -174,706 ps   -507 ps     not run   -           94,111, 77.4%      `Top clock tree`_
Tc3    mda_top     clock tree          -49.0 ps    -269.8 ps     +10.0 ps    not run   -           94,111, 77.4%      `Top clock tree`_
Tr1    mda_top     detailed route      0           0             -           0         11,572      99,720             `Top routing`_
Tr2    mda_top     route stopped       -10.3 ps    -18.7 ps      -           0         706         128,021            `Top routing`_
Tr3    mda_top     detailed route      0           0             -           0         120         107,872            `Top routing`_
Tr4    mda_top     route stopped       not read    not read      -           0         564 to 664  about 107,000      `Top routing`_
Tr5    mda_top     detailed route      -108.2 ps   -1,553 ps     -           0         409         108,988            `Top routing`_
Tr6    mda_top     detailed route      0           0             0 (SS)      0         354         107,002            `Top routing`_
Tr7    mda_top     final               -51.9 ps    -133.2 ps     -13.1 ps    0         199         106,740, 71.0%     `Top routing`_
Tr8    mda_top     detailed route      -467.0 ps   -11,223 ps    -           0         273         99,014             `Top routing`_
Tr9    mda_top     detailed route      +16.3 ps    0             -5.9 ps     0         291         89,516, 70.3%      `Top closing`_
Tr9.1  mda_top     ECO, dropped        -23.5 ps    -69.1 ps      -           -         512         -                  `Top closing`_
Tr9.2  mda_top     ECO                 -23.3 ps    -57.0 ps      +3.3 ps     -         180         -                  `Top closing`_
Tr9.3  mda_top     ECO, final          +10.4 ps    0             +3.3 ps     -         176         90,771, 70.4%      `Top closing`_
G1     mda_slice   sign-off, PASS      +42.7 ps    0             +4.5 ps     -         0           42,396, 68.2%      `Whole sign-off runs`_
G2     mda_top     sign-off, ended     -3.4 ps     -3.4 ps       met         -         176         90,771, 70.4%      `Whole sign-off runs`_
Tr10   mda_top     ECO, final          +6.2 ps     0             met         0         193         87,636, 70.3%      `Top sign-off items`_
Tr11   mda_top     ECO, final          +8.7 ps     0             -5.2 ps     0         197         95,332, 70.6%      `Top sign-off items`_
G3     mda_slice   sign-off, PASS      +42.7 ps    0             +4.5 ps     -         0           42,396, 68.2%      `Whole sign-off runs`_
G4     mda_top     sign-off, FAIL      +8.7 ps     0             -5.2 ps     -         197         95,332, 70.6%      `Whole sign-off runs`_
G5     mda_top     sign-off, OPEN      +8.7 ps     0             -5.2 ps     -         197         95,332, 70.6%      `Whole sign-off runs`_
S32    mda_slice   global route        not run     not run       not run     failed    -           -                  `Slice pin access`_
S34    mda_slice   ECO                 not read    not read      not read    0         0           41,518, 68.1%      `Slice pin access`_
G6     mda_slice   sign-off, FAIL      +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
Tr12a  mda_top     ECO, final          not read    not read      not read    0         875         -                  `Slice pin access`_
Tr12b  mda_top     detailed route      not read    not read      -           0         1,390       -                  `Slice pin access`_
Tr12c  mda_top     ECO, final          not read    not read      not read    0         1,531       -                  `Slice pin access`_
Tr12d  mda_top     detailed route      not read    not read      -           0         777         -                  `Slice pin access`_
Tr12   mda_top     ECO, final          +18.7 ps    0             +3.3 ps     0         0, then 20  89,396, 70.4%      `Slice pin access`_
Tr12e  mda_top     ECO on Tr12         not read    not read      not read    -         10          -                  `Slice pin access`_
G7     mda_top     sign-off, FAIL      +18.7 ps    0             +3.3 ps     -         20          89,396, 70.4%      `Whole sign-off runs`_
S35    mda_slice   ECO, final          +22.1 ps    0             +2.7 ps     0         0           41,518, 68.1%      `Whole sign-off runs`_
Tr13   mda_top     ECO, final          +5.0 ps     0             +2.1 ps     0         0, then 0   94,610, 70.6%      `Whole sign-off runs`_
G8     mda_slice   sign-off, PASS      +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
G9     mda_top     sign-off, PASS      +5.0 ps     0             +2.1 ps     -         0           94,610, 70.6%      `Whole sign-off runs`_
R1     mda_slice   release, PASS       +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
R2     mda_top     release, PASS       +5.0 ps     0             +2.1 ps     -         0           94,610, 70.6%      `Whole sign-off runs`_
G10    mda_slice   sign-off, PASS      +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
G11    mda_top     sign-off, PASS      +5.0 ps     0             +2.1 ps     -         0           94,610, 70.6%      `Whole sign-off runs`_
E1     mda_top     ECO patch, stopped  not timed   not timed     not timed   8,278     33,056      1,015 new          `ECO patch`_
E2     mda_top     ECO patch route     -631.8 ps   -26,546.6 ps  -31.0 ps    1,502     7           95,369, 70.7%      `ECO patch`_
E3     mda_top     ECO setup step      -1,272 ps   -54,675 ps    -49.8 ps    2,652     -           -                  `ECO patch`_
E4     mda_top     ECO placed          -79.9 ps    -399.6 ps     not timed   -         -           1,033 new          `ECO patch`_
E5     mda_top     ECO, second route   0           0             0           -         102         96,174, 70.7%      `ECO patch`_
E6     mda_top     ECO, second route   -20.9 ps    -26.0 ps      -49.4 ps    -         20, 12      95,476, 70.7%      `ECO patch`_
E7     mda_top     ECO, sign-off part  -3.4 ps     -3.4 ps       -           -         0           95,949, 70.7%      `ECO patch`_
E8     mda_top     ECO, sign-off part  -19.8 ps    -19.8 ps      -17.1 ps    -         0           96,042, 70.7%      `ECO patch`_
E9     mda_top     ECO, final          +1.0 ps     0             +3.0 ps     -         0           96,144, 70.7%      `ECO patch`_
G12    mda_top     ECO sign-off        +1.0 ps     0             +3.0 ps     -         0           96,144, 70.7%      `Whole sign-off runs`_
E10    mda_top     ECO, final          -2.6 ps     -4.3 ps       pass        -         0           96,105, 70.7%      `ECO patch`_
E11a   mda_top     ECO, stopped        not timed   not timed     not timed   -         4,816       96,118, 70.7%      `ECO patch`_
E11b   mda_top     ECO, stopped        -10.1 ps    -10.1 ps      +20.3 ps    -         1,050       95,961, 70.7%      `ECO patch`_
E12    mda_top     ECO trim            -1.3 ps     -             -1.6 ps     -         0           95,892, 70.7%      `ECO patch`_
E12b   mda_top     ECO hold margin     -28.9 ps    -             +6.3 ps     -         0           96,089, 70.7%      `ECO patch`_
E12c   mda_top     ECO hold margin     -2.7 ps     -4.8 ps       pass        -         12          96,076, 70.7%      `ECO patch`_
E12d   mda_top     ECO hold margin     -3.9 ps     -4.8 ps       pass        -         0           95,935, 70.7%      `ECO patch`_
G13    mda_top     ECO sign-off, stop  -2.6 ps     -4.3 ps       pass        -         0           96,105, 70.7%      `Whole sign-off runs`_
E13    mda_top     ECO, final          -3.0 ps     -5.4 ps       pass        -         0           96,109, 70.7%      `ECO patch`_
G14    mda_top     ECO sign-off        -3.0 ps     -5.4 ps       pass        -         0           96,109, 70.7%      `Whole sign-off runs`_
E14    mda_top     ECO, final          +10.3 ps    0             +3.0 ps     -         0           95,951, 70.7%      `ECO patch`_
G15    mda_top     ECO sign-off        +10.3 ps    0             +3.0 ps     -         0           95,951, 70.7%      `Whole sign-off runs`_
G16    mda_slice   one-go sign-off     +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
G17    mda_top     ECO one-go run      +10.3 ps    0             +3.0 ps     -         0           95,951, 70.7%      `Whole sign-off runs`_
R3a    mda_top     release, FAIL       +10.3 ps    0             +3.0 ps     -         0           95,951, 70.7%      `Whole sign-off runs`_
G18    mda_slice   whole sign-off      +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
R3     mda_top     release, PASS       +10.3 ps    0             +3.0 ps     -         0           95,951, 70.7%      `Whole sign-off runs`_
M6x    mda_slice   trial route         -           -             -           -         0           41,518, 68.1%      `M6 reservation`_
M6a    mda_slice   M6 stage            +19.0 ps    0             +5.6 ps     -         0           41,518, 68.1%      `M6 reservation`_
G19    mda_slice   release 1.2         +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
R4     mda_slice   release, PASS       +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
G20    mda_top     release 1.2, FAIL   +10.3 ps    0             +3.0 ps     -         0           95,951, 70.7%      `Whole sign-off runs`_
R5     mda_top     release, PASS       +10.3 ps    0             +3.0 ps     -         0           95,951, 70.7%      `Whole sign-off runs`_
P1     mda_top     ECO, discarded      -716.8 ps   -12,137 ps    -           -         0           96,598, 70.7%      `Publish chain ECO`_
P2     mda_top     ECO, final          -1.3 ps     -1.3 ps       +6.2 ps     -         0           96,262, 70.7%      `Publish chain ECO`_
P3     mda_top     ECO, final          +0.7 ps     0             +5.8 ps     -         0           96,134, 70.7%      `Publish chain ECO`_
P4     mda_top     ECO, final          +9.3 ps     0             +3.1 ps     -         0           96,175, 70.7%      `Publish chain ECO`_
G21    mda_slice   release 1.3         +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
G22    mda_top     release 1.3, PASS   +9.3 ps     0             +3.1 ps     -         0           96,175, 70.7%      `Whole sign-off runs`_
R6     mda_slice   release, PASS       +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
R7     mda_top     release, PASS       +9.3 ps     0             +3.1 ps     -         0           96,175, 70.7%      `Whole sign-off runs`_
Q1     mda_top     ECO, discarded      -7.6 ps     -             +5.8 ps     -         0           96,435, 70.7%      `Slot ECO`_
Q2     mda_top     ECO, discarded      -53.4 ps    -             +5.8 ps     -         0           96,534, 70.7%      `Slot ECO`_
Q3     mda_top     ECO, discarded      -143.2 ps   -             +5.8 ps     -         0           96,817, 70.8%      `Slot ECO`_
Q4     mda_top     ECO, discarded      -41.8 ps    -             +5.8 ps     -         0           96,570, 70.7%      `Slot ECO`_
Q5     mda_top     ECO, final          +0.4 ps     0             +5.8 ps     -         0           96,431, 70.7%      `Slot ECO`_
Q6     mda_top     ECO, discarded      -3.0 ps     -             +5.8 ps     -         0           96,479, 70.7%      `Slot ECO`_
G23    mda_top     release 1.4, PASS   +9.4 ps     0             +3.0 ps     -         0           96,431, 70.7%      `Whole sign-off runs`_
G24    mda_slice   one-go sign-off     +22.1 ps    0             +2.7 ps     -         0           41,518, 68.1%      `Whole sign-off runs`_
G25    mda_top     one-go sign-off     +9.4 ps     0             +3.0 ps     -         0           96,431, 70.7%      `Whole sign-off runs`_
=====  ==========  ==================  ==========  ============  ==========  ========  ==========  =================  ==============================

S21's WNS and hold are read with the functional constraints by the flow gate. The earlier figures are from the
flow constraints, which also time ``scan_en`` at the core period. From S24 on the slice is timed with the
functional constraints, and the figures of S25 and S31 are sign-off's. The top is timed with its functional
constraints from T9 on, and its routed runs on extracted parasitics. Tr2 and Tr4 were stopped before the detailed
route ended, and Tr6's hold was read at SS only. Tr9.1 to Tr9.3 are the ECO passes on the route of Tr9, and the
hold of Tr9.2 and Tr9.3 is the worst of SS shift and FF. The WNS, hold and DRC of Tr10 and Tr11 are sign-off's
slack checks and the router's last ECO report. S32 reserved the 16 M6 tracks of the slice's core margins too, and its
global route failed (2,415 nets across 2,351 tracks). S34 is the slice with its pins on every second track, and G6
its whole sign-off, which failed only ``record`` on the moved wire length. Tr12's DRC is its first detailed
route, then the ECO's last report; its WNS and hold are G7's slack check. S35 and Tr13 are the layouts of the first
closing ``make signoff``, and G8 and G9 their whole sign-off, whose WNS and hold the rows of S35 and Tr13 give.
R1 and R2 are the release runs on G8's and G9's databases. G10 and G11 are the whole sign-off of the one-go ``make
signoff`` of commit ``08918f0``, whose layouts equal S35 and Tr13 bit for bit. E1 to E7 are the functional ECO
of release 1.1 on that top: their WNS, TNS and hold are the flow's at SS, E4's on the placement's estimate, and
E7's to E9's setup and hold are sign-off's slack checks (E8's hold the flow gate's at FF), and G12 is E9's whole
sign-off. Overflow is the incremental global route's, and E2's and E3's are the first
and the last that it reported. E10 to E12d are the second round of the ECO: the setup and hold of E10, E12, E12c
and E12d are sign-off's slack checks, E11b's the flow's at its last setup repair, E12b's the flow gate's, and E11b's
DRC the router's count when it was stopped. G13 is the whole sign-off of E10, stopped once its electrical check had
failed, and E13 is E10 with the last slew step; the setup and hold of G13, E13 and G14 are sign-off's, whose
setup misses stood on the pending list. E14 is E13 with repeaters under the feed valid pins and the trim of the
patch's hold buffers on start paths, and G15 its whole sign-off, whose setup and hold the row of E14 gives. G16 and
G17 are the whole sign-off of the one-go ``make signoff`` of commit ``5725231``, whose slice equals S35 and whose ECO
equals E14 bit for bit. G18 is the slice's whole run in the development build as rebuilt on the machine
that replaced the earlier one, and R3 the release run of the ECO's configuration there, on E14 as rebuilt. R3a, its first attempt before
G18, failed ``levels`` and ``record`` (power 32.5 mW) since the slice's own report was missing; G18 was the fix.
M6x and M6a are release 1.2's slice: M6x the trial route of the plan's first form in a scratch session, M6a the
stage (its setup and hold the flow gate's at SS and FF). G19 and R4 are the slice's whole and release runs on M6a,
G20 the top's whole run over it, which failed only its frozen check and goals, and R5 the top's release run after
the fix. P1 to P4 are release 1.3's ECO on E14: P1's WNS and TNS are the flow's after the patch's route, the setup
and hold of P2 and P3 are the flow gate's at SS and FF, and P4's are sign-off's in G22 (the gate read +6.2 ps and
+5.8 ps). G21 is the slice's whole run of release 1.3, which is release 1.2's slice, and G22 the top's whole run on
P4. R6 and R7 are their release runs.
Q1 to Q6 are release 1.4's ECO on P4, their setup and hold the flow gate's at SS and FF, and G23 the top's whole
run on Q5 in the development build, whose setup and hold are sign-off's. G24 and G25 are the whole sign-off of the
one-go ``make signoff`` of commit ``f57ab8b``, whose layouts equal M6a and Q5 bit for bit.

.. _Whole sign-off runs: signoff_runs.rst
.. _Slot ECO: slot_eco.rst
.. _Slice placement: slice_placement.rst
.. _Slice routing: slice_routing.rst
.. _Top placement: top_placement.rst
.. _Top clock tree: top_clock_tree.rst
.. _Slice closure: slice_closure.rst
.. _Top routing: top_routing.rst
.. _Top closing: top_closing.rst
.. _Top sign-off items: top_signoff_items.rst
.. _Slice pin access: pin_access.rst
.. _Publish chain ECO: chain_eco.rst
.. _ECO patch: eco_patch.rst
.. _M6 reservation: m6_reservation.rst

Other records: `Trial synthesis and the lane count <trial_synthesis.rst>`_, `Testbench, coverage and mutants
<bench_mutants.rst>`_.
