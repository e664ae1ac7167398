# PORT MARGIN (the compact derivative's last routed stage)
# A top times the block through its views, with the port budgets of the integration notes counted
# from the mean register arrival (section Top-level timing) and the views' corrections, which for
# the compact are measured on its own database plus 3 ps (section View corrections). The block's own
# constraints count the same budgets from a register near the mean, by which scan_out[2] of run
# r37's compact kept 26.4 ps of setup at SS, against 2.6 ps counted from the mean, so they do not
# show what the top sees. Here the port paths
# are timed as make top-timing times the routed block (checks/top/port_groups.tcl), and every data
# cell on a port path under PORT_MARGIN_PS of setup at SS takes the next faster Vt of the same size.
# The flavours share one layout, so no pin moves and no wire changes. The stage fails, and writes
# nothing, if a port path is still under the margin, if the worst setup or hold slack at SS or the
# worst hold slack of the registers at FF falls, or if a pin over the transition limit is added.
set flow_corners {SS FF}
source flow/scripts/load.tcl
source checks/top/port_groups.tcl

foreach name {PORT_MARGIN_INPUT PORT_MARGIN_SPEF PORT_MARGIN_SDC PORT_MARGIN_OUTPUT PORT_MARGIN_REPORTS PORT_MARGIN_PS} {
  if {![info exists ::env($name)]} {
    puts "port margin: $name is not set"
    exit 1
  }
}
set margin $::env(PORT_MARGIN_PS)
set reports $::env(PORT_MARGIN_REPORTS)
file mkdir $reports [file dirname $::env(PORT_MARGIN_OUTPUT)]

read_db $::env(PORT_MARGIN_INPUT)
read_spef -corner ss $::env(PORT_MARGIN_SPEF)
read_spef -corner ff $::env(PORT_MARGIN_SPEF)
# The mode SDC as the views are written (no driving cell on the clock ports), without its port
# delays, which fabric_budgets sets from the mean register arrival at SS.
sdc_without_port_delays $::env(PORT_MARGIN_SDC) $reports/port_margin_flat.sdc flow/scripts/port_margin.tcl
set ::env(VIEW_SDC) $reports/port_margin_flat.sdc
source flow/scripts/view_sdc.tcl
source $platform/setRC.tcl
set core_mean [mean_clock_arrival core_clk ss]
set cfg_mean [mean_clock_arrival cfg_clk ss]
if {$core_mean <= 0.0 || $cfg_mean <= 0.0} {
  puts "port margin: no mean arrival measured: core_clk $core_mean ps, cfg_clk $cfg_mean ps"
  exit 1
}
fabric_budgets $::env(FLOW_LEVEL) $core_mean $cfg_mean {}

source flow/scripts/clock_network.tcl
lassign [hold_clock_network] clock_nets clock_cells

# Port paths under the margin at SS, worst first: each as its slack, endpoint and data cells that
# have a faster Vt. Path ends go stale once a slack is queried, so each path is read whole first.
proc faster_vt {master} {
  foreach {slower faster} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$slower $master]} {
      set swap [string range $master 0 end-[string length $slower]]$faster
      if {[get_lib_cells -quiet */$swap] ne ""} {
        return $swap
      }
    }
  }
  return ""
}

proc port_paths_under {margin} {
  global clock_cells
  set found {}
  foreach {interface direction ports} [port_groups] {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    set ends [find_timing_paths -path_delay max -corner ss $side $ports -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1]
    foreach end $ends {
      set cells {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output" || [sta::is_clock $pin]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[dict exists $clock_cells [get_full_name $cell]] || [regexp {^(DFF|SDF|DHL|DLL|ASYNC|ICG)} $master]} {
          continue
        }
        if {[faster_vt $master] ne ""} {
          lappend cells $cell
        }
      }
      lappend found [list [get_property $end slack] [get_full_name [get_property $end endpoint]] $cells]
    }
  }
  return [lsort -real -index 0 $found]
}

# Worst slack of a corner (ps), max or min, over every endpoint or (to registers) over the registers'
# data pins alone. The fabric's clocks take the mean at SS, so port hold at FF is not judged here.
proc worst {kind corner {to all}} {
  set options {}
  if {$to eq "registers"} {
    set options [list -to [all_registers -data_pins]]
  }
  set ends [find_timing_paths -path_delay $kind -corner $corner {*}$options -group_path_count 1 -endpoint_path_count 1]
  set slack 1e9
  foreach end $ends {
    set slack [expr {min($slack, [get_property $end slack])}]
  }
  return [format %.2f $slack]
}

# Pins over the transition limit, counted from a report file (sta::with_output_to_variable runs
# only its first argument).
proc slew_violators {file} {
  report_check_types -max_slew -violators -no_line_splits > $file
  set channel [open $file]
  set count 0
  foreach line [split [read $channel] \n] {
    if {[regexp {\(VIOLATED\)$} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

set before [dict create setup [worst max ss] hold_ss [worst min ss] hold_ff [worst min ff registers]]
set slew_before [slew_violators $reports/port_margin_slew_before.rpt]

set log [open $reports/port_margin.rpt w]
puts $log "# generated by flow/scripts/port_margin.tcl: port paths under $margin ps of setup at SS and the Vt swaps on them"
puts $log [format "mean register arrival at SS: core_clk %.1f ps, cfg_clk %.1f ps" $core_mean $cfg_mean]
set swaps {}
set status 0
for {set pass 1} {$pass <= 4} {incr pass} {
  set paths [port_paths_under $margin]
  puts $log "pass $pass: [llength $paths] port paths under $margin ps"
  if {[llength $paths] == 0} {
    break
  }
  set chosen {}
  foreach path $paths {
    lassign $path slack endpoint cells
    puts $log [format "  %8.1f ps  %s  %d cells with a faster Vt" $slack $endpoint [llength $cells]]
    foreach cell $cells {
      dict set chosen [get_full_name $cell] $cell
    }
  }
  if {[dict size $chosen] == 0} {
    break
  }
  dict for {name cell} $chosen {
    set master [get_property $cell ref_name]
    set swap [faster_vt $master]
    replace_cell $cell $swap
    lappend swaps "$name $master -> $swap"
  }
}
set left [port_paths_under $margin]
set after [dict create setup [worst max ss] hold_ss [worst min ss] hold_ff [worst min ff registers]]
set slew_after [slew_violators $reports/port_margin_slew_after.rpt]

puts $log "[llength $swaps] Vt swaps"
foreach swap $swaps {
  puts $log "  $swap"
}
foreach key {setup hold_ss hold_ff} {
  puts $log [format "worst %-7s %8s ps before, %8s ps after" $key [dict get $before $key] [dict get $after $key]]
}
puts $log "pins over the transition limit: $slew_before before, $slew_after after"
if {[llength $left] > 0} {
  puts $log "FAIL [llength $left] port paths still under $margin ps, the worst [lindex $left 0 0] ps at [lindex $left 0 1]"
  set status 1
}
foreach key {hold_ss hold_ff} {
  if {[dict get $after $key] < [dict get $before $key]} {
    puts $log "FAIL worst $key fell from [dict get $before $key] to [dict get $after $key] ps"
    set status 1
  }
}
if {[dict get $after setup] < [dict get $before setup]} {
  puts $log "FAIL worst setup fell from [dict get $before setup] to [dict get $after setup] ps"
  set status 1
}
if {$slew_after > $slew_before} {
  puts $log "FAIL pins over the transition limit grew from $slew_before to $slew_after"
  set status 1
}
close $log
puts [exec cat $reports/port_margin.rpt]
if {$status} {
  puts "port margin: FAIL, no database written"
  exit 1
}

unset_dont_touch [dict values $clock_nets]
unset_dont_touch [dict values $clock_cells]
write_db $::env(PORT_MARGIN_OUTPUT)
puts "port margin: [llength $swaps] Vt swaps, database written"
