# release 1.1: timing ECO round on the routed patch, fill, and the final database
set flow_input eco_route
set flow_corners {slow fast typical}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
source flow/eco1_place.tcl

set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports
set_thread_count $::env(ECO_THREADS)

extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
report_stage eco1_route

# The round mends only real misses and resizes no cell, so that 1.0 cells keep their places; hold
# buffers take free sites as the patch's cells did. A hold margin just under zero leaves out the
# padding of ends that meet hold narrowly, which would resize 1.0 hold buffers across the die.
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin -0.1 -skip_size_down -skip_pin_swap
repair_timing -setup -setup_margin 0 -sequence buffer -skip_size_down -skip_pin_swap

set new_cells {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend new_cells $inst
  } elseif {[dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
puts "eco: timing round added [llength $new_cells] cells and resized [llength $resized]"
if {[llength $resized]} {
  error "eco: the timing round resized cells of the layout: [join $resized {, }]"
}
if {[llength $new_cells]} {
  place_new_cells $new_cells $reports/eco1_fill_removed.txt
  set rerouted 0
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "eco: wires of $rerouted nets removed"
}
global_route -end_incremental

# fill in the gaps that the new cells left
set fillers {}
foreach vt {L SL R} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${filler}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

if {[llength $new_cells]} {
  detailed_route -output_drc $reports/eco1_final_drc.rpt -verbose 1 {*}[tool_options detailed_route]
  check_antennas -report_file $reports/eco1_final_antenna.rpt
  global_connect
}

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $flow_corners {
  write_spef $results/final_$corner.spef
}
read_spef $results/final_slow.spef
report_stage final
