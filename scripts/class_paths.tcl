# worst setup path at SS and worst hold path at FF of each class of the block, func mode, for the
# closure records: every endpoint's worst path is taken and sorted into the first class that it fits
set ::env(CHECK_CORNERS) "SS FF"
source [file dirname [info script]]/timing_setup.tcl

set report_file $::env(CLASS_REPORT)
set title [expr {[info exists ::env(CLASS_TITLE)] ? $::env(CLASS_TITLE) : [file tail $database]}]

# classes in order: the first whose test holds takes the path
# start and end are the cell names (the port name for a port), with brackets plain
set classes {
  stall        {[string match u_result.stall_q* $start]}
  broadcast    {[string match u_broadcast.root_* $start]}
  sample_in    {[string match smp_* $start]}
  sample_out   {$end eq "smp_ready"}
  result_in    {$start eq "res_ready"}
  result_out   {[string match res_* $end]}
  sram_read    {$start_sram}
  sram_write   {$end_sram}
  acs_metric   {[string match *u_sova.path_metric* $end]}
  acs_decision {[string match *u_sova.decision_q* $end] || [string match *u_sova.rho_q* $end]}
  reliability  {[string match *u_sova.survivor* $end] || [string match *u_sova.reliability* $end]}
  detector     {[string match *u_sova.* $end]}
  lane         {[string match g_lane* $end]}
  extrapolator {[string match u_extrap* $end]}
  fabric       {$clock eq "fab_clk"}
  ahb_ports    {[string match ahb_* $start] || [string match ahb_* $end] || $end eq "irq"}
  scan         {[string match scan_* $start] || [string match scan_* $end]}
  core_other   {1}
}
if {[info exists ::env(CLASS_CASE)] && $::env(CLASS_CASE) ne ""} {
  source $::env(CLASS_CASE)
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# cell of a pin, or the port itself
proc owner {pin} {
  set name [plain [get_full_name $pin]]
  if {[regexp {^(.*)/[^/]+$} $name -> cell]} {
    return $cell
  }
  return $name
}

proc is_sram {pin} {
  if {![regexp {/} [get_full_name $pin]]} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  return [string match fakeram* [get_property $cell ref_name]]
}

set lines {}
set failures 0
foreach {check corner} {setup SS hold FF} {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    puts "class_paths: no $check path at $corner"
    exit 1
  }
  set worst {}
  set counts {}
  set failing {}
  foreach path $paths {
    set start_pin [get_property $path startpoint]
    set end_pin [get_property $path endpoint]
    set start [owner $start_pin]
    set end [owner $end_pin]
    set start_sram [is_sram $start_pin]
    set end_sram [is_sram $end_pin]
    set clock_object [get_property $path endpoint_clock]
    set clock [expr {$clock_object eq "" ? "" : [get_name $clock_object]}]
    set slack [get_property $path slack]
    set class ""
    foreach {name test} $classes {
      if $test {
        set class $name
        break
      }
    }
    dict incr counts $class
    if {$slack < 0} {
      dict incr failing $class
    }
    if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $slack $start $end]
    }
  }
  lappend lines "" "$check at $corner: worst path of each class ([llength $paths] endpoints)"
  lappend lines [format "  %-13s %9s %6s %6s  %-48s %s" class "slack ps" paths failing startpoint endpoint]
  foreach {name test} $classes {
    if {![dict exists $worst $name]} continue
    lassign [dict get $worst $name] slack start end
    set fails [expr {[dict exists $failing $name] ? [dict get $failing $name] : 0}]
    lappend lines [format "  %-13s %9.1f %6d %6d  %-48s %s" $name $slack [dict get $counts $name] $fails $start $end]
  }
}

set out [open $report_file w]
puts $out "Worst paths by class: $title"
puts $out "  layout       $database"
puts $out "  parasitics   $parasitics"
puts $out "  constraints  $sdc_file"
puts $out [join $lines \n]
close $out
puts [join $lines \n]
