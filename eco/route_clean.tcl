# ROUTE CLEAN-UP
# The detailed router stops after a set number of iterations and writes its database with whatever
# markers are left, and it stores them in the database (marker category DRC). A routed round that
# writes its input through unchanged keeps the markers of the round before. This stage reads them
# from its input: with none, the input goes through as it is; otherwise the wires of every net that
# a marker names are removed and routed again, in sessions of their own as in the rounds (see
# eco/eco_access.tcl), and the output must have no marker left. In the first build of the second
# stepping of RTL cab746f, its first round ended with 10 markers beside the port buffers on the west
# edge, and nothing in the later rounds would have routed those nets again.
source flow/scripts/load.tcl
source eco/eco_access.tcl

foreach name {CLEAN_INPUT CLEAN_OUTPUT CLEAN_REPORTS} {
  if {![info exists ::env($name)]} {
    error "route clean: $name is not set"
  }
}
set clean_input $::env(CLEAN_INPUT)
set clean_output $::env(CLEAN_OUTPUT)
set clean_reports $::env(CLEAN_REPORTS)
file mkdir $clean_reports [file dirname $clean_output]

# Returns the number of DRC markers and the names of the nets that they name, and fails on a marker
# that names no signal net, which routing cannot mend. The marker's sources are a C++ set that Tcl
# cannot read, so they are read from its name, which the router writes as "Layer: LAYER A, B" with
# the names of the nets and instances on it; a name that is neither stops the stage.
proc marker_nets {block report} {
  set nets {}
  set count 0
  set channel [open $report w]
  foreach category [$block getMarkerCategories] {
    if {[$category getName] ne "DRC"} {
      continue
    }
    foreach kind [$category getMarkerCategories] {
      foreach marker [$kind getMarkers] {
        incr count
        set text [$marker getName]
        puts $channel "[$kind getName]\t$text"
        if {![regexp {^Layer: (\S+) (.*)$} $text -> layer sources]} {
          close $channel
          error "route clean: cannot read the marker name '$text'"
        }
        set named 0
        foreach source [split $sources ","] {
          set source [string trim $source]
          set net [$block findNet $source]
          if {$net ne "NULL"} {
            if {[$net isSpecial]} {
              close $channel
              error "route clean: a [$kind getName] marker names the special net $source"
            }
            dict set nets $source 1
            incr named
          } elseif {[$block findInst $source] eq "NULL"} {
            close $channel
            error "route clean: a [$kind getName] marker names $source, which is neither a net nor an instance"
          }
        }
        if {!$named} {
          close $channel
          error "route clean: a [$kind getName] marker names no signal net: $text"
        }
      }
    }
  }
  close $channel
  return [list $count [dict keys $nets]]
}

read_db $clean_input
set block [ord::get_db_block]

# A session with CLEAN_CHECK_ONLY set only lists the markers of CLEAN_INPUT, and fails if there are
# any: the stage judges its output so, in a session of its own.
if {[info exists ::env(CLEAN_CHECK_ONLY)]} {
  lassign [marker_nets $block $::env(CLEAN_CHECK_ONLY)] markers nets
  if {$markers} {
    error "route clean: $markers markers left on [llength $nets] nets ($::env(CLEAN_CHECK_ONLY))"
  }
  puts "route clean: no marker in $clean_input"
  exit 0
}

lassign [marker_nets $block $clean_reports/markers_before.txt] markers nets
puts "route clean: $markers markers in the input on [llength $nets] nets"
if {!$markers} {
  puts "route clean: nothing to route, database written unchanged"
  file copy -force $clean_input $clean_output
  exit 0
}

# The old markers are dropped, so that the markers in the output are the router's own.
foreach category [$block getMarkerCategories] {
  if {[$category getName] eq "DRC"} {
    odb::dbMarkerCategory_destroy $category
  }
}
source flow/scripts/route_layers.tcl
global_route -start_incremental
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route clean: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "route clean: net $name routed afresh"
}
global_route -end_incremental -allow_congestion -congestion_report_file $clean_reports/congestion.rpt
global_connect
set route_input_odb $clean_reports/clean_input.odb
write_db $route_input_odb
set attempts [route_in_sessions $route_input_odb $clean_output $clean_reports/route 3 \
  [list -output_drc $clean_reports/clean_drc.rpt -droute_end_iter 30 -or_seed 42 -verbose 1]]
puts "route clean: detailed route done in $attempts attempts"

if {[catch {exec env CLEAN_INPUT=$clean_output CLEAN_OUTPUT=$clean_output CLEAN_REPORTS=$clean_reports \
              CLEAN_CHECK_ONLY=$clean_reports/markers_after.txt \
              openroad -exit -no_splash eco/route_clean.tcl >@ stdout 2>@ stderr} message]} {
  file rename -force $clean_output $clean_output.failed
  error "route clean: the routed output still has markers or could not be read: $message"
}
