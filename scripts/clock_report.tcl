# core_clk insertion delay and skew at the slow corner
source [file dirname [info script]]/timing_setup.tcl

set insertion_limit $::env(INSERTION_LIMIT_PS)
set skew_limit $::env(SKEW_LIMIT_PS)
set clock [get_clocks core_clk]

# Sinks are the clock pins of the registers and SRAMs that core_clk reaches, clock gates aside.
# A sink's arrival is taken midway between its early and late arrival of the rising edge, as the
# sign-off's clock arrival measure does, which undoes the constraints' symmetric 5% derates.
set registers {}
set macros {}
set unclocked {}
foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
  set cell [$pin instance]
  if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] { sta::is_clock $out }]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set entry [list [expr {($early + $late) / 2}] $late $early [get_full_name $pin]]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    lappend macros $entry
  } else {
    lappend registers $entry
  }
}
set falling [llength [all_registers -fall_clock $clock -edge_triggered -clock_pins]]

if {![llength $registers]} {
  puts "FAIL clock_report: no core_clk register sinks"
  exit 1
}

proc extreme {entries field side} {
  return [tcl::mathfunc::$side {*}[lmap entry $entries { lindex $entry $field }]]
}

set sinks [lsort -real -index 0 [concat $registers $macros]]
set register_order [lsort -real -index 0 $registers]
set latest [lindex $sinks end]
set insertion [lindex $latest 0]
set skew [expr {[lindex $register_order end 0] - [lindex $register_order 0 0]}]
set late_skew [expr {[extreme $registers 1 max] - [extreme $registers 1 min]}]

puts [format "clock_report: core_clk sinks: %d registers, %d SRAM clock pins, %d on the falling edge, %d without an arrival" \
  [llength $registers] [llength $macros] $falling [llength $unclocked]]
puts [format "clock_report: insertion delay %.1f ps at %s (late arrival with derate %.1f ps)" \
  $insertion [lindex $latest 3] [extreme [concat $registers $macros] 1 max]]
puts [format "clock_report: register arrivals %.1f to %.1f ps, skew %.1f ps (late arrivals with derate %.1f to %.1f ps, %.1f ps apart)" \
  [lindex $register_order 0 0] [lindex $register_order end 0] $skew \
  [extreme $registers 1 min] [extreme $registers 1 max] $late_skew]
if {[llength $macros]} {
  puts [format "clock_report: SRAM clock pins %.1f to %.1f ps" [extreme $macros 0 min] [extreme $macros 0 max]]
}
puts "clock_report: latest sinks"
foreach entry [lrange [lreverse $sinks] 0 4] {
  puts [format "clock_report:   %7.1f ps  %s" [lindex $entry 0] [lindex $entry 3]]
}
puts "clock_report: earliest register sinks"
foreach entry [lrange $register_order 0 4] {
  puts [format "clock_report:   %7.1f ps  %s" [lindex $entry 0] [lindex $entry 3]]
}

set ok [expr {$insertion <= $insertion_limit && $skew <= $skew_limit && ![llength $unclocked] && !$falling}]
puts [format "%s clock_report: %s: insertion %.1f ps (at most %s), skew %.1f ps (at most %s)" \
  [expr {$ok ? "PASS" : "FAIL"}] [file tail $database] $insertion $insertion_limit $skew $skew_limit]
exit [expr {!$ok}]
