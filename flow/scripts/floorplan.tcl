source flow/scripts/load.tcl

# DESIGN
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}
read_verilog $level_synth
link_design cygnus_ser

set db [ord::get_db]
set block [ord::get_db_block]
source flow/scripts/scan_swap.tcl

# CORE SIZE
# Cells and macros fill the level's utilization of a 3:2 core, measured after the scan swap (52% for
# the first stepping), unless the level gives the core's size.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $level_utilization}]

# Height on the common grid of rows and M4 tracks, width on sites and M5 tracks. The width rounds
# down, so that the die with its inset stays within the outline fixed at RTL freeze.
set height [expr {2.16 * round(sqrt($core_area / 1.5) / 2.16)}]
set width [expr {0.432 * floor($core_area / $height / 0.432)}]
if {[llength $level_core]} {
  lassign $level_core width height
  puts [format "floorplan: core given by the level, %.1f%% utilization" \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
}
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um" $cell_area $macro_area $width $height]

# The core sits 0.54 um inside the die on every side, so that the outer rows' rails and their via
# stacks stay clear of the pins on the die edge. The inset is two rows, ten sites, fifteen M1 tracks
# and a twentieth of the strap pitch, so rows, cells and straps keep their alignment. The next such
# step, 1.08 um, takes the die past the outline fixed at RTL freeze.
set inset 0.54
set die_width [expr {$width + 2 * $inset}]
set die_height [expr {$height + 2 * $inset}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$inset $inset [expr {$inset + $width}] [expr {$inset + $height}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# MACROS
# Instances are found by master and hierarchy, in index order.
proc find_macros {block master pattern count} {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count $master under $pattern, found [llength $names]"
  }
  return [lsort -dictionary $names]
}

proc signal_pins {db master} {
  set count 0
  foreach term [[$db findMaster $master] getMTerms] {
    if {[$term getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

# Soft blockage over the channel between two placed macros, west to east.
proc channel_blockage {block west east} {
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set left [[$block findInst $west] getBBox]
  set right [[$block findInst $east] getBBox]
  set bottom [expr {max([$left yMin], [$right yMin]) / $scale}]
  set top [expr {min([$left yMax], [$right yMax]) / $scale}]
  create_blockage -region "[expr {[$left xMax] / $scale}] $bottom [expr {[$right xMin] / $scale}] $top" -soft
}

set descriptors [find_macros $block fakeram_256x64 *walker* 8]
set headers [find_macros $block fakeram7_256x32 *walker* 2]
set frames [find_macros $block fakeram7_128x64 *frames* 2]
set ring [find_macros $block fakeram_256x128 *ring* 4]

# Channel widths allow 0.04 um of each pin's edge for its wires and hold buffers.
set descriptor_channel [expr {0.216 * ceil(2 * 0.04 * [signal_pins $db fakeram_256x64] / 0.216)}]
set header_channel [expr {0.216 * ceil(2 * 0.04 * [signal_pins $db fakeram7_256x32] / 0.216)}]
set ring_channel [expr {0.216 * ceil(0.04 * [signal_pins $db fakeram_256x128] / 0.216)}]
set frame_channel [expr {0.216 * ceil(0.04 * [signal_pins $db fakeram7_128x64] / 0.216)}]
set halo 2.16
set south_gap 30.24

# Macro rows lie on the M4 track pitch, so their pins stay on track. The south row and the frame
# stack start on the first 0.048 um step inside the core, and the ring ends on the last one.
set core_left $inset
set core_bottom [expr {0.048 * ceil($inset / 0.048)}]
set core_top [expr {0.048 * floor(($inset + $height) / 0.048)}]

# SOUTH ROW
# Pairs face their pins across a shared channel: MY on the left, R0 on the right.
# Channels shrink together, to half at most, when the core is too narrow for the row.
set channels [expr {4 * $descriptor_channel + $header_channel}]
set room [expr {$width - $south_gap - 8 * 16.72 - 2 * 8.36}]
if {$room < $channels} {
  if {$room < 0.5 * $channels} {
    error "core is too narrow for the south macro row"
  }
  set descriptor_channel [expr {0.216 * floor($descriptor_channel * $room / $channels / 0.216)}]
  set header_channel [expr {0.216 * floor($header_channel * $room / $channels / 0.216)}]
  puts "floorplan: south channels narrowed to $descriptor_channel and $header_channel um"
}
set pair_width [expr {2 * 16.72 + $descriptor_channel}]
set header_width [expr {2 * 8.36 + $header_channel}]
set west_width [expr {2 * $pair_width}]
set east_width [expr {2 * $pair_width + $header_width}]
set east_start [expr {$core_left + min($width / 2 + $south_gap / 2, $width - $east_width)}]
set west_start [expr {max($core_left, $east_start - $south_gap - $west_width)}]

set x $west_start
foreach {left right} $descriptors {
  if {$left eq [lindex $descriptors 4]} {
    set x $east_start
  }
  place_macro -macro_name $left -location "$x $core_bottom" -orientation MY
  place_macro -macro_name $right -location "[expr {$x + 16.72 + $descriptor_channel}] $core_bottom" -orientation R0
  channel_blockage $block $left $right
  set x [expr {$x + $pair_width}]
}
lassign $headers left right
place_macro -macro_name $left -location "$x $core_bottom" -orientation MY
place_macro -macro_name $right -location "[expr {$x + 8.36 + $header_channel}] $core_bottom" -orientation R0
channel_blockage $block $left $right

# STAGING RING
# Flush with the top of the core, each with its pin channel to the west.
set ring_top [expr {$core_top - 84}]
set x [expr {$core_left + $width - 4 * 16.72 - 3 * $ring_channel}]
set previous ""
foreach name $ring {
  place_macro -macro_name $name -location "$x $ring_top" -orientation R0
  if {$previous ne ""} {
    channel_blockage $block $previous $name
  }
  set previous $name
  set x [expr {$x + 16.72 + $ring_channel}]
}

# FRAME STACK
if {$level_frames eq "west"} {
  # Flush with the west side of the core above the south row, pins facing east. The two macros
  # stand 0.96 um (20 M4 tracks) apart: abutted, the wire from the upper macro's lowest pin (48 nm
  # above its edge) broke M4 spacing to the lower macro's obstruction in runs r15 and r18.
  set frame_gap 0.96
  set y [expr {0.048 * ceil(($core_bottom + 42 + $frame_channel) / 0.048)}]
  foreach name $frames {
    place_macro -macro_name $name -location "$core_left $y" -orientation MY
    set y [expr {$y + 21.6 + $frame_gap}]
  }
} else {
  # Side by side in the pocket between the south row and the ring, centred in its height on the M4
  # step, pins facing west, with a pin channel west of each. "pocket_east" puts them at the east
  # end of the pocket, under the ring's last macro, "pocket_west" under its first.
  set pocket_bottom [expr {$core_bottom + 42}]
  set y [expr {0.048 * round(($pocket_bottom + $ring_top - 21.6) / 2 / 0.048)}]
  if {$y - $pocket_bottom < 2 * $halo || $ring_top - $y - 21.6 < 2 * $halo} {
    error "the pocket under the ring is too low for the frame stack and its halos"
  }
  set ring_start [expr {$core_left + $width - 4 * 16.72 - 3 * $ring_channel}]
  if {$level_frames eq "pocket_east"} {
    set x [expr {$core_left + $width - 2 * 16.72 - $frame_channel}]
  } else {
    set x [expr {$ring_start + $frame_channel}]
  }
  foreach name $frames {
    place_macro -macro_name $name -location "$x $y" -orientation R0
    set x [expr {$x + 16.72 + $frame_channel}]
  }
  channel_blockage $block {*}$frames
}

# HALOS
set halo_dbu [expr {round($halo * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  }
}

# PINS
# Regions come from the placed macros, so that no pin stands over one. The constraints stay in the database.
set ring_west $die_width
set frame_top 0.0
set south_row {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      set ring_west [expr {min($ring_west, [$box xMin] / 1000.0)}]
    }
    fakeram7_128x64 {
      set frame_top [expr {max($frame_top, [$box yMax] / 1000.0)}]
    }
    default {
      lappend south_row [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
    }
  }
}

set gap_start 0.0
set gap_end 0.0
set previous_end $core_left
foreach span [lsort -real -index 0 $south_row] {
  lassign $span start end
  if {$start - $previous_end > $gap_end - $gap_start} {
    set gap_start $previous_end
    set gap_end $start
  }
  set previous_end $end
}

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set read_ports [ports_matching $block {m_axi_ar* m_axi_r*}]
set write_ports [ports_matching $block {m_axi_aw* m_axi_w* m_axi_b*}]
set west_ports [ports_matching $block {job_* cpl_*}]
set south_ports [ports_matching $block {reg_* cfg_clk cfg_rst_n core_clk core_rst_n scan_* test_mode}]

# North edge split by pin count, read channels first.
set north_start 10.0
set north_end [expr {$ring_west - 10.0}]
set north_split [expr {$north_start + ($north_end - $north_start) * [llength $read_ports] / ([llength $read_ports] + [llength $write_ports])}]

set_io_pin_constraint -pin_names $read_ports -region top:$north_start-$north_split
set_io_pin_constraint -pin_names $write_ports -region top:$north_split-$north_end
# The job and completion pins start above the frame stack, or above the south row where the stack
# stands in the pocket under the ring.
set west_bottom $frame_top
if {$level_frames ne "west"} {
  set west_bottom [expr {$core_bottom + 42}]
}
set_io_pin_constraint -pin_names $west_ports -region left:[expr {$west_bottom + 5.0}]-[expr {$die_height - 5.0}]
set_io_pin_constraint -pin_names $south_ports -region bottom:[expr {$gap_start + 4.0}]-[expr {$gap_end - 4.0}]
place_pins -hor_layers M4 -ver_layers M5

# ROOM UNDER THE READ PINS
# A level can keep a band of rows under the read channel's pins out of global placement
# (level_read_band, um deep). Legalization and repair still fill it, so the port buffers and the
# hold buffers of the read data stay beside their pins.
if {[info exists level_read_band] && $level_read_band > 0} {
  set band_top [expr {$inset + $height}]
  create_blockage -region "$north_start [expr {$band_top - $level_read_band}] $north_split $band_top" -soft
}

write_db $build/2_floorplan.odb
