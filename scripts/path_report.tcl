# stall and broadcast paths, reported apart from the rest, in the func mode with setup at SS and hold at FF
set ::env(CHECK_CORNERS) "SS FF"

# The router's timer by default has the inputs of a gate that share one net switch together, and the
# sign-off timer takes them one at a time. On the 1.0 layout that put 5.4 ps on one gate and read the
# worst setup slack at SS 2.2 ps low, so the router's setting for it comes from a file of the tools.
set timer_settings [expr {[info exists ::env(CHECK_TIMER_SETTINGS)] ? $::env(CHECK_TIMER_SETTINGS) : ""}]
if {$timer_settings ne ""} {
  if {![file readable $timer_settings]} {
    puts "FAIL path_report: timer settings $timer_settings are missing"
    exit 1
  }
  source $timer_settings
}

source [file dirname [info script]]/timing_setup.tcl

set report_file $::env(PATH_REPORT)
set origin [expr {[info exists ::env(PATH_PARASITICS_ORIGIN)] ? $::env(PATH_PARASITICS_ORIGIN) : "origin not given"}]
set count 10
set failures {}
set lines {}

proc out {text} {
  lappend ::lines $text
}

proc fail {text} {
  lappend ::failures $text
}

proc slack_text {path} {
  return [format %.1f [get_property $path slack]]
}

# setup at SS, hold at FF
proc check_side {check} {
  return [expr {$check eq "setup" ? {-path_delay max -scenes SS} : {-path_delay min -scenes FF}}]
}

proc corner_of {check} {
  return [expr {$check eq "setup" ? "SS" : "FF"}]
}

proc by_slack {paths} {
  return [lmap entry [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] { lindex $entry 1 }]
}

# A register's output also feeds the next flop of its scan chain. Those hops are listed on
# their own, so the stall and broadcast figures are those of the function alone.
proc scan_hop {path} {
  return [string match */SI [get_full_name [get_property $path endpoint]]]
}

proc data_pins {cells} {
  return [get_pins -quiet -of_objects $cells -filter "direction == input && name != SI && name != SE"]
}

# brackets of generate blocks are literal in these names
proc cells_matching {pattern} {
  return [get_cells -quiet [string map {[ \\[ ] \\]} $pattern]]
}

# the worst path of one group, checked for presence and sign; empty when it has none
proc worst {check title arguments} {
  set paths [by_slack [find_timing_paths {*}$arguments {*}[check_side $check] -group_path_count 1]]
  if {![llength $paths]} {
    fail "no $check path in: $title"
    return ""
  }
  set path [lindex $paths 0]
  if {[get_property $path slack] < 0} {
    fail "negative $check slack in: $title"
  }
  return $path
}

proc list_paths {check title paths} {
  out ""
  out "$title, $check at [corner_of $check]"
  out [format "  %9s  %-54s %s" "slack ps" startpoint endpoint]
  if {![llength $paths]} {
    out "  (no path)"
    fail "no $check path in: $title"
    return
  }
  foreach path $paths {
    out [format "  %9s  %-54s %s" [slack_text $path] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {[get_property $path slack] < 0} {
      fail "negative $check slack in: $title"
    }
  }
}

# worst paths of a path group without its scan hops, of which there is at most one per startpoint
proc group_paths {check group starts} {
  set kept {}
  foreach path [by_slack [find_timing_paths -path_group $group {*}[check_side $check] -group_path_count [expr {$::count + $starts}]]] {
    if {![scan_hop $path] && [llength $kept] < $::count} {
      lappend kept $path
    }
  }
  return $kept
}

# the timer's own report of a group's worst path, whose slack line must read back as the path search found it
proc detail {check title group to} {
  with_output_to_variable text { report_checks -path_group $group -to $to {*}[check_side $check] -fields {fanout cap slew} -digits 1 }
  set expected [lindex [by_slack [find_timing_paths -path_group $group -to $to {*}[check_side $check] -group_path_count 1]] 0]
  out ""
  out "$title, $check at [corner_of $check]"
  if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$} $text -> slack]} {
    out "  (no path report)"
    fail "unparsed report section: $title, $check"
    return
  }
  out [string trimright $text]
  if {$expected eq "" || abs($slack - [get_property $expected slack]) > 0.05} {
    fail "report section disagrees with the path search: $title, $check"
  }
}

# placement centre of a cell in um
proc centre {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$box xCenter]) / $unit}] [expr {double([$box yCenter]) / $unit}]]
}

proc centroid {cells} {
  set x 0.0
  set y 0.0
  foreach cell $cells {
    lassign [centre $cell] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc manhattan {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc pin_cell {pin} {
  return [get_cells [get_full_name [$pin instance]]]
}

# parasitics on every routed net
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated ""
set routed {}
if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> unannotated names partial]} {
  fail "unparsed parasitic annotation report"
} else {
  # an unread input or an open output has no wire, and so no parasitics
  set block [ord::get_db_block]
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    if {[set port [$block findBTerm $name]] ne "NULL"} {
      set net [$port getNet]
    } elseif {[regexp {^(.*)/([^/]+)$} $name -> instance terminal] && [set inst [$block findInst $instance]] ne "NULL"} {
      set net [[$inst findITerm $terminal] getNet]
    } else {
      lappend routed $name
      continue
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      lappend routed $name
    }
  }
  if {[llength $routed] || $partial} {
    fail "routed nets without parasitics: [llength $routed] drivers, $partial in part"
  }
}

set stall [get_cells -quiet {u_result.stall_q*}]
set roots [get_cells -quiet {u_broadcast.root_*}]
set lane_inputs [get_cells -quiet {u_broadcast.lane_*}]
set lanes [llength [get_cells -quiet {u_broadcast.lane_valid*}]]

out "Stall and broadcast paths of [file tail $database], func mode, setup at SS and hold at FF"
out [format "  %-15s %s" layout $database]
foreach corner {SS FF} {
  if {[dict exists $corner_spef $corner]} {
    out [format "  %-15s %s (%s)" "$corner parasitics" [dict get $corner_spef $corner] $origin]
  } else {
    out [format "  %-15s %s" "$corner parasitics" $parasitics]
  }
}
out [format "  %-15s %s" timer [expr {$timer_settings eq "" ? "its own defaults" : "settings of $timer_settings"}]]
out [format "  %-15s %s drivers without parasitics, %d of them on routed or unknown nets" annotation $unannotated [llength $routed]]
out [format "  %-15s %d stall, %d broadcast root, %d lane input, %d lanes" registers \
  [llength $stall] [llength $roots] [llength $lane_inputs] $lanes]
if {[llength $stall] != 1 || ![llength $roots] || !$lanes} {
  fail "stall or broadcast registers not found"
}

if {[llength $stall] == 1 && [llength $roots] && $lanes} {
  set lane_data [data_pins $lane_inputs]
  group_path -name stall -from $stall
  group_path -name broadcast -from $roots -to $lane_data
  group_path -name lane_entry -from $lane_inputs

  # groups by title, with their search arguments
  set groups {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend groups "stall into g_lane\[$lane\]" [list -from $stall -to [data_pins [cells_matching "g_lane\[$lane\].*"]]]
  }
  foreach {unit name} {u_broadcast {broadcast pipeline} u_buffer {buffer read} u_control {campaign control}} {
    lappend groups "stall into $unit ($name)" [list -from $stall -to [data_pins [cells_matching "$unit.*"]]]
  }
  set lane_cells {}
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set inputs {}
    foreach name {valid first last ref} {
      lappend inputs {*}[cells_matching "u_broadcast.lane_$name\[$lane\]*"]
    }
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend inputs {*}[cells_matching "u_broadcast.lane_sample\[[expr {8 * $lane + $bit}]\]*"]
    }
    dict set lane_cells $lane $inputs
    lappend groups "root into lane $lane input registers" [list -from $roots -to [data_pins $inputs]]
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend groups "lane $lane input registers into g_lane\[$lane\]" \
      [list -from [dict get $lane_cells $lane] -to [data_pins [cells_matching "g_lane\[$lane\].u_lane.*"]]]
  }
  set scan_inputs [get_pins -quiet */SI]
  lappend groups "scan hops out of these registers" [list -from [concat $stall $roots $lane_inputs] -to $scan_inputs]
  set others [lsearch -all -inline -not -regexp [sta::path_group_names] {^(stall|broadcast|lane_entry|unconstrained)$}]
  lappend groups "rest" [list -path_group $others]

  out ""
  out "Worst slack by group (ps)"
  out [format "  %-50s %9s %9s" group "setup SS" "hold FF"]
  set worst_setup {}
  foreach {title arguments} $groups {
    set row {}
    foreach check {setup hold} {
      set path [worst $check $title $arguments]
      lappend row [expr {$path eq "" ? "no path" : [slack_text $path]}]
      if {$check eq "setup"} {
        dict set worst_setup $title $path
      }
    }
    out [format "  %-50s %9s %9s" $title {*}$row]
  }
  out "  rest: the path groups [join $others {, }]"

  # reach of the broadcast
  set root_centroid [centroid $roots]
  out ""
  out "Broadcast reach at SS"
  out [format "  Manhattan distances by placement, from the centroid of the root registers at (%.1f, %.1f) um" {*}$root_centroid]
  out "  to that of a lane's input registers, and between the two registers of the lane's worst setup path."
  out "  Arrival counts from the core_clk edge at the clock pin."
  out [format "  %-5s %14s %14s %14s %16s" lane "centroids um" "worst path um" "arrival ps" "QN to D ps"]
  set farthest ""
  foreach lane [dict keys $lane_cells] {
    set distance [manhattan $root_centroid [centroid [dict get $lane_cells $lane]]]
    set path [dict get $worst_setup "root into lane $lane input registers"]
    if {$path eq ""} {
      out [format "  %-5s %14.1f %14s" $lane $distance "no path"]
      continue
    }
    set span [manhattan [centre [pin_cell [get_property $path startpoint]]] [centre [pin_cell [get_property $path endpoint]]]]
    set arrival [get_property $path arrival]
    set launch [get_property [lindex [get_property $path points] 0] arrival]
    out [format "  %-5s %14.1f %14.1f %14.1f %16.1f" $lane $distance $span $arrival [expr {$arrival - $launch}]]
    if {$farthest eq "" || $distance > [lindex $farthest 1]} {
      set farthest [list $lane $distance $arrival $span [slack_text $path]]
    }
  }
  if {$farthest eq ""} {
    fail "no broadcast path to measure"
  } else {
    lassign $farthest lane distance arrival span slack
    out [format "  farthest lane %d: %.1f um from the root registers by centroid, %.1f um on its worst path," $lane $distance $span]
    out [format "  data arrival %.1f ps at its input registers, setup slack %s ps" $arrival $slack]
  }

  foreach check {setup hold} {
    list_paths $check "Stall paths from u_result.stall_q, worst $count" [group_paths $check stall 1]
  }
  foreach check {setup hold} {
    list_paths $check "Broadcast paths from the root registers to the lane input registers, worst $count" \
      [group_paths $check broadcast [llength $roots]]
  }
  foreach check {setup hold} {
    list_paths $check "Paths from the lane input registers, worst $count" \
      [group_paths $check lane_entry [llength $lane_inputs]]
  }
  foreach check {setup hold} {
    list_paths $check "Other paths, worst $count" \
      [lrange [by_slack [find_timing_paths -path_group $others {*}[check_side $check] -group_path_count $count]] 0 [expr {$count - 1}]]
  }

  set held [data_pins [get_cells -quiet {g_lane* u_broadcast.* u_buffer.* u_control.*}]]
  foreach check {setup hold} {
    detail $check "Worst stall path into held logic" stall $held
    detail $check "Worst broadcast path" broadcast $lane_data
  }
}

set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle

if {[llength $failures]} {
  puts "FAIL path_report: [join [lsort -unique $failures] {; }]"
  exit 1
}
puts "PASS path_report: every group has setup and hold paths and none has negative slack, report in $report_file"
