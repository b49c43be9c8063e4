name,figure,value
mda_slice,cell_area_um2,6136.52
mda_slice,core_area_um2,21179.3
mda_slice,die_area_um2,21497.6
mda_slice,excepted_endpoints,64
mda_slice,exceptions,4
mda_slice,hold_slack_ns,0.002675
mda_slice,period_ns,0.86955
mda_slice,power_mw,271.682
mda_slice,setup_slack_ns,0.022056
mda_slice,synth_cells,27871
mda_slice,timed_endpoints,44546
mda_slice,wire_length_um,503693
mda_slice_m6,cell_area_um2,6136.52
mda_slice_m6,core_area_um2,21179.3
mda_slice_m6,die_area_um2,21497.6
mda_slice_m6,excepted_endpoints,64
mda_slice_m6,exceptions,4
mda_slice_m6,hold_slack_ns,0.002675
mda_slice_m6,period_ns,0.86955
mda_slice_m6,power_mw,271.682
mda_slice_m6,setup_slack_ns,0.022056
mda_slice_m6,synth_cells,27871
mda_slice_m6,timed_endpoints,44546
mda_slice_m6,wire_length_um,503693
mda_top,bench_latency_cycles,16
mda_top,bench_updates_per_kcycle,4000
mda_top,cell_area_um2,13563.2
mda_top,core_area_um2,202214
mda_top,die_area_um2,202214
mda_top,excepted_endpoints,740
mda_top,exceptions,16
mda_top,hold_slack_ns,0.002066
mda_top,max_delays_ns,0.86955
mda_top,period_ns,0.86955
mda_top,power_mw,1662.18
mda_top,setup_slack_ns,0.005018
mda_top,synth_cells,52694
mda_top,timed_endpoints,79632
mda_top,wire_length_um,1.98138e+06
mda_top_chain,bench_latency_cycles,16
mda_top_chain,bench_updates_per_kcycle,4000
mda_top_chain,cell_area_um2,13770.7
mda_top_chain,core_area_um2,202214
mda_top_chain,die_area_um2,202214
mda_top_chain,excepted_endpoints,740
mda_top_chain,exceptions,16
mda_top_chain,hold_slack_ns,0.003064
mda_top_chain,max_delays_ns,0.86955
mda_top_chain,period_ns,0.86955
mda_top_chain,power_mw,1662.63
mda_top_chain,setup_slack_ns,0.009331
mda_top_chain,synth_cells,54596
mda_top_chain,timed_endpoints,80720
mda_top_chain,wire_length_um,2.00291e+06
mda_top_eco,bench_latency_cycles,16
mda_top_eco,bench_updates_per_kcycle,4000
mda_top_eco,cell_area_um2,13749.7
mda_top_eco,core_area_um2,202214
mda_top_eco,die_area_um2,202214
mda_top_eco,excepted_endpoints,740
mda_top_eco,exceptions,16
mda_top_eco,hold_slack_ns,0.003032
mda_top_eco,max_delays_ns,0.86955
mda_top_eco,period_ns,0.86955
mda_top_eco,power_mw,1662.57
mda_top_eco,setup_slack_ns,0.010341
mda_top_eco,synth_cells,53460
mda_top_eco,timed_endpoints,80672
mda_top_eco,wire_length_um,1.99949e+06
mda_top_m6,bench_latency_cycles,16
mda_top_m6,bench_updates_per_kcycle,4000
mda_top_m6,cell_area_um2,13749.7
mda_top_m6,core_area_um2,202214
mda_top_m6,die_area_um2,202214
mda_top_m6,excepted_endpoints,740
mda_top_m6,exceptions,16
mda_top_m6,hold_slack_ns,0.003032
mda_top_m6,max_delays_ns,0.86955
mda_top_m6,period_ns,0.86955
mda_top_m6,power_mw,1662.57
mda_top_m6,setup_slack_ns,0.010341
mda_top_m6,synth_cells,53460
mda_top_m6,timed_endpoints,80672
mda_top_m6,wire_length_um,1.99949e+06
mda_top_slot,bench_latency_cycles,16
mda_top_slot,bench_updates_per_kcycle,4000
mda_top_slot,cell_area_um2,13800.2
mda_top_slot,core_area_um2,202214
mda_top_slot,die_area_um2,202214
mda_top_slot,excepted_endpoints,740
mda_top_slot,exceptions,16
mda_top_slot,hold_slack_ns,0.002993
mda_top_slot,max_delays_ns,0.86955
mda_top_slot,period_ns,0.86955
mda_top_slot,power_mw,1662.73
mda_top_slot,setup_slack_ns,0.009403
mda_top_slot,synth_cells,53980
mda_top_slot,timed_endpoints,80768
mda_top_slot,wire_length_um,2.0084e+06
