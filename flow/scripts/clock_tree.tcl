source flow/scripts/load.tcl
read_db $build/5_dpl.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, which fits M2. The tree routes on M5 to M7.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own. Their clock pins come off here and go back
# on the register tree after it is built, by the net name kept as a property.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    odb::dbStringProperty_create $inst clock_net [[$pin getNet] getName]
    $pin disconnect
  }
}

# CLOCK GATES
# Synthesis maps every gate to ICGx1 RVT, which then drives a whole subtree's root. ICGx4 SLVT takes
# about 100 ps off the gated branches, and with them the delay buffers that balance the others.
set gate_master [$db findMaster ICGx4_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# TREE
# SLVT buffers took the mean insertion at SS from 417 to 359 ps at this stage in run r16. They are
# about 2% of the cells.
set buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -distance_between_buffers 60 -apply_ndr root_only -repair_clock_nets {*}$level_tree_args

# WIDE BRANCH POINTS
# Below each frame slot's clock gate, one BUFx12f drives sixteen BUFx12f over about 25 x 55 um.
# The placement estimate gave 39 ps at their inputs; routed, they read 103 ps at SS in run r18,
# over the 100 ps limit and the second stepping's 75 ps. The input slew there follows the driver,
# so a tree buffer that drives twelve tree cells or more becomes a BUFx24.
set wide_master [$db findMaster BUFx24_ASAP7_75t_SL]
set widened 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set tree_loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match {BUF*} [[[$iterm getInst] getMaster] getName]]} {
      incr tree_loads
    }
  }
  if {$tree_loads >= 12} {
    $inst swapMaster $wide_master
    incr widened
  }
}
puts "clock tree: $widened branch drivers widened to BUFx24"

# LONG TREE WIRES
# A tree buffer farther than 60 um from its driver gets a repeater halfway. On the netlist of RTL
# cab746f the fetch unit's extract clock drove four of its twelve leaf drivers 75 to 85 um away,
# 86 to 90 ps at their inputs by the placement estimate.
set dbu [$block getDbUnitsPerMicron]
set repeaters 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  lassign [$output getAvgXY] found x0 y0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match {BUF*} [[$load getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x1 y1
    if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > 60.0} {
      set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$net getName] -load_pins [list [$load getName]/A] \
        -location $location -buffer_name tree_repeater -net_name tree_repeater_net
      incr repeaters
    }
  }
}
puts "clock tree: $repeaters repeaters on tree wires over 60 um"

# CLOCK TRUNKS
# A level may ask for a repeater halfway along each clock port's trunk to a tree root farther than
# its trunk length: on the compact's placement the core_clk port buffer drove its root 87 um away,
# and the root's input read 95 ps at the trial global route.
if {$level_trunk_length ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  foreach port {core_clk cfg_clk} {
    set net [[$block findInst port_buffer_$port] findITerm Y]
    set net [$net getNet]
    lassign [[[$block findInst port_buffer_$port] findITerm Y] getAvgXY] found x0 y0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      lassign [$iterm getAvgXY] found x1 y1
      if {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu) > $level_trunk_length} {
        set location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -net [$net getName] -load_pins [list [$inst getName]/A] \
          -location $location -buffer_name trunk_$port -net_name trunk_net_$port
        puts "clock tree: repeater on the $port trunk to [$inst getName] at $location"
      }
    }
  }
}
detailed_placement

write_db $build/6_1_tree.odb
