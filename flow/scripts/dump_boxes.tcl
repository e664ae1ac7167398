read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# INSTANCES BY UNIT
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[$master getType] ne "CORE"} {
    continue
  } else {
    set name [$inst getName]
    set group logic
    if {[string first "." $name] > 0} {
      set group [lindex [split $name "."] 0]
    }
  }
  set box [$inst getBBox]
  puts $out "$group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
