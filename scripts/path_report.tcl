# stall and broadcast paths, reported apart from the rest, at the slow corner in the func mode
source [file dirname [info script]]/timing_setup.tcl

set report_file $::env(PATH_REPORT)
set count 10
set failures {}
set lines {}

proc out {text} {
  lappend ::lines $text
  puts $text
}

proc path_row {path} {
  return [format "  %9.1f  %-52s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# worst paths of one selection, sorted by slack; an empty selection or a negative slack is a failure
proc list_paths {title paths} {
  out ""
  out $title
  out [format "  %9s  %-52s %s" "slack ps" startpoint endpoint]
  if {![llength $paths]} {
    out "  (no path)"
    lappend ::failures "no path in: $title"
    return
  }
  foreach path $paths {
    out [path_row $path]
    if {[get_property $path slack] < 0} {
      lappend ::failures "negative slack in: $title"
    }
  }
}

proc by_slack {paths limit} {
  set keyed [lmap path $paths { list [get_property $path slack] $path }]
  return [lmap entry [lrange [lsort -real -index 0 $keyed] 0 [expr {$limit - 1}]] { lindex $entry 1 }]
}

proc worst_into {from cells} {
  if {![llength $cells]} {
    return {}
  }
  return [find_timing_paths -from $from -to $cells -path_delay max -group_path_count 1]
}

# brackets of generate blocks are literal in these names
proc cells_matching {pattern} {
  return [get_cells -quiet [string map {[ \\[ ] \\]} $pattern]]
}

set stall [get_cells -quiet {u_result.stall_q*}]
set roots [get_cells -quiet {u_broadcast.root_*}]
set lane_inputs [get_cells -quiet {u_broadcast.lane_*}]
set lanes [llength [get_cells -quiet {u_broadcast.lane_valid*}]]
out "Database [file tail $database] at SS in the func mode, parasitics $parasitics, setup checks"
out "[llength $stall] stall register, [llength $roots] broadcast root registers, [llength $lane_inputs] lane input registers, $lanes lanes"
if {[llength $stall] != 1 || ![llength $roots] || !$lanes} {
  lappend failures "stall or broadcast registers not found"
}

if {![llength $failures]} {
  group_path -name stall -from $stall
  group_path -name broadcast -from $roots -to $lane_inputs

  list_paths "Stall paths from u_result.stall_q, worst $count" \
    [find_timing_paths -path_group stall -path_delay max -group_path_count $count]

  set units {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend units "g_lane\[$lane\]"
  }
  lappend units u_broadcast u_buffer u_control
  set worst {}
  foreach unit $units {
    set paths [worst_into $stall [cells_matching "$unit.*"]]
    if {![llength $paths]} {
      lappend failures "no stall path into $unit"
      out "  $unit: no stall path"
      continue
    }
    lappend worst {*}$paths
  }
  list_paths "Worst stall path into each lane, the broadcast pipeline, the buffer and control" $worst

  list_paths "Broadcast paths from the root registers to the lane input registers, worst $count" \
    [find_timing_paths -path_group broadcast -path_delay max -group_path_count $count]

  set worst {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set inputs {}
    foreach name {valid first last ref} {
      set inputs [concat $inputs [cells_matching "u_broadcast.lane_$name\[$lane\]*"]]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
      set inputs [concat $inputs [cells_matching "u_broadcast.lane_sample\[[expr {8 * $lane + $bit}]\]*"]]
    }
    set paths [worst_into $roots $inputs]
    if {![llength $paths]} {
      lappend failures "no broadcast path into lane $lane"
      out "  lane $lane: no broadcast path"
      continue
    }
    lappend worst {*}$paths
  }
  list_paths "Worst broadcast path into each lane" $worst

  set others [lsearch -all -inline -not -regexp [sta::path_group_names] {^(stall|broadcast|unconstrained)$}]
  list_paths "Other paths, worst $count over the groups [join $others {, }]" \
    [by_slack [find_timing_paths -path_group $others -path_delay max -group_path_count $count] $count]

  out ""
  out "Worst stall path"
  with_output_to_variable text { report_checks -path_group stall -path_delay max -fields {fanout cap slew} -digits 1 }
  out $text
  out "Worst broadcast path"
  with_output_to_variable text { report_checks -path_group broadcast -path_delay max -fields {fanout cap slew} -digits 1 }
  out $text
}

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle

if {[llength $failures]} {
  puts "FAIL path_report: [join [lsort -unique $failures] {; }]"
  exit 1
}
puts "PASS path_report: every group has paths and none has negative slack, report in $report_file"
