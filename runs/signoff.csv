name,figure,value
cygnus_ser,bench_cycles,120866
cygnus_ser,bench_idle_end_ns,2754
cygnus_ser,bench_idle_start_ns,254
cygnus_ser,bench_load_end_ns,120847
cygnus_ser,bench_load_start_ns,117074
cygnus_ser,bench_packed_bytes_per_kcycle,31348
cygnus_ser,bench_scalar_fields_per_kcycle,955
cygnus_ser,bench_string_bytes_per_kcycle,30853
cygnus_ser,cell_area_um2,11192.3
cygnus_ser,core_area_um2,42432.7
cygnus_ser,die_area_um2,42432.7
cygnus_ser,excepted_endpoints,252
cygnus_ser,exceptions,14
cygnus_ser,hold_slack_ns,-0.333191
cygnus_ser,max_delays_ns,1
cygnus_ser,period_ns,1
cygnus_ser,power_mw,113.08
cygnus_ser,setup_slack_ns,-0.020169
cygnus_ser,synth_cells,64806
cygnus_ser,timed_endpoints,53980
cygnus_ser,wire_length_um,596270
