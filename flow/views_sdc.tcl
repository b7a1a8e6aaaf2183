# hand-off constraints of one mode at one corner, with every port budget resolved to a number
set views $::env(VIEWS)
set view_corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
set flow_input final
set flow_corners [list $view_corner]

# The mode's constraints are read after the extraction, so that at_mean_arrival picks its
# reference registers on the extracted tree with propagated clocks, as sign-off does.
set sdc_file /dev/null
source flow/setup.tcl
read_spef $results/final_$view_corner.spef
set ::clock_tree_built 1
set mode_sdc constraints/$view_mode.sdc
if {$view_mode eq "func" && [info exists ::env(FLOW_SDC)]} {
  set mode_sdc $::env(FLOW_SDC)
}
read_sdc $mode_sdc
set_propagated_clock [all_clocks]

set tag [dict get {slow ss fast ff typical tt} $view_corner]
set written $views/vber_${view_mode}_$tag.written.sdc
write_sdc -no_timestamp $written
set stream [open $written]
set lines [split [string map [list "\\\n" " "] [read $stream]] "\n"]
close $stream
file delete $written

# rise edge of each clock
set edges {}
foreach line $lines {
  if {[regexp {^create_clock -name (\S+) } $line -> clock]} {
    set edge 0.0
    regexp {\-waveform \{(\S+) } $line -> edge
    dict set edges $clock $edge
  }
}

# early and late arrival of the rising clock at a register's clock pin
proc clock_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
    error "views_sdc: no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

# the session's units, in which the numbers are written
with_output_to_variable units report_units
regexp {time 1(\S+)} $units -> time_unit
regexp {capacitance 1(\S+)} $units -> capacitance_unit
set resolved [list "set_units -time $time_unit -capacitance $capacitance_unit"]

# Each delay against a reference register becomes a number against the clock's edge: the budget
# plus the register's clock arrival for an input and less it for an output, with the late arrival
# for -max and the early one for -min, as sign-off's timer applies a reference pin.
set arrivals {}
set count 0
foreach line $lines {
  if {[string match "#*" $line]} continue
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command delay before reference after]} {
    lappend resolved $line
    continue
  }
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $before -> clock] || [string match "*-clock_fall*" $before]} {
    error "views_sdc: no rising clock edge in: $line"
  }
  if {![dict exists $arrivals $clock $reference]} {
    dict set arrivals $clock $reference [clock_arrival [get_pins $reference] $clock]
    puts "views_sdc: $clock reference $reference, arrival [join [dict get $arrivals $clock $reference] { to }]"
  }
  lassign [dict get $arrivals $clock $reference] early late
  set sides {-max -min}
  regexp { (-min|-max) } " $before " -> sides
  set options [string trim [regsub { -(min|max) } " $before " " "]]
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set latency [expr {$arrival - [dict get $edges $clock]}]
    set number [expr {$command eq "set_input_delay" ? $delay + $latency : $delay - $latency}]
    lappend resolved [format "%s %.4f %s %s %s" $command $number $options $side $after]
    incr count
  }
}

set stream [open $views/vber_${view_mode}_$tag.sdc w]
puts $stream [join $resolved "\n"]
close $stream
puts "views_sdc: $view_mode at $view_corner, $count port delays resolved"
