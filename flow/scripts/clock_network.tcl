# Clock nets and the tree's buffers and inverters are held by dont_touch. Registers, latches and
# clock gates are kept out of repair's sizing by dont_use, so that no clock pin moves. A Vt swap of
# the same size by replace_cell, which route repair makes on purpose, keeps every pin. Returns the
# nets and the cells, each as a dict by name.
proc hold_clock_network {} {
  set clock_nets {}
  set clock_cells {}
  foreach pin [get_pins *] {
    if {![sta::is_clock $pin]} {
      continue
    }
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set clock_nets [[sta::sta_to_db_net $net] getName] $net
    }
    set cell [$pin instance]
    set master [get_lib_cells -of_objects $cell]
    if {[get_property $pin direction] eq "output" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
      dict set clock_cells [get_full_name $cell] $cell
    }
  }
  set_dont_touch [dict values $clock_nets]
  set_dont_touch [dict values $clock_cells]
  set_dont_use {DFF* DHL* DLL* ASYNC* ICG* SDF*}
  return [list $clock_nets $clock_cells]
}

# CLOCK TRANSITIONS
# OpenSTA applies the SDC's clock path transition limit to no pin: on run r34's routed first
# stepping it named none even at 20 ps, while the loads of frame slot 1's gated root read 80.4 ps at
# SS. Sign-off judges every clock pin by the 60 ps limit, so the clock network's input pins are
# measured here. The aim leaves 3 ps for the difference between the flow's extraction and sign-off's.
set clock_slew_aim 57.0

# Input pins of the clock network over the limit (ps), worst first, each with its transition.
proc clock_pins_over {limit} {
  set pins {}
  foreach pin [get_pins *] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $pins]
}

proc report_clock_pins_over {limit file} {
  set channel [open $file w]
  set pins [clock_pins_over $limit]
  puts $channel [format "%d clock pins over %.1f ps" [llength $pins] $limit]
  foreach entry $pins {
    puts $channel [format "%-64s %6.1f" {*}$entry]
  }
  close $channel
  return [llength $pins]
}
