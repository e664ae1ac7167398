set flow_corners {SS FF}
source flow/scripts/load.tcl
source eco/eco_access.tcl

# The Vt step leaves what needs a buffer. This step buffers and sizes on the routed database and
# routes only the nets it changed.
set route_input $build/8_vt.odb
set route_output $build/8_repair.odb
set route_sdc eco/cygnus_ser_eco_func.sdc
set route_spef $build/reports/route_repair.spef
set route_reports $build/reports
# A level's own routed rounds (ROUND_OWN_TREE=1, the Makefile's ROUTED ROUNDS) work on a tree that
# is still the level's, and split a clock load over the limit like a data load. The second
# stepping's rounds keep the level's setting, which freezes the first stepping's tree.
if {[info exists ::env(ROUND_OWN_TREE)] && $::env(ROUND_OWN_TREE)} {
  set level_split_clock_loads 1
}
foreach {name variable} {ECO_ROUTE_INPUT route_input ECO_ROUTE_OUTPUT route_output ECO_ROUTE_SDC route_sdc ECO_ROUTE_SPEF route_spef ECO_ROUTE_REPORTS route_reports} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
file mkdir $route_reports [file dirname $route_output]

read_db $route_input
set block [ord::get_db_block]
set ::clock_tree_built 1

# PARASITICS
# The extraction of the input database is read from a file, never made in this session, because
# extract_parasitics rewrites the wires of the database it runs on (see the router below). The
# placement estimate is made first and the extraction read over it: unchanged nets keep their
# extracted parasitics, and a net that repair changes or adds is estimated again from placement.
# With the extraction alone, a changed net kept its old parasitics and a new one had none: on the
# first round of run r19, a BUFx2 was left driving 14.6 fF and 11 pins stayed over 75 ps, against
# one pin with the estimate underneath.
read_sdc $route_sdc
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_spef -corner ss $route_spef
read_spef -corner ff $route_spef
set_dont_use $dont_use
unset_case_analysis [get_ports {scan_en test_mode}]

# WHAT IS LEFT
# Clock pins are measured apart (see flow/scripts/clock_network.tcl). Where the tree is frozen they
# are only reported.
source flow/scripts/clock_network.tcl
set slew_pins [sta::max_slew_violation_count]
set hold_slack [expr {[sta::worst_slack_cmd min] * 1e12}]
set setup_slack [expr {[sta::worst_slack_cmd max] * 1e12}]
set clock_pins [report_clock_pins_over $clock_slew_aim $route_reports/eco_route_clock_slew_before.rpt]
puts [format "eco route: %d pins over the transition limit, %d clock pins over %.1f ps, worst hold %.1f ps, worst setup %.1f ps" \
  $slew_pins $clock_pins $clock_slew_aim $hold_slack $setup_slack]
report_check_types -max_slew -violators -no_line_splits > $route_reports/eco_route_slew_before.rpt
if {!$level_split_clock_loads} {
  set clock_pins 0
}

if {$slew_pins == 0 && $clock_pins == 0 && $hold_slack >= 0.0} {
  puts "eco route: nothing left to repair, database written unchanged"
  write_db $route_output
  exit 0
}

# CLOCK NETWORK KEPT
# A dont_touch clock gate would stop repair_design on its enable net (RSZ-3006), so gates are held
# by dont_use and by the placement lock below.
lassign [hold_clock_network] clock_nets clock_cells
puts "eco route: [dict size $clock_nets] clock nets and [dict size $clock_cells] clock buffers kept"

# START STATE
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master {}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin] [$inst getOrient]]
}
set start_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set start_nets [$net getName] [net_pins $net]
  }
}

# SIZING AND BUFFERING
# The layer settings are the base's global route, so that new guides match the old ones.
remove_fillers
source flow/scripts/route_layers.tcl
global_route -start_incremental

# Changed and new nets are judged by the placement estimate. No slew margin is given, because every
# buffer counts against the 2% of the base's instances that the whole ECO may add. The next round,
# on a fresh extraction, judges the result.
repair_design

# A net of a port that is still over the limit gets a buffer next to its port (see buffer_port_nets
# in eco/eco_access.tcl for why repair_design leaves it).
set port_buffers [buffer_port_nets $block [over_limit_pins] $clock_nets BUFx4f_ASAP7_75t_L]
puts "eco route: [llength $port_buffers] port nets buffered next to their ports"

# A load can be over the limit while its driver's own transition is well within it: the wire's
# resistance makes the difference, and repair_design, whose model of the wire is set_wire_rc, sees
# no reason to split it (r19: wire29756/A at 81.4 ps behind a 46.8 ps BUFx6f output over 54 um).
# Such a load gets a buffer of its own halfway along the wire. So does a load whose driver is over
# the limit too, because repair_design judges that wire by its Steiner tree as well: in run r35 a
# register's QN drove the next register's scan input at 108.7 ps through two rounds unchanged.
proc pin_location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

set over [concat [over_limit_pins] [lmap entry [clock_pins_over $clock_slew_aim] {lindex $entry 0}]]
set split_loads 0
foreach pin $over {
  set sta_pin [get_pins -quiet [string map {[ {\[} ] {\]}} $pin]]
  if {$sta_pin eq "" || [get_property $sta_pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $sta_pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set buffer BUFx4f_ASAP7_75t_L
  set name eco_split
  # A clock net stays as it is where the level freezes its tree (the second stepping). Otherwise a
  # tree buffer is split off like any load, with a tree buffer of the tree's own kind.
  if {[dict exists $clock_nets [[sta::sta_to_db_net $net] getName]]} {
    if {!$level_split_clock_loads} {
      puts "eco route: $pin is over the limit on clock net [get_full_name $net], which stays as it is"
      continue
    }
    unset_dont_touch $net
    unset_dont_touch [get_cells -of_objects [list $sta_pin $driver]]
    set buffer BUFx12f_ASAP7_75t_SL
    set name eco_clock_split
  }
  lassign [pin_location $driver] x0 y0
  lassign [pin_location $sta_pin] x1 y1
  set location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  insert_buffer -buffer_cell $buffer -net [get_full_name $net] -load_pins [list $sta_pin] \
    -location $location -buffer_name $name -net_name ${name}_net
  puts "eco route: $pin is over the limit behind [get_full_name $driver], buffered at $location"
  incr split_loads
}
puts "eco route: $split_loads loads buffered halfway along their wires"
source flow/scripts/port_nets.tcl
hold_port_nets
repair_timing -hold -hold_margin 2 -max_buffer_percent 1
release_port_nets
if {[sta::worst_slack_cmd max] < 0.0} {
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# LEGALIZATION
# Cells of unchanged footprint are locked, so that only new and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[footprint [lindex [dict get $start_cells $name] 0]] eq [footprint [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# PIN ACCESS
# A pin that the router finds without an access point stops the route (DRT-1231), which on
# another machine's first stepping happened 16 minutes in. The router's pin access therefore runs
# on the legalized database first. A new or resized cell within two sites of such a pin is given
# two sites of padding and legalized again, and the pin's net loses its wire, so that the router
# finds its access afresh. This finds only what the new cells do to their neighbours: in run r24
# it found no pin, and the router still lost the access of a kept net's pin in its first pass; for
# that the route below runs in sessions that are retried.
set placed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]
      || [footprint [lindex [dict get $start_cells $name] 0]] ne [footprint [[$inst getMaster] getName]]} {
    lappend placed $inst
  }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set access_odb $route_reports/eco_access.odb
set blocked {}
for {set pass 1} {$pass <= 3} {incr pass} {
  write_db $access_odb
  set blocked [blocked_pins $access_odb $route_reports/eco_access_$pass.txt]
  puts "eco route: pin access pass $pass: [llength $blocked] pins without an access point"
  set crowding {}
  foreach pin $blocked {
    set box [[[pin_iterm $block $pin] getInst] getBBox]
    foreach inst $placed {
      set other [$inst getBBox]
      if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
          && [$other xMin] < [$box xMax] + 2 * $site_width && [$other xMax] > [$box xMin] - 2 * $site_width} {
        dict set crowding [$inst getName] $inst
      }
    }
  }
  if {![dict size $crowding]} {
    break
  }
  if {$pass == 3} {
    error "eco route: [dict size $crowding] new or resized cells still crowd pins without access after padding"
  }
  puts "eco route: [dict size $crowding] new or resized cells padded and legalized again: [join [dict keys $crowding] {, }]"
  set_placement_padding -instances [get_cells [lmap name [dict keys $crowding] {string map {[ \\[ ] \\]} $name}]] -left 2 -right 2
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $crowding [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
file delete $access_odb

# CHANGED NETS
# A net is routed again when a pin joined or left it, or when a cell on it was resized or moved.
# Every other wire stays as the router left it.
set added 0
set resized 0
set moved 0
set changed_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y orient
    set new_footprint [expr {[footprint $master] ne [footprint [[$inst getMaster] getName]]}]
    set new_place [expr {[list $x $y $orient] ne [list {*}[$inst getOrigin] [$inst getOrient]]}]
    incr resized $new_footprint
    incr moved $new_place
    if {!$new_footprint && !$new_place} {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed_nets $name]} {
    continue
  }
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
    dict set changed_nets $name $net
  }
}
foreach pin $blocked {
  set net [[pin_iterm $block $pin] getNet]
  dict set changed_nets [$net getName] $net
}
set clock_changes [llength [lmap name [dict keys $changed_nets] {expr {[dict exists $clock_nets $name] ? $name : [continue]}}]]
puts "eco route: $added cells added, $resized resized, $moved moved, [dict size $changed_nets] nets to route"
if {$clock_changes && !$level_split_clock_loads} {
  error "eco route: repair changed $clock_changes clock nets"
}

# With nothing changed the input goes through as it is, since a route of no nets still costs the
# router's whole pin access (about 20 minutes in run r35).
if {![dict size $changed_nets]} {
  puts "eco route: repair changed nothing, database written unchanged"
  file copy -force $route_input $route_output
  exit 0
}

set destroyed 0
dict for {name net} $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco route: wires of $destroyed nets removed"

# INCREMENTAL ROUTE
# Congestion left by the base is no reason to stop here, and without -allow_congestion the global
# router would also take up every net through a congested cell.
global_route -end_incremental -allow_congestion -congestion_report_file $route_reports/eco_route_congestion.rpt
global_connect

# The router keeps every net that still has a wire through its first three passes and routes only
# the nets without one, so the kept wires must be exactly as the router wrote them. An extraction in
# the same session rewrites every wire and drops the router's patches, and the router then finds
# violations all over the die (2.1 million markers on r18). The route runs in sessions of its own
# from the database written here, which holds the global route; the clock network's dont_touch is
# lifted first, so that the routed database comes out as the repair stage leaves it.
unset_dont_touch [dict values $clock_nets]
unset_dont_touch [dict values $clock_cells]
set route_input_odb $route_reports/eco_route_input.odb
write_db $route_input_odb
set attempts [route_in_sessions $route_input_odb $route_output $route_reports/route 3 \
  [list -output_drc $route_reports/eco_route_drc.rpt -droute_end_iter 12 -or_seed 42 -verbose 1]]
puts "eco route: detailed route done in $attempts attempts"
