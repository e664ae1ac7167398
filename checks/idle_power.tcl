set platform $::env(FLOW_HOME)/platforms/asap7

# LIBERTY AT TT
source $platform/liberty_suppressions.tcl
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_TT_nldm_2*.lib*]
    if {[llength $found] != 1} {
      error "idle-power: expected one TT Liberty file of $group $vt, found [llength $found]"
    }
    read_liberty [lindex $found 0]
  }
}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram_256x128} {
  read_liberty $platform/lib/NLDM/$master.lib
}

# DESIGN
read_db $::env(POWER_ODB)

# CLOCK TREE
# Built when no pin on a clock port's net is a sink, only buffers and inverters: the SDC then
# propagates the clocks. Before the tree, clocks are ideal. POWER_CLOCK_TREE=0 or 1 overrides.
set port_sinks 0
set port_buffers 0
foreach port {core_clk cfg_clk} {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $port]] {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      incr port_buffers
    } else {
      incr port_sinks
    }
  }
}
set ::clock_tree_built [expr {$port_sinks == 0 && $port_buffers > 0}]
if {[info exists ::env(POWER_CLOCK_TREE)] && $::env(POWER_CLOCK_TREE) ne ""} {
  set ::clock_tree_built $::env(POWER_CLOCK_TREE)
}
if {$::clock_tree_built} {
  set clocks "propagated clocks"
} else {
  set clocks "ideal clocks ($port_sinks clock pins on the clock ports' nets)"
}

# PARASITICS AND CONSTRAINTS
# The SDC refers its port delays to the mean clock arrival when it is read, so parasitics go in first;
# estimation is repeated after the SDC so that clock nets take the clock wire RC.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  read_sdc flow/constraints/cygnus_ser_func.sdc
  puts "idle-power parasitics: SPEF $::env(POWER_SPEF); $clocks"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  read_sdc flow/constraints/cygnus_ser_func.sdc
  estimate_parasitics -placement
  puts "idle-power parasitics: estimate_parasitics -placement on $::env(POWER_ODB); $clocks"
}

# ACTIVITY OF THE WINDOW
read_vcd -scope dut $::env(POWER_VCD)

# Pins that can carry activity: signal pins of instances with a Liberty cell (physical cells have none).
# Activity counts as the simulation's where OpenSTA's power uses the VCD's figures for the pin.
# The others are named by their origin: "clock" is the SDC's ideal clock on an ungated clock net, and
# "unknown" marks the SRAM read data, whose macro outputs this OpenSTA does not seed from the VCD.
set pins 0
set annotated 0
set others {}
set missed {}
foreach inst [get_cells *] {
  if {[get_property $inst is_hierarchical]} continue
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] ni {input output inout}} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "vcd"} {
      incr annotated
    } else {
      dict incr others $origin
      if {[llength $missed] < 10} {
        lappend missed [get_full_name $pin]
      }
    }
  }
}
puts "idle-power annotation: $annotated of $pins pins"
set words {}
dict for {origin count} $others {
  lappend words "$count $origin"
}
puts "idle-power other origins: [join $words {, }]"
if {[llength $missed]} {
  puts "idle-power without simulation activity, first [llength $missed]: $missed"
}

# Gated clocks: how many clock gates' outputs toggle in this window.
set gates 0
set toggling 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![string match ICG* $master]} continue
  incr gates
  set activity [get_property [get_pins -of_objects $inst -filter "direction == output"] activity]
  if {[lindex $activity 0] > 0} {
    incr toggling
  }
}
puts "idle-power clock gates: $toggling of $gates toggle"

report_power -digits 6 > $::env(POWER_REPORT)
report_power -digits 6
