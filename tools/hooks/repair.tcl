# repair goes on past the ends that it cannot close instead of stopping at them, an option of the router in use
set_opt_config -close_reachable 1

# ports held by case analysis (scan_en) keep all their loads unless the router's repair is told to buffer them
proc repair_case_ports {args} {
    repair_design -case_ports {*}$args
}
