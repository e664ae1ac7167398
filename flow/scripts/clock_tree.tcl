source flow/scripts/load.tcl
read_db $build/5_dpl.odb
read_sdc flow/constraints/cygnus_ser_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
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

# TREE
set buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
clock_tree_synthesis -buf_list $buffers -root_buf BUFx12f_ASAP7_75t_R \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 30 \
  -apply_ndr root_only -repair_clock_nets
detailed_placement

write_db $build/6_1_tree.odb
