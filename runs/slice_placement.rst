Slice placement
===============

Runs 2 to 4 and 20 of ``mda_slice`` at SS with the flow constraints, ideal clocks and wires estimated from
placement, 6 threads.

Run 2 placed with timing-driven global placement, ``repair_design`` and detailed placement only. Six endpoints
missed, all from ``pub0_ready`` through 14 levels into the staging queue's count register::

    pub0_ready (in)            365.6
    _30583_ OR2x6              407.3
    ... six AO221 in a row ...
    count[6]/D                 851.5   required 802.2   slack -49.3

The ready of a port should not reach a counter's carry chain in the same cycle. The RTL was changed so that it no
longer does, and the stage gained ``repair_timing -setup`` after ``repair_design``.

Run 4 holds the input buffers and publish registers in a fence along the east edge, sized from their flop area
at 75% density (2,116 flops, 6.2 um wide). Run 20, on the final floorplan, repairs setup a second time after
detailed placement, because legalizing moved a cell 52 um and broke the write-address fan-out to the book SRAMs
(``l3_index[3]`` to ``waddr_in[3]``, -55.6 ps).

===  =====================  =======  ======  ==========  ==========
Run  Change                 Cells    Util.   WNS         TNS
===  =====================  =======  ======  ==========  ==========
2    first RTL              33,493   64.6%   -49.3 ps    -153.9 ps
3    setup repair added     33,614   64.7%   +16 ps      0
4    updated RTL, fence     32,811   64.5%   +58.6 ps    0
20   final floorplan        32,868   64.5%   +53.3 ps    0
===  =====================  =======  ======  ==========  ==========

The worst placed paths of run 20 end in the staging queue's lookup registers (``l2_data`` to
``u_queue.found_slot``, 13 levels with a fan-out of 24 to 28 on the index decode). Utilization is 62.6% at the
floorplan (the 63% target) and 64.5% after placement. Hold and routing were not judged here.
