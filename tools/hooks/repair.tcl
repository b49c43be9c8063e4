# repair goes on past the ends that it cannot close instead of stopping at them, an option of the router in use
set_opt_config -close_reachable 1
