name,figure,value
rake_slice,bench_llr_latency_cycles,26
rake_slice,bench_slice_msym_per_s,57.604
rake_slice,bench_virus_from_ns,98926
rake_slice,bench_virus_to_ns,157256
rake_slice,cell_area_um2,1.16209e+06
rake_slice,core_area_um2,2.76444e+06
rake_slice,die_area_um2,2.79252e+06
rake_slice,excepted_endpoints,653
rake_slice,exceptions,14
rake_slice,hold_slack_ns,0.049612
rake_slice,max_delays_ns,28.68
rake_slice,period_ns,8.68
rake_slice,power_mw,107.214
rake_slice,setup_slack_ns,0.31281
rake_slice,synth_cells,52739
rake_slice,timed_endpoints,42241
rake_slice,wire_length_um,3.95797e+06
rake_top,bench_llr_latency_cycles,26
rake_top,bench_slice_msym_per_s,57.604
rake_top,bench_virus_from_ns,98926
rake_top,bench_virus_to_ns,157256
rake_top,cell_area_um2,440567
rake_top,core_area_um2,1.40671e+07
rake_top,die_area_um2,1.41221e+07
rake_top,excepted_endpoints,581
rake_top,exceptions,14
rake_top,hold_slack_ns,0.049684
rake_top,max_delays_ns,28.68
rake_top,period_ns,8.68
rake_top,power_mw,481.059
rake_top,setup_slack_ns,0.278565
rake_top,synth_cells,23928
rake_top,timed_endpoints,9969
rake_top,wire_length_um,2.46032e+06
