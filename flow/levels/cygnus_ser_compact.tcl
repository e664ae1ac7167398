# LEVEL SETTINGS: cygnus_ser_compact, the compact derivative
# Read by flow/scripts/load.tcl. The same frozen RTL as the first stepping on a 3:2 die of at most
# 38,600 um2, with the second stepping's correlation limits from the start (the plan, The compact
# derivative).

# Constraints by mode, func first: the second stepping's (10 ps hold uncertainty, 75 ps data
# transition), in the level's own files.
set level_sdc {flow/constraints/cygnus_ser_compact_func.sdc flow/constraints/cygnus_ser_compact_shift.sdc}

# The floorplan reads the first stepping's synthesized netlist.
set level_synth build/cygnus_ser/synth/1_2_yosys.v

# FLOORPLAN
# The outline is fixed: a core of 552 sites of 0.432 um by 74 steps of 2.16 um, so that the die with
# its 0.54 um inset is 239.544 x 160.920 um (38,547 um2, width over height 1.4886).
set level_utilization 0.58
set level_core {238.464 159.84}
set level_frames pocket_east
if {[info exists ::env(FLOW_FRAMES)]} {
  set level_frames $::env(FLOW_FRAMES)
}
set level_pin_reach 40
# Rows under the read channel's pins kept out of global placement (um). In run r34 those rows were
# 86 to 100% full after clock repair, and global route pushed the read data's hold buffers 10 to
# 20 um along them and routed the chains round the full band.
set level_read_band 4.32
set level_start_utilization 58.0

# CLOCK TREE
# Branch points with a buffer wherever a branch is longer than 20 um. With the builder's default the
# fetch unit's gated tree had one level fewer than the first stepping's, and its root drove sixteen
# buffers over 75 x 38 um, 193 ps at their inputs at the trial global route.
set level_tree_args {-branching_point_buffers_distance 20}
if {[info exists ::env(FLOW_TREE_ARGS)]} {
  set level_tree_args $::env(FLOW_TREE_ARGS)
}
set level_trunk_length 40

# PLACEMENT AND REPAIR
# At 0.66 the netlist of RTL cab746f ran on to 0.099 overflow at twice the wire length instead of
# reverting to an iteration near 0.18, and the clock repair's legalization failed (run r34). At 0.70
# it reverts at 0.182 with the least TNS of the densities tried.
set level_density 0.70
if {[info exists ::env(FLOW_DENSITY)]} {
  set level_density $::env(FLOW_DENSITY)
}
set level_place_args {}
if {[info exists ::env(FLOW_PLACE_ARGS)]} {
  set level_place_args $::env(FLOW_PLACE_ARGS)
}
# 20% under the 75 ps limit is 60 ps; hold is repaired 9 ps above the 10 ps uncertainty, the same
# 19 ps over a zero-uncertainty check as the first stepping's 14 ps above 5 ps.
set level_slew_margin 20
set level_hold_margin 9
# With no ECO after it, each input port keeps its port buffer as its only load, with any hold
# buffer after it.
set level_keep_port_nets 1
# With no frozen tree, the routed rounds split a clock load over the limit as they split a data load
# (run r30: a leaf of the ungated registers' tree 150 um from its driver read 77.7 ps).
set level_split_clock_loads 1
