Testbench, coverage and mutants
===============================

The top bench has twelve runs and the slice bench nine, under sign-off's bench check (Verilator). The top's runs
take about 3 s together, the slice's about 0.3 s.

The first full runs found one fault in the RTL. Under full load the publish chain was not fair::

    lines per lane over 1,500 cycles, lanes 0..11 (slice 0 bank 0 .. slice 5 bank 1):
    40 40 39 40 45 44 44 45 105 88 110 115   (of 755)

Row 2 gave the chain from above about 44% of the channel where 8/12 is due, because the chain input could never
win two slots in a row. After the fix (commit ``09ecd85``) every lane sends 62 lines of 744 with seed 2, and 61 or
62 with seeds 3 and 4. As a side effect a disabled slice of row 0 had drained slowly under load.

Sign-off's coverage and mutant checks (``--only coverage,mutants``):

==========  ==============================  ====================  ==================  =========
Level       Coverage (lines, branches)      Mutants caught, all   Mutants, control    Survivors
==========  ==============================  ====================  ==================  =========
mda_slice   100%, 100%                      27 of 30              20 of 20            3
mda_top     100%, 99.2%                     48 of 51, all draws   -                   2
==========  ==============================  ====================  ==================  =========

A survivor at the top, a lane port register overwritten while full, was caught by a new capacity check in the
``random_stall`` run, which fills every lane with ``req_ready`` low, back to back and one update at a time. The
five survivors left are argued in the bench's README: four change no output in any cycle. The fifth, bit 1 of
the time FIFO's read pointer stuck at 1 on the write side, changes the full flag only when the write pointer runs
an odd number of places ahead, which the specified clocks never give in simulation. It would matter on silicon
only with a synchronizer that resolves a cycle late, and no port-level test can produce that. It stays listed as
a weakness of the bench.
