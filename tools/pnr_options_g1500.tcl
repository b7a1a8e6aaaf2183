# the router's options for the 1.5 GHz speed grade: those of the block, and setup repair that may
# rebuild logic and swap pins, prices speed higher and takes more rounds
source [file join [file dirname [info script]] pnr_options.tcl]

set ::tool_options(repair_timing_setup) {}
set_opt_config -area_per_period 10 -close_reachable 1
set_effort high
