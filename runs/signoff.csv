name,figure,value
cygnus_ser,bench_cycles,432295
cygnus_ser,bench_idle_end_ns,2754
cygnus_ser,bench_idle_start_ns,254
cygnus_ser,bench_load_end_ns,120811
cygnus_ser,bench_load_start_ns,117074
cygnus_ser,bench_packed_bytes_per_kcycle,31348
cygnus_ser,bench_scalar_fields_per_kcycle,990
cygnus_ser,bench_string_bytes_per_kcycle,30853
cygnus_ser,cell_area_um2,11710.1
cygnus_ser,core_area_um2,42796.6
cygnus_ser,die_area_um2,43254.1
cygnus_ser,excepted_endpoints,488
cygnus_ser,exceptions,21
cygnus_ser,hold_slack_ns,0.004036
cygnus_ser,max_delays_ns,1
cygnus_ser,period_ns,1
cygnus_ser,power_mw,117.237
cygnus_ser,setup_slack_ns,0.007822
cygnus_ser,synth_cells,66480
cygnus_ser,timed_endpoints,54154
cygnus_ser,wire_length_um,620200
cygnus_ser_compact,bench_cycles,432295
cygnus_ser_compact,bench_idle_end_ns,2754
cygnus_ser_compact,bench_idle_start_ns,254
cygnus_ser_compact,bench_load_end_ns,120811
cygnus_ser_compact,bench_load_start_ns,117074
cygnus_ser_compact,bench_packed_bytes_per_kcycle,31348
cygnus_ser_compact,bench_scalar_fields_per_kcycle,990
cygnus_ser_compact,bench_string_bytes_per_kcycle,30853
cygnus_ser_compact,cell_area_um2,12165.5
cygnus_ser_compact,core_area_um2,38116.1
cygnus_ser_compact,die_area_um2,38547.4
cygnus_ser_compact,die_aspect,1.48859
cygnus_ser_compact,excepted_endpoints,488
cygnus_ser_compact,exceptions,21
cygnus_ser_compact,hold_slack_ns,0.001879
cygnus_ser_compact,max_delays_ns,1
cygnus_ser_compact,period_ns,1
cygnus_ser_compact,power_mw,116.793
cygnus_ser_compact,setup_slack_ns,0.011165
cygnus_ser_compact,synth_cells,66480
cygnus_ser_compact,timed_endpoints,54154
cygnus_ser_compact,wire_length_um,589710
cygnus_ser_eco,bench_cycles,432295
cygnus_ser_eco,bench_idle_end_ns,2754
cygnus_ser_eco,bench_idle_start_ns,254
cygnus_ser_eco,bench_load_end_ns,120811
cygnus_ser_eco,bench_load_start_ns,117074
cygnus_ser_eco,bench_packed_bytes_per_kcycle,31348
cygnus_ser_eco,bench_scalar_fields_per_kcycle,990
cygnus_ser_eco,bench_string_bytes_per_kcycle,30853
cygnus_ser_eco,cell_area_um2,11722
cygnus_ser_eco,core_area_um2,42796.6
cygnus_ser_eco,die_area_um2,43254.1
cygnus_ser_eco,excepted_endpoints,488
cygnus_ser_eco,exceptions,21
cygnus_ser_eco,hold_slack_ns,0.00286
cygnus_ser_eco,max_delays_ns,1
cygnus_ser_eco,period_ns,1
cygnus_ser_eco,power_mw,117.251
cygnus_ser_eco,setup_slack_ns,0.008178
cygnus_ser_eco,synth_cells,66480
cygnus_ser_eco,timed_endpoints,54154
cygnus_ser_eco,wire_length_um,620200
