`ifndef MDA_DEFS_VH
`define MDA_DEFS_VH

`define MDA_LANES        2      // merge lanes per slice (1 or 2)
`define MDA_UPD_W        269    // packed update width on the spine and slice ports
`define MDA_SLICE_CHAINS 32     // scan chains per slice
`define MDA_TOP_CHAINS   24     // scan chains of the top's own flops
`define MDA_SCAN_W       216    // top scan_in/scan_out width = 6*32 + 24

`endif
