set flow_input pdn
source flow/setup.tcl
source flow/scan.tcl
source flow/port_reset.tcl

set block [ord::get_db_block]

# first placement, with the lanes held in their regions
set place_density 0.62
global_placement -density $place_density -skip_io

# scan chains by location: chains 0 to 13 on core_clk, 14 and 15 on fab_clk
set spare_modules [expr {[info exists ::env(FLOW_SPARES)] ? $::env(FLOW_SPARES) : 0}]
stitch_scan_chains {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} fab_clk {14 15}} 1500 $spare_modules
buffer_scan_enable BUFx4_ASAP7_75t_L 32

# placement for timing
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement

# port buffers and electrical repair
buffer_ports -inputs -outputs
repair_design

# Spare modules, where the flow asks for them, stand over the placed logic, port buffers and repair
# buffers included, and are legalized with the rest. Their flops join the nearest chain and the tree.
if {$spare_modules} {
  source flow/spares.tcl
  file mkdir $results/reports
  insert_spares $spare_modules 3.0 4.0 $results/reports
  spare_dont_touch
}
join_regions
detailed_placement

# setup repair against ideal clocks
estimate_parasitics -placement
repair_timing -setup {*}[tool_options repair_timing_setup]
join_regions
detailed_placement
improve_placement
estimate_parasitics -placement

# reports
set reports $results/reports
file mkdir $reports
report_worst_slack -max -digits 1 > $reports/place_wns.rpt
report_tns -digits 1 >> $reports/place_wns.rpt
report_wns -digits 1 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $reports/place_worst.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/place_worst.rpt

set stall [get_cells -quiet {u_result.stall_q*}]
if {[llength $stall]} {
  report_checks -path_delay max -from $stall -group_path_count 10 -format end -digits 1 > $reports/place_stall.rpt
  report_checks -path_delay max -from $stall -digits 1 >> $reports/place_stall.rpt
}
set broadcast [get_cells -quiet {u_broadcast.root_*}]
if {[llength $broadcast]} {
  report_checks -path_delay max -from $broadcast -group_path_count 10 -format end -digits 1 > $reports/place_broadcast.rpt
  report_checks -path_delay max -from $broadcast -digits 1 >> $reports/place_broadcast.rpt
}
report_design_area > $reports/place_area.rpt
report_cell_usage >> $reports/place_area.rpt

write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
