# LOAD SPLIT BY EXTRACTION
# The second stepping's last scripted stage on its routed database, after the route clean-up. Its
# rounds (eco/eco_route.tcl) list the loads to split only after repair_design, and repair_design
# estimates every net that it touched again from placement. A net whose extracted wire puts its far
# loads over the limit can then read under it there, and stay unsplit while every fresh extraction
# puts it over again. In the second stepping of RTL cab746f, 8 of the 11 pins that sign-off found
# over 75 ps at SS (up to 79.8 ps) were loads of one net: a BUFx10 at (54, 55) um driving 18 loads,
# 15 of them 22 to 31 um to its west, and the three rounds had not split it.
#
# This stage judges the loads by the extraction of its input alone (SPLIT_SPEF, made in a session
# of its own), before any estimate, with nothing else repaired. On each net that has a pin over the
# limit, the loads over the limit, with those of the same net within split_band (10 ps) under it,
# move to one new cell at their centre (halfway along the wire for a single load): a clone of the
# driver, fed from the driver's input net, where the driver is a buffer that keeps loads of its
# own; otherwise a buffer in series. Setup is compared on the placement estimate before and after,
# and a split that loses setup stops the stage. Only the new cells are legalized, only the
# nets that they join or that lost loads are routed again, and the output must hold no router
# marker. With no pin over the limit the input goes through as it is. SPLIT_PLAN_ONLY stops the
# stage after the setup comparison, with nothing written.
set flow_corners {SS}
source flow/scripts/load.tcl
source eco/eco_access.tcl

foreach name {SPLIT_INPUT SPLIT_SPEF SPLIT_SDC SPLIT_OUTPUT SPLIT_REPORTS} {
  if {![info exists ::env($name)]} {
    error "load split: $name is not set"
  }
}
set split_reports $::env(SPLIT_REPORTS)
set split_output $::env(SPLIT_OUTPUT)
# Loads this close under the limit on a net that is split go with the loads over it, since the
# route of the changed nets moves the coupling of their neighbours by a few picoseconds.
set split_band 10.0
set split_cell BUFx4f_ASAP7_75t_L
file mkdir $split_reports [file dirname $split_output]

read_db $::env(SPLIT_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SPLIT_SDC)
# Setup is judged on the placement estimate before and after the edits (see SETUP below), and the
# loads' transitions on the extraction, which is read over the estimate.
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set setup_before [expr {[sta::worst_slack_cmd max] * 1e12}]
read_spef $::env(SPLIT_SPEF)
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/scripts/clock_network.tcl
lassign [hold_clock_network] clock_nets clock_cells

set over [over_limit_pins]
report_check_types -max_slew -violators -no_line_splits > $split_reports/slew_before.rpt
puts "load split: [llength $over] pins over the transition limit by the extraction of $::env(SPLIT_INPUT)"
if {![llength $over]} {
  puts "load split: nothing to split, database written unchanged"
  file copy -force $::env(SPLIT_INPUT) $split_output
  exit 0
}

# The limit is read from the report's first violator line (Limit column, in the SDC's unit, ps).
set limit {}
foreach line [split [read [set channel [open $split_reports/slew_before.rpt]]] "\n"] {
  if {[regexp {^\S+\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> limit]} {
    break
  }
}
close $channel
if {$limit eq ""} {
  error "load split: no limit read from $split_reports/slew_before.rpt"
}
puts "load split: limit $limit ps, band $split_band ps"

proc point {pin} {
  if {[get_ports -quiet [get_full_name $pin]] ne ""} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    lassign [$bterm getFirstPinLocation] found x y
  } else {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  }
  if {!$found} {
    error "load split: [get_full_name $pin] has no location"
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The nets to split, each with its driver.
set nets {}
foreach name $over {
  set pin [get_pins -quiet [string map {[ {\[} ] {\]}} $name]]
  if {$pin eq ""} {
    set pin [get_ports -quiet [string map {[ {\[} ] {\]}} $name]]
  }
  if {$pin eq ""} {
    error "load split: cannot find the pin $name"
  }
  set net [get_nets -of_objects $pin]
  set db_name [[sta::sta_to_db_net $net] getName]
  if {[dict exists $clock_nets $db_name]} {
    error "load split: $name is over the limit on clock net $db_name, which this stage does not change"
  }
  dict set nets $db_name $net
}

# The incremental global route starts before the first edit, so that it sees the new nets as new
# and gives them guides (started after insert_buffer, it left the new nets without a global route).
source flow/scripts/route_layers.tcl
global_route -start_incremental
set added {}
set clone_count 0
set edited_nets {}
# Each net's plan first; the buffers in series go in before the clones, because insert_buffer
# refuses to run once the database has been edited behind the estimator (EST-0104).
set plans {}
dict for {db_name net} $nets {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set drivers [concat $drivers [get_ports -quiet -of_objects $net -filter "direction == input"]]
  if {[llength $drivers] != 1} {
    error "load split: net $db_name has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max] >= $limit - $split_band} {
      lappend loads $pin
    }
  }
  if {![llength $loads]} {
    error "load split: net $db_name has a pin over the limit but no load within $split_band ps of it"
  }
  if {[llength $loads] == 1} {
    lassign [point $driver] x0 y0
    lassign [point [lindex $loads 0]] x1 y1
    set location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  } else {
    set sx 0.0
    set sy 0.0
    foreach pin $loads {
      lassign [point $pin] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set location [list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]]
  }
  set driver_cell [get_cells -quiet -of_objects $driver]
  set driver_inst [expr {$driver_cell eq "" ? "NULL" : [sta::sta_to_db_inst $driver_cell]}]
  set driver_inputs {}
  if {$driver_inst ne "NULL"} {
    set driver_inputs [lmap iterm [$driver_inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  set all_loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set kind series
  if {$driver_inst ne "NULL" && [get_property [get_lib_cells -of_objects $driver_cell] is_buffer]
      && [llength $driver_inputs] == 1 && [llength $loads] < [llength $all_loads]} {
    set kind clone
  }
  lappend plans [list $kind $db_name $net $driver $driver_inst $driver_inputs $loads $location]
}
foreach kind {series clone} {
  foreach plan $plans {
    lassign $plan plan_kind db_name net driver driver_inst driver_inputs loads location
    if {$plan_kind ne $kind} {
      continue
    }
    if {$kind eq "clone"} {
      # A buffer that keeps loads near it is cloned: the copy, fed from the buffer's own input net,
      # drives the far loads from their centre. A buffer in series there cost the second stepping
      # of run r37 a whole stage on its worst path, and sign-off found setup at -24.7 ps.
      incr clone_count
      set master [$driver_inst getMaster]
      set clone [odb::dbInst_create $block $master eco_load_clone_$clone_count]
      set clone_net [odb::dbNet_create $block eco_load_clone_net_$clone_count]
      set input_net [[lindex $driver_inputs 0] getNet]
      set clone_input {}
      set clone_output {}
      foreach iterm [$clone getITerms] {
        if {[$iterm isInputSignal]} {
          lappend clone_input $iterm
        } elseif {[$iterm isOutputSignal]} {
          lappend clone_output $iterm
        }
      }
      if {[llength $clone_input] != 1 || [llength $clone_output] != 1} {
        error "load split: cannot clone [$driver_inst getName] ([$master getName])"
      }
      [lindex $clone_input 0] connect $input_net
      [lindex $clone_output 0] connect $clone_net
      foreach pin $loads {
        set iterm [sta::sta_to_db_pin $pin]
        $iterm disconnect
        $iterm connect $clone_net
      }
      $clone setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
      $clone setPlacementStatus PLACED
      lappend added $clone
      foreach changed_net [list $input_net [sta::sta_to_db_net $net] $clone_net] {
        dict set edited_nets [$changed_net getName] $changed_net
      }
      set how "a clone of [$driver_inst getName] ([$master getName])"
    } else {
      set before [dict create]
      foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
      }
      insert_buffer -buffer_cell $split_cell -net [get_full_name $net] -load_pins $loads \
        -location $location -buffer_name eco_load_split -net_name eco_load_split_net
      foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
          lappend added $inst
        }
      }
      set how "a $split_cell in series"
    }
    puts [format "load split: net %s (driver %s): %d loads moved to %s at %.2f %.2f: %s" $db_name \
      [get_full_name $driver] [llength $loads] $how {*}$location [join [lmap pin $loads {get_full_name $pin}] {, }]]
  }
}
puts "load split: [llength $added] cells added, $clone_count of them clones"

# SETUP
# The edited nets have no extraction, and the timer keeps the old one of a net that lost loads, so
# setup is judged on the placement estimate of every net, against the same estimate before the
# edits. A split that loses more than 5 ps of it, or leaves it negative and worse than before,
# stops here, ahead of the route. With a buffer in series on the net above, this estimate read
# -9.5 ps against +19.7 ps before (sign-off, on the extraction: -24.7 ps).
estimate_parasitics -placement
set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
puts [format "load split: worst setup on the placement estimate %.1f ps before, %.1f ps after" $setup_before $setup_after]
report_checks -path_delay max -digits 1 > $split_reports/setup_after.rpt
if {$setup_after < $setup_before - 5.0 || ($setup_after < 0.0 && $setup_after < $setup_before)} {
  error [format "load split: setup %.1f ps after the split, %.1f ps before (see %s)" $setup_after $setup_before $split_reports/setup_after.rpt]
}
if {[info exists ::env(SPLIT_PLAN_ONLY)]} {
  puts "load split: SPLIT_PLAN_ONLY is set, nothing written"
  exit 0
}

# LEGALIZATION
# Every cell but the new buffers is locked, so that nothing else moves.
set held {}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router's pin access on the legalized database: a pin without an access point stops the route
# (DRT-1231). Its net is routed afresh; a new buffer beside it is reported, and the route's retries
# (eco/eco_access.tcl) deal with the rest.
set access_odb $split_reports/access.odb
write_db $access_odb
set blocked [blocked_pins $access_odb $split_reports/access.txt]
file delete $access_odb
puts "load split: [llength $blocked] pins without an access point: [join $blocked {, }]"

# CHANGED NETS: every net that a new cell joins or that lost loads, and those of the blocked pins.
set changed $edited_nets
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] $net
    }
  }
}
foreach pin $blocked {
  set net [[pin_iterm $block $pin] getNet]
  dict set changed [$net getName] $net
}

unset_dont_touch [dict values $clock_nets]
unset_dont_touch [dict values $clock_cells]
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "load split: [dict size $changed] nets to route: [join [dict keys $changed] {, }]"
global_route -end_incremental -allow_congestion -congestion_report_file $split_reports/congestion.rpt
global_connect
set route_input_odb $split_reports/split_input.odb
write_db $route_input_odb
set attempts [route_in_sessions $route_input_odb $split_output $split_reports/route 3 \
  [list -output_drc $split_reports/split_drc.rpt -droute_end_iter 30 -or_seed 42 -verbose 1]]
puts "load split: detailed route done in $attempts attempts"

# The output is judged in a session of its own by the route clean-up's marker check.
if {[catch {exec env CLEAN_INPUT=$split_output CLEAN_OUTPUT=$split_output CLEAN_REPORTS=$split_reports \
              CLEAN_CHECK_ONLY=$split_reports/markers_after.txt \
              openroad -exit -no_splash eco/route_clean.tcl >@ stdout 2>@ stderr} message]} {
  file rename -force $split_output $split_output.failed
  error "load split: the routed output has markers or could not be read: $message"
}
