# DETAILED ROUTE, ONE ATTEMPT
# Runs in a session of its own (see route_in_sessions in eco/eco_access.tcl). Reads ROUTE_INPUT,
# the round's database with its global route and with the changed nets' wires removed; removes the
# wires of the nets of the pins listed in ROUTE_PINS, one a line, which earlier attempts' routers
# named in DRT-1231; routes with the arguments in ROUTE_ARGS and writes ROUTE_OUTPUT. When the
# router stops with DRT-1231 the pins that it names are written to ROUTE_FAILED and the session
# exits with status 3; any other failure exits with status 1.
# ROUTE_PRELUDE, when set, is sourced after the database is read: the route test uses it to stand in
# for the router.
source eco/eco_access.tcl
read_db $::env(ROUTE_INPUT)
set block [ord::get_db_block]
if {[info exists ::env(ROUTE_PRELUDE)]} {
  source $::env(ROUTE_PRELUDE)
}

set channel [open $::env(ROUTE_PINS)]
set pins [split [string trim [read $channel]] "\n"]
close $channel
foreach pin $pins {
  set net [[pin_iterm $block $pin] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "detail route: $pin was named by an earlier attempt, net [$net getName] is routed afresh"
}

# Every net that the router is to route needs its global route, which the database holds.
set unrouted 0
set without_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr unrouted
  if {![llength [$net getGuides]]} {
    lappend without_guides [$net getName]
  }
}
if {[llength $without_guides]} {
  puts "detail route: [llength $without_guides] nets to route have no global route: [lrange $without_guides 0 9]"
  exit 1
}
puts "detail route: [llength $pins] pins named before, $unrouted nets to route"

set_routing_layers -signal M2-M7 -clock M5-M7
set_thread_count [expr {[info exists ::env(ROUTE_THREADS)] ? $::env(ROUTE_THREADS) : 8}]
utl::teeStringBegin
set failed [catch {detailed_route {*}$::env(ROUTE_ARGS)} message]
set messages [utl::teeStringEnd]
if {$failed} {
  set named [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $messages] {set pin}]]
  puts "detail route: the router stopped: $message"
  if {![llength $named]} {
    exit 1
  }
  set channel [open $::env(ROUTE_FAILED) w]
  puts $channel [join $named "\n"]
  close $channel
  exit 3
}
write_db $::env(ROUTE_OUTPUT)
