# Scan is off in functional operation, so scan_en is held low.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] mda_top.sdc]
