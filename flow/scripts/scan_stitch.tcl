# CLOCK DOMAINS
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set input "NULL"
    foreach candidate [$driver getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {CLK A}} {
        set input $candidate
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return ""
}

# CHAINS
# A chain runs up the left half of its column and back down the right half, so both ends lie near the south pins.
proc chain_order {flops} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach entry [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]] {
    lappend order [lindex $entry 2]
  }
  foreach entry [lsort -integer -decreasing -index 1 [lrange $placed $half end]] {
    lappend order [lindex $entry 2]
  }
  return $order
}

proc stitch {block order index} {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The output leaves its tie cell, which goes too once it drives nothing else.
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $previous
  if {$tie ne "NULL" && [llength [$tie getBTerms]] == 0 && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tie
  }
}

# STITCHING
# Eight chains of equal length on core_clk, in columns across the die, and one on cfg_clk.
set core_flops {}
set cfg_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_port [$inst findITerm CLK]] {
    core_clk {
      lappend core_flops $inst
    }
    cfg_clk {
      lappend cfg_flops $inst
    }
    default {
      error "scan flop [$inst getName] has no clock port"
    }
  }
}

set columns {}
foreach inst $core_flops {
  lappend columns [list [lindex [$inst getLocation] 0] $inst]
}
set columns [lsort -integer -index 0 $columns]
set start 0
for {set index 0} {$index < 8} {incr index} {
  set end [expr {([llength $columns] * ($index + 1)) / 8}]
  set flops {}
  foreach entry [lrange $columns $start [expr {$end - 1}]] {
    lappend flops [lindex $entry 1]
  }
  stitch $block [chain_order $flops] $index
  puts "scan chain $index: [llength $flops] flops on core_clk"
  set start $end
}
stitch $block [chain_order $cfg_flops] 8
puts "scan chain 8: [llength $cfg_flops] flops on cfg_clk"
