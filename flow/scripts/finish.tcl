source flow/scripts/load.tcl
# Each level finishes its last routed round's database (FINISH_INPUT), the second stepping its
# route clean-up's.
set finish_input $build/8_repair.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set finish_input $::env(FINISH_INPUT)
}
read_db $finish_input

# FILL
# Plain fillers only. Decaps placed after routing can break spacing to the signal wires.
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# PORT NET NAMES
# The port buffers of global placement leave an output port on a new net and its old name on the
# driver's side. A netlist names a port's net after the port, so the two names are swapped here, or
# the written netlist would join the buffer's input to its output.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if {$net eq "NULL" || [$net getName] eq $name} {
    continue
  }
  set driver_side [$block findNet $name]
  if {$driver_side ne "NULL"} {
    $driver_side rename port_drive_[regsub -all {[^A-Za-z0-9]+} $name _]
  }
  $net rename $name
}

# HAND-OFF VIEWS
file mkdir $build/final
write_db $build/final/6_final.odb
write_def $build/final/6_final.def
write_verilog $build/final/6_final.v
write_verilog -include_pwr_gnd $build/final/6_final_pg.v
