Trial synthesis and the lane count
==================================

Both levels were synthesized at full size from the first RTL, at SS with RVT and LVT cells and the flow
constraints at 869.55 ps. The slice was built with ``MDA_LANES`` at 2.

=========================  ============  ==========  ==========================================
Level                      Cells         Flops       Notes
=========================  ============  ==========  ==========================================
``mda_slice``, first RTL   24,557        9,280       32 SRAM macros, 16 clock gates
``mda_slice``, commit      27,903        9,412       8,986 inverters (the scan-ready flops have
``576e28d`` onward                                   only an inverted output), 48 buffers
``mda_top``, commit        49,410        17,712      the slice as a black box
``f98045d``
``mda_top``, commit        53,291        17,787      after the publish chain change
``09ecd85``
=========================  ============  ==========  ==========================================

The slice comes out at about 28,000 cells against the requirements' estimate of 48,000. The estimate assumed about
20,000 flops per slice. The RTL needs about 9,400: only the 288 bits of a line that an update can keep are read
back and forwarded (words 0 to 3 and the low half of word 4), because every update replaces the rest. No logic
was added to reach the estimate.

With one lane a slice would hold one merge lane and one staging queue, about half the cells and half the rate,
farther from the estimate. ``MDA_LANES`` therefore stays 2.

The book SRAMs of words 5 to 7 are written on every update and never read back, so their read enables are tied
low. Synthesis keeps all 32 macros of each slice (the requirements fix eight book SRAMs per bank).

The lock's ``cells`` figures (96,000 for the slice and 60,000 for the top) are twice the requirements' estimates.
The size check holds a netlist to 1.5 times that figure, which both levels meet by a wide margin, so nothing fails
on it. The difference is listed in the closing notes and not in the pending list, because no check fails.
