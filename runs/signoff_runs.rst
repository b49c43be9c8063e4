Whole sign-off runs
===================

mda_slice
---------

The first whole run of the slice (on the first routed database) failed ``rtl``, ``ir``, ``slack``, ``electrical``
and ``record``. The slice's closure is recorded in `Slice closure <slice_closure.rst>`_. The run that mattered for
``rtl`` said::

    macros: only in the final netlist: g_two_lanes.u_lane0.u_merge.g_bank[0].g_word[5].u_ram.u_macro ...

The book SRAMs of words 5 to 7 are written on every update and never read, so a reader of the RTL that prunes
unused instances dropped them. The book RAM wrapper now keeps its macro (commit ``cd29089``), and the netlist is
unchanged.

The run of commit ``07cbe36`` (the ECO database of the RTL of ``cd29089``) passed every check; its verdict lines are
in ``runs/signoff/mda_slice.txt``::

    PASS  slack        36 of 36 items passed, 153 s
    PASS  ir           2 of 2 items passed, 452 s
    PASS  drc          3 of 3 items passed, 458 s
    figures: synth_cells=27871 die_area_um2=21498 core_area_um2=21179 cell_area_um2=6159.2 wire_length_um=5.2085e+05 power_mw=271.86 period_ns=0.86955 setup_slack_ns=0.042696 hold_slack_ns=0.004463
    SIGNOFF PASS mda_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

mda_top
-------

The first whole run of the top (final database of the second ECO round, commit ``ec6e775``) could not start its
equivalence and crossing checks, because a clock tap buffer and its output net shared a name::

    ERROR: Cannot add cell `\core_clk_tap_ingress' because a signal with the same name was already created

The final stage now renames such nets. The second run was ended by the system after 12 minutes while it ran beside
a clean-clone CI run (the machine's memory ran short), after these results::

    FAIL  structure    4 of 6 items passed, 60 s
    FAIL  crossings    1 of 2 items passed, 133 s
    PASS  equiv        6 of 6 items passed, 177 s
    PASS  rtl          6 of 6 items passed, 255 s
    FAIL  electrical   6 of 13 items passed, 354 s
    FAIL  slack        35 of 36 items passed, 357 s
            fail setup/func/SS: -0.003412 ns (at least 0), feed1_data[12] to feed[1].u_ingress.u_port.ready$_SDFF_PP0_/D
    PASS  power        5 of 5 items passed, 498 s
    PASS  gatesim      24 of 24 items passed, 508 s

``structure`` listed the always-OKAY AXI4-Lite responses and the reserved feed and address bits, and ``crossings``
the Gray pointers, FIFO words, reset synchronizers and scan data into the slices, none of which the configuration
named yet. Both are now listed with their reasons. ``electrical`` found 60 scan-enable pins of chain[0]'s register at
0.380 ns slew (limit 0.32 ns) and 75 input ports without a port buffer, and ``slack`` one feed port path 3.4 ps short
at SS. These three stay in the pending list.

The third run, alone on the machine and with both lists mended, passed structure (7 of 7) and crossings (8 of 8),
and with them lock, size, placement, design, bench, coverage, equivalence, RTL, grid, parasitics, corners, macros,
power, gate simulation (24 of 24), the timing audit (sdc, constrained, exceptions, clocks) and mutants. Routing,
electrical and slack are open as the pending list states. Two checks failed on the top's layout::

    FAIL  lvs          5 of 7 items passed, 743 s
            fail wells: 1848 n-wells reach no tap (fill every row): 64.314,300.582 um, 271.836,300.582 um ...
            fail shorts: 16 shorts: _024746_ to _024804_, ...
    FAIL  ir           0 of 2 items passed, 850 s
            fail drop/VDD: 14.574 % (at most 2), 102 mV at u_slice3 (271.836, 300.859)
            error drop/VSS: power.sources: ['M9', 32.0, 600.0] lies on no wire of VSS

The DRC deck splits the top into 415 windows and had finished 133 of them after 50 minutes. The session had to
stop, so the run was ended before it reported drc, levels, goals and record, and the top has no verdict. Its
verdict lines are in ``runs/signoff/mda_top.txt``. Both failures are listed as open: the untapped wells and the IR
drop in the top's mesh are not yet diagnosed, and the VSS feed point off its strap comes from the bump plan's
export, which does not clip the points as it clips the bump pins.
