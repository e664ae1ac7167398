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
# netlist may lack; the timer prints it without them.
proc pin_iterm {block pin} {
  if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
    error "eco route: cannot read the pin name $pin"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
  }
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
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

# DETAILED ROUTE IN SESSIONS OF ITS OWN
# Each attempt runs eco/detail_route.tcl in a new session on the round's input database, which holds
# the global route and has the changed nets' wires removed. When the router stops with DRT-1231,
# the next attempt starts again from that database, with the wires of the nets of every pin named so
# far removed as well. In run r24 the retry ran in the failed session: it took the wires of the
# aborted pass as kept and left 163 markers.
proc route_in_sessions {input output work attempts route_args} {
  file mkdir $work
  set pins {}
  for {set attempt 1} {1} {incr attempt} {
    set pin_file $work/route_pins_$attempt.txt
    set failed_file $work/route_failed_$attempt.txt
    set channel [open $pin_file w]
    puts -nonewline $channel [join $pins "\n"]
    close $channel
    file delete $failed_file $output
    set command [list openroad -exit -no_splash -log $work/detail_route_$attempt.log eco/detail_route.tcl]
    set status 0
    if {[catch {exec env ROUTE_INPUT=$input ROUTE_OUTPUT=$output ROUTE_PINS=$pin_file ROUTE_FAILED=$failed_file \
                  ROUTE_ARGS=$route_args {*}$command >@ stdout 2>@ stderr} message options]} {
      set code [dict get $options -errorcode]
      set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
    }
    if {$status == 0} {
      if {![file readable $output]} {
        error "eco route: attempt $attempt wrote no $output"
      }
      return $attempt
    }
    if {$status != 3 || ![file readable $failed_file]} {
      error "eco route: detailed route failed on attempt $attempt of $attempts (exit status $status)"
    }
    set channel [open $failed_file]
    set named [split [string trim [read $channel]] "\n"]
    close $channel
    set new [lmap pin $named {expr {$pin in $pins ? [continue] : $pin}}]
    if {![llength $new]} {
      error "eco route: attempt $attempt named only pins whose nets were already routed afresh: $named"
    }
    if {$attempt >= $attempts} {
      error "eco route: detailed route failed on attempt $attempt of $attempts: no access point for $named"
    }
    puts "eco route: attempt $attempt stopped on [join $new {, }]; attempt [expr {$attempt + 1}] starts from $input"
    lappend pins {*}$new
  }
}

# OVER THE LIMIT
# The pins over the transition limit, as the timer reports them. The report is captured with its
# command as one argument: sta::with_output_to_variable runs only its first argument, so the form
# with bare words, used up to run r24, ran report_check_types without options and saw only the worst
# pin.
proc over_limit_pins {} {
  set pins {}
  sta::with_output_to_variable report {report_check_types -max_slew -violators -no_line_splits}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# PORT NETS
# repair_design judges the wire to a load by its Steiner tree, and a port has no Liberty pin from
# which it could find the load that meets the limit. On r24's first stepping the router took the
# net of job_data[33] 57 um round the crowded pins of the west edge to a load 15.7 um away: 11.3 fF
# of extracted wire against 3.2 fF in the tree, 96.4 ps at the port against 58.0 ps in the tree, so
# repair_design found the violation and inserted nothing. The ECO's load splitting needs a driver
# pin, which a port is not. A net that a port drives, or that drives a port, and that has a pin on
# the list gets a buffer next to its port: the port then sees only the short wire to the buffer, or
# the buffer drives the port over a short wire.
# Clock nets are left alone. Returns the names of the buffers added.
proc buffer_port_nets {block pins skip_nets buffer_cell} {
  set nets {}
  foreach pin $pins {
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL"} {
      set net [$bterm getNet]
    } else {
      set net [[pin_iterm $block $pin] getNet]
    }
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $skip_nets [$net getName]] || ![llength [$net getBTerms]]} {
      continue
    }
    dict set nets [$net getName] $net
  }
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $buffer_cell]
  if {$master eq "NULL"} {
    error "eco route: no cell $buffer_cell"
  }
  set added {}
  dict for {db_name net} $nets {
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {!$found} {
        error "eco route: port [$bterm getName] has no placed pin"
      }
      # The nearest point of the core to the port's pin.
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      if {[$bterm getIoType] eq "INPUT"} {
        # Every load moves to the buffer's output.
        set load_iterms [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {![llength $load_iterms]} {
          continue
        }
        set loads [lmap iterm $load_iterms {sta_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
        set load_pins [get_pins $loads]
        if {[llength $load_pins] != [llength $load_iterms]} {
          error "eco route: [llength $load_iterms] loads on $db_name, [llength $load_pins] found by the timer"
        }
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [lindex $load_pins 0]] -load_pins $load_pins \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_port -net_name eco_port_net
        set buffer [[[[lindex $load_iterms 0] getNet] getFirstOutput] getInst]
        if {[$buffer getMaster] ne $master || [[$buffer findITerm A] getNet] ne $net} {
          error "eco route: no buffer found between port [$bterm getName] and its loads"
        }
        set buffer [$buffer getName]
      } elseif {[$bterm getIoType] eq "OUTPUT"} {
        # The buffer takes every load of the net, the port with any others; the driver then drives
        # the buffer alone. (A buffer made in the database directly, to leave the driver its other
        # loads, upsets the timer's parasitics: EST-0104.)
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          error "eco route: output port [$bterm getName] has no driver"
        }
        set driver_pin [get_pins [sta_name [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects $driver_pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_port -net_name eco_port_net
        set buffer [lindex [lmap iterm [[$driver getNet] getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$buffer eq "" || [$buffer getMaster] ne $master || [[[$buffer findITerm Y] getNet] getBTerms] eq ""} {
          error "eco route: no buffer found between [$driver getInst] and port [$bterm getName]"
        }
        set buffer [$buffer getName]
      } else {
        continue
      }
      puts "eco route: net $db_name of port [$bterm getName] buffered next to its port by $buffer"
      lappend added $buffer
    }
  }
  return $added
}

# The database's names carry escaped brackets; the timer's pattern wants every bracket escaped once.
proc sta_name {db_name} {
  return [string map {[ \\[ ] \\]} [string map {\\ {}} $db_name]]
}
