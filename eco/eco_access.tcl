# PIN ACCESS BEFORE THE ROUTE
# Runs eco/pin_access.tcl on a copy of the database and returns the pins left without an access
# point. A report that is missing or cannot be read stops the ECO.
proc blocked_pins {odb report} {
  file delete $report
  set command [list openroad -exit -no_splash -threads 8 eco/pin_access.tcl]
  if {[catch {exec env ACCESS_ODB=$odb ACCESS_OUT=$report {*}$command >@ stdout 2>@ stderr} message]} {
    error "eco route: pin access check failed: $message"
  }
  if {![file readable $report]} {
    error "eco route: pin access check wrote no $report"
  }
  set channel [open $report]
  set lines [split [string trim [read $channel]] "\n"]
  close $channel
  if {[llength $lines] < 3 || ![regexp {^checked [1-9][0-9]*$} [lindex $lines 1]]
      || ![regexp {^blocked ([0-9]+)$} [lindex $lines 2] -> count]} {
    error "eco route: cannot read $report"
  }
  set pins [lrange $lines 3 end]
  if {[llength $pins] != $count} {
    error "eco route: $report lists [llength $pins] pins against a count of $count"
  }
  return $pins
}

# The router prints a name as the database holds it, with escaped brackets, which a name from the
# netlist may lack.
proc pin_iterm {block pin} {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    error "eco route: cannot read the pin name $pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco route: no instance $inst_name for pin $pin"
  }
  set iterm [$inst findITerm $term_name]
  if {$iterm eq "NULL"} {
    error "eco route: no pin $term_name on $inst_name"
  }
  return $iterm
}

# DETAILED ROUTE WITH RETRY
# The router can stop with DRT-1231 on a pin whose net kept its wire. The router's messages are
# teed into a string, which is complete when the router returns, and the net of every pin that it
# names loses its wire and is routed again on the next attempt.
proc route_with_retry {block attempts args} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set messages [utl::teeStringEnd]
    if {!$failed} {
      return $attempt
    }
    set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {set pin}]]
    if {$attempt >= $attempts || ![llength $pins]} {
      error "eco route: detailed route failed on attempt $attempt of $attempts: $message"
    }
    foreach pin $pins {
      set net [[pin_iterm $block $pin] getNet]
      puts "eco route: attempt $attempt: $pin has no access point, net [$net getName] is routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
