rtl/top/mda_relay.v
rtl/top/mda_round_robin.v
rtl/top/mda_held_summary.v
rtl/top/mda_ingress.v
rtl/top/mda_row.v
rtl/top/mda_chain_stage.v
rtl/top/mda_link_arbiter.v
rtl/top/mda_event_counter.v
rtl/top/mda_time_fifo.v
rtl/top/mda_regfile.v
rtl/top/mda_drain_monitor.v
rtl/top/mda_top.v
