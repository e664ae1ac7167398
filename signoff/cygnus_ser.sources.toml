# Written by flow/scripts/power_sources.tcl from the final database.
