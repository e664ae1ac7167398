# SECOND STEPPING
# The base's repair stage runs again on a copy of the base's last routed database (ECO_BASE_ODB),
# with the second stepping's constraints. The SRAM clock trim stays off, because the clock tree is kept as
# placed: Vt, sizes and buffers change only on data nets. Buffers follow in eco/eco_route.tcl.
set ::env(REPAIR_INPUT) $::env(ECO_BASE_ODB)
set ::env(REPAIR_OUTPUT) $::env(FLOW_BUILD)/8_vt.odb
set ::env(REPAIR_SDC) eco/cygnus_ser_eco_func.sdc
set ::env(REPAIR_REPORTS) $::env(FLOW_BUILD)/reports
set ::env(REPAIR_TRIM) 0
source flow/scripts/route_repair.tcl
