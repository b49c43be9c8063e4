Runs
====

One row for each run that decided something. WNS and TNS are setup at SS, hold is the worst hold slack at SS and
FF, overflow is the global router's, DRC is the detailed router's violation count. Utilization counts cells, taps
and macros over the core. The record named in the last column gives the cause, the fix and the report lines.

=====  ==========  ==================  ==========  ============  ==========  ========  ======  =================  ==============================
Run    Level       Stage reached       WNS         TNS           Hold        Overflow  DRC     Cells, util.       Record
=====  ==========  ==================  ==========  ============  ==========  ========  ======  =================  ==============================
S2     mda_slice   placement           -49.3 ps    -153.9 ps     not run     not run   -       33,493, 64.6%      `Slice placement`_
S4     mda_slice   placement           +58.6 ps    0             not run     not run   -       32,811, 64.5%      `Slice placement`_
S7     mda_slice   global route        not run     not run       not run     2,483     -       -                  `Slice routing`_
S16    mda_slice   detailed route      -5.5 ps     -             -           0         2,053   -                  `Slice routing`_
S19    mda_slice   detailed route      -8.6 ps     -             -           0         48      -                  `Slice routing`_
S20    mda_slice   placement           +53.3 ps    0             not run     not run   -       32,868, 64.5%      `Slice placement`_
S21    mda_slice   detailed route      +8.4 ps     0             -5.9 ps     0         162     38,765, 67.1%      `Slice routing`_
T4     mda_top     placement           -936 ps     -97 ns        not run     not run   -       78,794, 76.6%      `Top placement`_
T9     mda_top     global route        -83.0 ps    -2,864 ps     not run     overflow  -       71,979, 76.4%      `Top placement`_
T13    mda_top     global route        -12.5 ps    -27.2 ps      not run     19,998    -       73,012, 69.5%      `Top placement`_
T15    mda_top     global route        +39.2 ps    0             not run     0         -       71,185, 69.5%      `Top placement`_
Tc1    mda_top     clock tree          -386.6 ps   -174,706 ps   -507 ps     not run   -       94,111, 77.4%      `Top clock tree`_
Tc3    mda_top     clock tree          -49.0 ps    -269.8 ps     +10.0 ps    not run   -       94,111, 77.4%      `Top clock tree`_
=====  ==========  ==================  ==========  ============  ==========  ========  ======  =================  ==============================

S21's WNS and hold are read with the functional constraints by the flow gate. The earlier figures are from the
flow constraints, which also time ``scan_en`` at the core period.

.. _Slice placement: slice_placement.rst
.. _Slice routing: slice_routing.rst
.. _Top placement: top_placement.rst
.. _Top clock tree: top_clock_tree.rst

Other records: `Trial synthesis and the lane count <trial_synthesis.rst>`_, `Testbench, coverage and mutants
<bench_mutants.rst>`_.
