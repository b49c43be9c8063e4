name,figure,value
mda_slice,cell_area_um2,6159.23
mda_slice,core_area_um2,21179.3
mda_slice,die_area_um2,21497.6
mda_slice,excepted_endpoints,64
mda_slice,exceptions,4
mda_slice,hold_slack_ns,0.004463
mda_slice,period_ns,0.86955
mda_slice,power_mw,271.858
mda_slice,setup_slack_ns,0.042696
mda_slice,synth_cells,27871
mda_slice,timed_endpoints,44546
mda_slice,wire_length_um,520845
