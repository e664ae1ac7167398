source flow/scripts/load.tcl
read_db $build/3_pdn.odb
read_sdc flow/constraints/cygnus_ser_func.sdc
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# PLACEMENT
global_placement -skip_io -density 0.60
place_pins -hor_layers M4 -ver_layers M5
global_placement -timing_driven -density 0.60

source flow/scripts/scan_stitch.tcl
global_connect

write_db $build/4_gpl.odb
