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
# Each attempt is a session of its own on the database written here. A prelude stands in for the
# router: on the attempts that RETRY_INJECT marks "pin" it leaves debris of an aborted pass (a net
# with a wire that the input does not hold) and stops with the message of a real DRT-1231 on a pin of
# a net that the ECO did not touch and that kept its wire, printed as the database holds it, with
# escaped brackets; on "other" it stops with a message that names no pin. A retry that went on from
# the failed session's state would keep the debris.
write_db $work/eco_input.odb
set prelude $work/prelude.tcl
set channel [open $prelude w]
puts $channel {
  set count_file $::env(RETRY_WORK)/sessions.txt
  set count 0
  if {[file exists $count_file]} {
    set count_channel [open $count_file]
    set count [string trim [read $count_channel]]
    close $count_channel
  }
  set count_channel [open $count_file w]
  puts $count_channel [incr count]
  close $count_channel
  set ::injection [lindex $::env(RETRY_INJECT) [expr {$count - 1}]]
  rename detailed_route router_detailed_route
  proc detailed_route {args} {
    if {$::injection eq "pin"} {
      set debris [odb::dbNet_create [ord::get_db_block] aborted_pass_debris]
      utl::error DRT 1231 {Pin r2\[0\]/D does not have access point}
    } elseif {$::injection eq "other"} {
      utl::error DRT 9999 "router stopped"
    }
    router_detailed_route {*}$args
  }
}
close $channel

proc run_sessions {name injections output args} {
  set ::env(RETRY_INJECT) $injections
  set ::env(ROUTE_PRELUDE) $::prelude
  set ::env(ROUTE_THREADS) 4
  file delete $::work/sessions.txt
  set failed [catch {route_in_sessions $::work/eco_input.odb $output $::work/$name 3 $args} result]
  unset ::env(ROUTE_PRELUDE) ::env(RETRY_INJECT)
  return [list $failed $result]
}

set n4 [$block findNet n4]
set kept [expr {[$n4 getWire] ne "NULL"}]
lassign [run_sessions retry pin $work/retried.odb -output_drc $work/retry_drc.rpt -droute_end_iter 5 -verbose 0] failed attempts
result retry_routes [expr {!$failed && $attempts == 2 && $kept}] "routed on attempt $attempts after one DRT-1231 on [$n4 getName]: $attempts"
set named {}
if {[file readable $work/retry/route_pins_2.txt]} {
  set channel [open $work/retry/route_pins_2.txt]
  set named [string trim [read $channel]]
  close $channel
}
result retry_names_pin [expr {$named eq {r2\[0\]/D}}] "pins whose nets the second attempt routes afresh: $named"

# The routed database, read on its own.
set routed_db [odb::dbDatabase_create]
set routed [expr {[file readable $work/retried.odb] ? [[odb::read_db $routed_db $work/retried.odb] getChip] : "NULL"}]
set unrouted {}
set debris 1
if {$routed ne "NULL"} {
  set routed_block [$routed getBlock]
  foreach net [$routed_block getNets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  set debris [expr {[$routed_block findNet aborted_pass_debris] ne "NULL"}]
}
result retry_all_routed [expr {$routed ne "NULL" && ![llength $unrouted]}] "nets without a wire: $unrouted"
result retry_fresh_session [expr {!$debris}] "the routed database holds the aborted attempt's debris: $debris"
set markers -1
if {[file exists $work/retry_drc.rpt]} {
  set channel [open $work/retry_drc.rpt]
  set markers [regexp -all {violation type} [read $channel]]
  close $channel
}
result retry_clean [expr {$markers == 0}] "$markers router markers"

lassign [run_sessions needs_pin other $work/other.odb -droute_end_iter 5 -verbose 0] failed message
result retry_needs_pin $failed "a failure that names no pin stops the route: $message"

lassign [run_sessions gives_up {pin pin pin} $work/gives_up.odb -droute_end_iter 5 -verbose 0] failed message
result retry_gives_up $failed "a pin named again after its net was routed afresh stops the route: $message"

# PORT NETS
# With the design's driving cell and load at the ports and a limit of 1 ps, every port net is over it. Each gets a buffer next to its port: an input's
# loads move to the buffer, an output's driver keeps its other loads and drives the buffer.
foreach group {INVBUF SIMPLE SEQ} release {220122 211120 220123} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_TT_nldm_${release}.lib*]
}
create_clock -name clk -period 1000 [get_ports clk]
set_input_delay 0 -clock clk [get_ports {a b}]
set_output_delay 0 -clock clk [get_ports {y z}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_max_transition 1 [current_design]
source $platform/setRC.tcl
estimate_parasitics -placement
set over [over_limit_pins]
set port_nets [lsort -unique [lmap pin $over {expr {[$block findBTerm $pin] ne "NULL" ? $pin : [get_full_name [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $pin]]]]}}]]
set buffers [buffer_port_nets $block $over [dict create clk {}] BUFx4f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
foreach port {a y} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  lassign [$bterm getFirstPinLocation] found px py
  set iterms [$net getITerms]
  set buffer [expr {[llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "NULL"}]
  set near 0
  set wired 0
  if {$buffer ne "NULL" && [[$buffer getMaster] getName] eq "BUFx4f_ASAP7_75t_R"} {
    lassign [$buffer getLocation] bx by
    set near [expr {hypot($bx - $px, $by - $py) / $dbu < 3.0}]
    set other [[$buffer findITerm [expr {$port eq "a" ? "Y" : "A"}]] getNet]
    if {$port eq "a"} {
      set wired [expr {[[[$block findInst u1] findITerm A] getNet] eq $other}]
    } else {
      set wired [expr {[[[$block findInst u5] findITerm Y] getNet] eq $other}]
    }
  }
  result port_buffered_$port [expr {$near && $wired}] "port $port: net [$net getName] of [llength $iterms] pins, buffer near the port $near, wired $wired"
}
result port_over [expr {[llength $port_nets] >= 2 && [llength $buffers] >= 2}] "over the limit: $over; buffers added: $buffers"
result port_clock_kept [expr {[llength [[[$block findBTerm clk] getNet] getITerms]] == 2}] "the clock port's net keeps its two flops"

puts "route retry: $failures failed"
exit [expr {$failures > 0}]
