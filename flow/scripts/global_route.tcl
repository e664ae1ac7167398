set flow_corners {SS FF}
source flow/scripts/load.tcl
read_db $build/6_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use

source flow/scripts/route_layers.tcl

# GLOBAL ROUTE
pin_access
global_route -congestion_iterations 100 -congestion_report_file $build/reports/7_congestion.rpt -verbose

# REPAIR ON ROUTED PARASITICS
# scan_en and test_mode are left free, as at the clock tree.
unset_case_analysis [get_ports {scan_en test_mode}]

# Margins for the routed database and for the second stepping. Detailed routing raised slews by up
# to 15 ps over this stage's estimate in run r18, and the second stepping holds data transition to
# 75 ps and hold uncertainty to 10 ps on the same placement. So transitions are repaired to 70 ps
# here (a 30% margin under the 100 ps limit), and hold to 14 ps over the base's 5 ps uncertainty.
# The level's settings give both; these are the first stepping's.
set slew_margin $level_slew_margin
set hold_margin $level_hold_margin

proc legalize_and_reroute {report} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $report
}

# DESIGN REPAIR
source flow/scripts/port_nets.tcl
hold_port_nets
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
legalize_and_reroute $build/reports/7_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15
legalize_and_reroute $build/reports/7_congestion_timing.rpt

# Timing repair resizes and buffers after the first design repair, and legalization can move a new
# buffer far from its wire (in run r18 one landed 160 um along the south macro row and left a
# 244 ps slew). A second design repair on the rerouted nets mends both. Its buffers cost setup
# (-33 ps at SS when tried on the r18 placement), so setup and hold are repaired once more.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 15
legalize_and_reroute $build/reports/7_congestion_final.rpt
release_port_nets

# ANTENNAS
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect

write_db $build/7_grt.odb
write_guides $build/7_grt.guide

# REPORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
set report $build/reports/7_grt.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
# Pins over the second stepping's 75 ps, for the margin above.
set_max_transition 75 [current_design]
report_check_types -max_slew -violators > $build/reports/7_grt_slew75.rpt
source flow/scripts/clock_network.tcl
puts "global route: [report_clock_pins_over $clock_slew_aim $build/reports/7_grt_clock_slew.rpt] clock pins over $clock_slew_aim ps"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
