set flow_input cts
set flow_corners {slow fast typical}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
source flow/port_reset.tcl

set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports
set_thread_count 8

# global route
# A quarter of M2 and M3 is held back for pin access, as the platform holds back on every layer.
# Above them little is needed: with the platform's quarter there too, 183 edges overflowed
# at the north-east corner of the SRAM row, where M6 alone runs east over the macros.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5-M7 0.05
global_route -congestion_report_file $reports/route_congestion.rpt -verbose

# repair on global routes, then the routes of what moved
estimate_parasitics -global_routing
global_route -start_incremental
repair_electrical
repair_timing -setup {*}[tool_options repair_timing_setup] -skip_last_gasp
repair_timing -hold -skip_pin_swap -hold_margin 15
join_regions
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_stage global_route

# ASAP7 has no antenna rules, so the check is expected to find nothing
check_antennas -report_file $reports/route_antenna.rpt

# Filler and decap cells go in before the detailed route: placed after it, decaps broke spacing to wires.
set fillers {}
foreach vt {L SL R} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${filler}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# stack cuts beside the cells' own V1 cuts
source flow/grid_v1.tcl
trim_grid_v1

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1 {*}[tool_options detailed_route]
check_antennas -report_file $reports/route_antenna.rpt

write_db $results/route.odb
write_def $results/route.def
write_verilog $results/route.v

# timing on extracted wires
# ASAP7 has one set of extraction rules, so the corners' files hold the same extraction.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $flow_corners {
  write_spef $results/route_$corner.spef
}
read_spef $results/route_slow.spef
report_stage route
