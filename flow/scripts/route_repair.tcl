set flow_corners {SS FF}
source flow/scripts/load.tcl

# The base flow repairs its own routed database. The second stepping runs this script on a copy of
# the base's, with its own constraints and with the clock tree left exactly as it is.
set repair_input $build/8_drt.odb
set repair_output $build/8_repair.odb
set repair_sdc $flow_sdc
set repair_reports $build/reports
set repair_trim 1
set repair_spef $build/reports/route_repair.spef
foreach {name variable} {REPAIR_INPUT repair_input REPAIR_OUTPUT repair_output REPAIR_SDC repair_sdc REPAIR_REPORTS repair_reports REPAIR_TRIM repair_trim REPAIR_SPEF repair_spef} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
file mkdir $repair_reports [file dirname $repair_output]

read_db $repair_input
set block [ord::get_db_block]
set ::clock_tree_built 1

# PARASITICS
# The routed database is extracted in a session of its own (flow/scripts/view_extract.tcl), because
# extract_parasitics drops the router's patches from the database it runs on, and the GDS then lacks
# them. The kit has one extraction model, used at both corners.
read_spef -corner ss $repair_spef
read_spef -corner ff $repair_spef
read_sdc $repair_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use

# scan_en and test_mode are left free, so that scan paths get hold repair as at the tree.
unset_case_analysis [get_ports {scan_en test_mode}]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SRAM CLOCK LEAD
# Each SRAM should be clocked 40 to 60 ps ahead of the registers that drive it. Legalization, repair
# and routing move its arrival after the tap is chosen, so its chain's buffers step one Vt at a time
# (SLVT, LVT, RVT share a footprint) until the lead lies within 45 to 55 ps or no step is left.
source flow/scripts/sram_clock.tcl
set vt_steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_R}
proc chain_step {chain direction} {
  global vt_steps
  foreach inst $chain {
    set master [[$inst getMaster] getName]
    regexp {^(.*)(_ASAP7_75t_(R|L|SL))$} $master -> base vt
    set index [expr {[lsearch $vt_steps $vt] + $direction}]
    if {$index >= 0 && $index < [llength $vt_steps]} {
      replace_cell [get_cells [$inst getName]] $base[lindex $vt_steps $index]
      return 1
    }
  }
  return 0
}

set sram_leads {}
foreach inst [$block getInsts] {
  if {!$repair_trim || ![[$inst getMaster] isBlock]} {
    continue
  }
  set inst_name [$inst getName]
  set suffix [regsub -all {[^A-Za-z0-9]+} $inst_name _]
  set chain {}
  foreach candidate [$block getInsts] {
    if {[string match sram_tap_${suffix}_* [$candidate getName]]} {
      lappend chain $candidate
    }
  }
  report_wns > /dev/null
  lassign [interface_arrival $inst_name] mean registers
  for {set step 0} {$step < 8} {incr step} {
    report_wns > /dev/null
    set lead [expr {$mean - [pin_arrival [sram_clock_pin $inst_name]]}]
    if {$lead > 55.0} {
      set moved [chain_step $chain 1]
    } elseif {$lead < 45.0} {
      set moved [chain_step [lreverse $chain] -1]
    } else {
      break
    }
    if {!$moved} {
      break
    }
  }
  report_wns > /dev/null
  set lead [expr {$mean - [pin_arrival [sram_clock_pin $inst_name]]}]
  lappend sram_leads [format "%-44s %6.1f ps after %d steps" $inst_name $lead $step]
}
if {$repair_trim} {
  set channel [open $repair_reports/route_repair_sram_leads.rpt w]
  puts $channel [join $sram_leads \n]
  close $channel
}

# CLOCK NETWORK KEPT
source flow/scripts/clock_network.tcl
lassign [hold_clock_network] clock_nets clock_cells
puts "route repair: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock buffers kept"

# FASTER VT FIRST
# Drivers of nets over the transition limit first take the next faster Vt of the same size. The
# flavours share one layout, so a swap moves no pin and needs no new wire.
set slew_report $repair_reports/route_repair_slew.rpt
set swaps 0
foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
  report_check_types -max_slew -violators -no_line_splits > $slew_report
  set channel [open $slew_report]
  set drivers {}
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  close $channel
  dict for {name cell} $drivers {
    set master [get_property $cell ref_name]
    if {[dict exists $clock_cells $name] || [string match ICG* $master] || ![string match *$slower $master]} {
      continue
    }
    set swap [string range $master 0 end-[string length $slower]]$faster
    if {[get_lib_cells -quiet */$swap] ne ""} {
      replace_cell $cell $swap
      incr swaps
    }
  }
}
puts "route repair: $swaps Vt swaps"

# HOLD BY SLOWER VT
# Hold misses are mended by moving data cells on the failing paths to a slower Vt of the same size,
# where setup keeps 20 ps. On a scan link the launching flop is the only cell. No cell moves and
# no wire changes, so this stage never needs the router again.
proc slower_vt {master} {
  foreach {faster slower} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$faster $master]} {
      return [string range $master 0 end-[string length $faster]]$slower
    }
  }
  return ""
}

set hold_swaps 0
for {set pass 1} {$pass <= 8} {incr pass} {
  set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    break
  }
  # Path ends go stale once a slack is queried, so every path's candidate pins are taken first.
  # Pins themselves stay valid.
  set candidates {}
  foreach end $ends {
    set pins {}
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {[dict exists $clock_cells [get_full_name $cell]] || [string match ICG* $master] || [slower_vt $master] eq ""} {
        continue
      }
      lappend pins $pin
    }
    lappend candidates $pins
  }
  set ends {}
  set chosen {}
  foreach pins $candidates {
    set best ""
    set best_slack 0.0
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[dict exists $chosen [get_full_name $cell]]} {
        continue
      }
      set setup [get_property $pin slack_max]
      if {$setup > 20.0 && $setup > $best_slack} {
        set best $cell
        set best_slack $setup
      }
    }
    if {$best ne ""} {
      dict set chosen [get_full_name $best] $best
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name cell} $chosen {
    replace_cell $cell [slower_vt [get_property $cell ref_name]]
    incr hold_swaps
  }
  puts "route repair: hold pass $pass, [llength $candidates] endpoints, [dict size $chosen] cells slowed"
}
puts "route repair: $hold_swaps Vt swaps for hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators > $repair_reports/route_repair_electrical.rpt
puts "route repair: [report_clock_pins_over $clock_slew_aim $repair_reports/route_repair_clock_slew.rpt] clock pins over $clock_slew_aim ps"

# Vt swaps keep every footprint, so the routed wires stay as they are.
unset_dont_touch [dict values $clock_nets]
unset_dont_touch [dict values $clock_cells]
write_db $repair_output
