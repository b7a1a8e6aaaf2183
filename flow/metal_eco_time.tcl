# the metal-only ECO's final layout timed as the flow times its own: netlist, extraction and the stage reports
set flow_input final
set flow_corners {slow fast typical}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
set_thread_count 8

write_verilog $results/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $flow_corners {
  write_spef $results/final_$corner.spef
}
read_spef $results/final_slow.spef
report_stage final
