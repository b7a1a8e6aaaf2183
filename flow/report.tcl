# timing and clock reports of a stage, at every corner that the stage loaded
proc report_stage {stage} {
  set reports $::results/reports
  file mkdir $reports
  set summary [open $reports/${stage}_summary.rpt w]

  foreach corner $::flow_corners {
    foreach {side option} {setup -max hold -min} {
      set path [lindex [find_timing_paths -path_delay [string range $option 1 end] -corner $corner -sort_by_slack -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
      puts $summary [format "%-8s %-6s worst %8s ps" $corner $side $slack]
    }
  }

  # insertion and skew over every sink of each clock, registers and SRAM clock pins alike
  foreach clock {core_clk fab_clk} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts $summary [format "%s: %d sinks, late arrival with derate %.1f to %.1f ps, mean %.1f, spread %.1f ps" \
      $clock $count [lindex $arrivals 0] [lindex $arrivals end] $mean [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
  }
  close $summary
  report_tns -max -digits 1 >> $reports/${stage}_summary.rpt
  report_tns -min -digits 1 >> $reports/${stage}_summary.rpt

  set latency $reports/${stage}_clocks.rpt
  file delete $latency
  foreach corner $::flow_corners {
    report_clock_latency -corner $corner -digits 1 >> $latency
    report_clock_skew -corner $corner -digits 1 >> $latency
  }

  report_checks -path_delay max -group_path_count 20 -format end -digits 1 -corner slow > $reports/${stage}_worst.rpt
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 -corner slow >> $reports/${stage}_worst.rpt
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 -corner fast > $reports/${stage}_hold.rpt
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 -corner fast >> $reports/${stage}_hold.rpt

  # stall and broadcast paths, apart from the rest
  foreach {name pattern} {stall u_result.stall_q* broadcast u_broadcast.root_*} {
    set cells [get_cells -quiet $pattern]
    if {[llength $cells]} {
      report_checks -path_delay max -from $cells -group_path_count 10 -format end -digits 1 -corner slow > $reports/${stage}_$name.rpt
      report_checks -path_delay max -from $cells -digits 1 -corner slow >> $reports/${stage}_$name.rpt
    }
  }

  report_design_area > $reports/${stage}_area.rpt
  report_cell_usage >> $reports/${stage}_area.rpt
}
