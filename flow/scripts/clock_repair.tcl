set flow_corners {SS FF}
source flow/scripts/load.tcl
read_db $build/6_1_tree.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set block [ord::get_db_block]
estimate_parasitics -placement

set sram_clock_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set property [odb::dbStringProperty_find $inst clock_net]
    lappend sram_clock_nets [$inst getName] [$property getValue]
  }
}

# SRAM CLOCK TAPS
# Each SRAM is clocked from a tap on its register tree about 50 ps ahead of the registers that drive
# its inputs, so that the 50 ps input hold is met by skew. The tap is a net of the tree whose arrival
# plus a chain of BUFx12f, one every 45 um at most with the last at the SRAM's pin, lands there.
source flow/scripts/sram_taps.tcl
set sram_taps [choose_taps $sram_clock_nets]
insert_taps $sram_taps
detailed_placement
estimate_parasitics -placement
report_sram_taps $build/reports/6_sram_taps.rpt $sram_taps

# TIMING REPAIR
# scan_en and test_mode are left free, so that scan shift paths get hold repair too.
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/scripts/port_nets.tcl
hold_port_nets
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 8 -max_buffer_percent 15
release_port_nets
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db $build/6_cts.odb

# REPORTS
set_case_analysis 0 [get_ports {scan_en test_mode}]
estimate_parasitics -placement
set report $build/reports/6_cts.rpt
report_clock_skew > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -violators >> $report
source flow/scripts/clock_network.tcl
puts "clock repair: [report_clock_pins_over $clock_slew_aim $build/reports/6_cts_clock_slew.rpt] clock pins over $clock_slew_aim ps (placement estimate)"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
