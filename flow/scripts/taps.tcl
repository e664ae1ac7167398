source flow/scripts/load.tcl
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# TAPS
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 \
  -halo_width_y 2.16

# ROWS WITHOUT TAPS
# A row beside a macro can be too short for a tap; it is removed, so no cell lands out of reach of one.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
    lappend taps [$inst getBBox]
  }
}
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  foreach tap $taps {
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "taps: [llength $taps] cells, $removed rows without a tap removed"

write_db $build/3_taps.odb
