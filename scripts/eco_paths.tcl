# worst paths through the cells of an ECO: into and out of its flops, and through its gates, setup at
# SS and hold at FF in the func mode
set ::env(CHECK_CORNERS) "SS FF"
if {[info exists ::env(CHECK_TIMER_SETTINGS)] && $::env(CHECK_TIMER_SETTINGS) ne ""} {
  source $::env(CHECK_TIMER_SETTINGS)
}
source [file dirname [info script]]/timing_setup.tcl

set names {}
set list [open $::env(ECO_NEW_CELLS)]
while {[gets $list line] >= 0} {
  lappend names [lindex $line 0]
}
close $list
set cells [get_cells -quiet $names]
if {[llength $cells] != [llength $names]} {
  puts "FAIL eco_paths: [expr {[llength $names] - [llength $cells]}] of the ECO's cells are not in the database"
  exit 1
}
set flop_cells {}
foreach cell $cells {
  if {[string match SDFH* [get_property $cell ref_name]]} {
    lappend flop_cells $cell
  }
}
puts "eco_paths: [llength $names] cells of the ECO, [llength $flop_cells] of them flops"

set report [open $::env(ECO_PATHS_REPORT) w]
foreach {title options} [list \
    "into the ECO's flops, setup at SS" [list -to [get_pins -of_objects $flop_cells -filter "direction == input"] -path_delay max -corner SS] \
    "into the ECO's flops, hold at FF" [list -to [get_pins -of_objects $flop_cells -filter "direction == input"] -path_delay min -corner FF] \
    "from the ECO's flops, setup at SS" [list -from $flop_cells -path_delay max -corner SS] \
    "from the ECO's flops, hold at FF" [list -from $flop_cells -path_delay min -corner FF] \
    "through the ECO's gates, setup at SS" [list -through [get_pins -of_objects $cells -filter "direction == output"] -path_delay max -corner SS] \
    "through the ECO's gates, hold at FF" [list -through [get_pins -of_objects $cells -filter "direction == output"] -path_delay min -corner FF]] {
  set paths [find_timing_paths {*}$options -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    puts "FAIL eco_paths: no path $title"
    exit 1
  }
  puts $report "$title"
  puts $report [format "  %9s  %-52s %s" "slack ps" startpoint endpoint]
  foreach path $paths {
    puts $report [format "  %9.1f  %-52s %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $report ""
}
close $report
puts "PASS eco_paths: report in $::env(ECO_PATHS_REPORT)"
