# Scan is off in functional operation, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mda_top.sdc]

# With scan_en low the scan outputs only repeat the last flop of each chain, which no functional receiver reads,
# and the scan inputs reach only scan data pins that the scan mux does not select. Both are timed in shift alone.
set_false_path -to [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
