# LEVEL SETTINGS: cygnus_ser, the first stepping
# Read by flow/scripts/load.tcl, so that every stage of the flow takes its constraints, floorplan and
# repair aims from the level it builds (the plan, Floorplan, and the plan, The compact derivative).

# Constraints by mode, func first.
set level_sdc {flow/constraints/cygnus_ser_func.sdc flow/constraints/cygnus_ser_shift.sdc}

# The netlist that the floorplan reads: the level's own synthesis.
set level_synth $build/synth/1_2_yosys.v

# FLOORPLAN
# The core is sized for this utilization, macros included, at 3:2 on the row and track grid.
set level_utilization 0.52
# An outline given as core width and height in um takes the place of the utilization when set.
set level_core {}
# The frame stack stands on the west edge above the south row ("west"), or side by side in the
# pocket under the ring ("pocket").
set level_frames west
# The CI floorplan check holds every input pin within this distance of a standard-cell site.
set level_pin_reach 50
# Starting utilization that the CI floorplan check holds within 1%.
set level_start_utilization 52.0

# CLOCK TREE
# Branch points with a buffer wherever a branch is longer than 20 um. With the builder's default the
# root of each frame slot's gated tree drove sixteen tree buffers over 43 um, and routed, frame slot
# 1's read 80.4 ps at SS against the 60 ps clock limit (run r34).
set level_tree_args {-branching_point_buffers_distance 20}
# A clock port's trunk longer than this (um) gets a repeater halfway; empty for none.
set level_trunk_length {}

# PLACEMENT AND REPAIR
set level_density 0.60
# Further options of the timing-driven global placement.
set level_place_args {}
# Global route repairs transitions this share below the data transition limit, and hold this
# much above the hold uncertainty.
set level_slew_margin 30
set level_hold_margin 14
# Repair may buffer the nets from the input ports to their port buffers.
set level_keep_port_nets 0
# The second stepping's routed rounds leave this level's clock tree as it is. Its own rounds split
# a clock load over the limit (ROUND_OWN_TREE in eco/eco_route.tcl).
set level_split_clock_loads 0
