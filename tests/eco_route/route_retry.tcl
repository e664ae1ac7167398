source eco/eco_access.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set work $::env(RETRY_WORK)
file mkdir $work
set failures 0

proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name $detail"
  } else {
    puts "FAIL $name $detail"
    incr ::failures
  }
}

# ROUTED BLOCK
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef tests/eco_route/blocked_cell.lef
read_verilog tests/eco_route/route_retry.v
link_design route_retry
initialize_floorplan -die_area "0 0 12 12" -core_area "1 1 11 11" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
set block [ord::get_db_block]
set rows [$block getRows]
set column 0
foreach name {u1 u2 r1 u3 u4 {r2\[0\]} u5 u6} {
  set row [lindex $rows [expr {4 + 2 * ($column % 4)}]]
  lassign [$row getOrigin] x y
  set inst [$block findInst $name]
  $inst setLocation [expr {$x + (20 + 60 * ($column / 4)) * [[$row getSite] getWidth]}] $y
  $inst setOrient [$row getOrient]
  $inst setPlacementStatus PLACED
  incr column
}
detailed_placement
check_placement -verbose
set_routing_layers -signal M2-M7
set_thread_count 4
global_route
detailed_route -droute_end_iter 5 -verbose 0
write_db $work/routed.odb

# PIN ACCESS CHECK
set clean [blocked_pins $work/routed.odb $work/access_clean.txt]
result access_clean [expr {[llength $clean] == 0}] "[llength $clean] pins without access on the routed block"

set u3 [$block findInst u3]
# A cell of the test's own LEF whose input is covered by obstructions on M1, V1 and M2 has no
# access point.
set blocked_cell [odb::dbInst_create $block [[ord::get_db] findMaster BLOCKEDx1] blocked_cell]
lassign [$u3 getLocation] x y
$blocked_cell setLocation [expr {$x + 40 * [[[lindex $rows 0] getSite] getWidth]}] $y
$blocked_cell setOrient [$u3 getOrient]
$blocked_cell setPlacementStatus PLACED
[$blocked_cell findITerm A] connect [$block findNet n1]
write_db $work/shielded.odb
[$blocked_cell findITerm A] disconnect
odb::dbInst_destroy $blocked_cell
set shielded [blocked_pins $work/shielded.odb $work/access_shielded.txt]
result access_blocked [expr {"blocked_cell/A" in $shielded}] "pins without access on a cell with covered pins: $shielded"

# ECO
global_route -start_incremental
set n3 [$block findNet n3]
set n5 [odb::dbNet_create $block n5]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco_buffer]
[$buffer findITerm A] connect $n3
[$buffer findITerm Y] connect $n5
set u6_input [[$block findInst u6] findITerm A]
$u6_input disconnect
$u6_input connect $n5
lassign [[$block findInst u6] getLocation] x y
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
foreach inst [$block getInsts] {
  if {$inst ne $buffer} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
odb::dbWire_destroy [$n3 getWire]
global_route -end_incremental

# RETRY
# The router is made to fail once, with the message of a real DRT-1231, on a pin of a net that the
# ECO did not touch and that kept its wire. The router prints the database's name, with escaped
# brackets.
rename detailed_route router_detailed_route
set ::injections {}
proc detailed_route {args} {
  set injection [lindex $::injections 0]
  set ::injections [lrange $::injections 1 end]
  if {$injection eq "pin"} {
    utl::error DRT 1231 {Pin r2\[0\]/D does not have access point}
  } elseif {$injection eq "other"} {
    utl::error DRT 9999 "router stopped"
  }
  router_detailed_route {*}$args
}

set n4 [$block findNet n4]
set kept [expr {[$n4 getWire] ne "NULL"}]
set ::injections {pin}
set failed [catch {route_with_retry $block 3 -output_drc $work/retry_drc.rpt -droute_end_iter 5 -verbose 0} attempts]
result retry_routes [expr {!$failed && $attempts == 2 && $kept}] "routed on attempt $attempts after one DRT-1231 on [$n4 getName]"
set unrouted {}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
result retry_all_routed [expr {![llength $unrouted]}] "nets without a wire: $unrouted"
set markers 0
if {[file exists $work/retry_drc.rpt]} {
  set channel [open $work/retry_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
result retry_clean [expr {$markers == 0}] "$markers router markers"

set ::injections {other}
set failed [catch {route_with_retry $block 3 -droute_end_iter 5 -verbose 0} message]
result retry_needs_pin $failed "a failure that names no pin stops the route: $message"

set ::injections {pin pin pin}
set failed [catch {route_with_retry $block 3 -droute_end_iter 5 -verbose 0} message]
result retry_gives_up $failed "three failures stop the route: $message"

puts "route retry: $failures failed"
exit [expr {$failures > 0}]
