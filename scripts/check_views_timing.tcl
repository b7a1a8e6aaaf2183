# port timing of the hand-off Liberty in a test top against the flat block of the same layout;
# CHECK_SIDE flat times the block and writes its figures, CHECK_SIDE top reads them and compares
set check views_timing

proc finish {ok detail} {
  global check
  puts "[expr {$ok ? "PASS" : "FAIL"}] $check: $detail"
  exit [expr {$ok ? 0 : 1}]
}

foreach name {VIEW_CORNER CHECK_SIDE FLAT_FIGURES PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { finish 0 "$name is not set" }
}
set corner $::env(VIEW_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} { finish 0 "no corner $corner" }
set tag [dict get {slow SS typical TT fast FF} $corner]
set label [string tolower $tag]
set side $::env(CHECK_SIDE)
set flat_file $::env(FLAT_FIGURES)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set clocks {core_clk fab_clk}
set reset_ports {core_rst_n fab_rst_n}

# Allowed gaps between the top's and the flat block's port slacks. A model that promises more
# slack than the block has may hide a failure in the parent, so it may be at most 5 ps optimistic,
# which covers the top's clock driver seeing only the model's pin capacitance. A pessimistic model
# only costs the parent margin, up to 5% of the port's budget.
set optimism_ps 5.0
set pessimism_share 0.05
# The top's clock driver sees only the model's pin capacitance and is 7 ps faster at SS, so its
# delay plus the model's clock tree paths may differ a little from the flat block's sinks.
set latency_tolerance_ps 10.0

proc kit_liberty {group flavour} {
  global lib_dir tag
  # RVT at FF has a second, later SIMPLE file: the first release is read, as in the flow
  return [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]] 0]
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} { finish 0 "$path is missing or empty" }
}

# worst slack of the constrained paths from an input or into an output; a port with none gives "none"
proc slack {port kind} {
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst none
  foreach end [find_timing_paths $from $port -path_delay $kind -group_path_count 1 -endpoint_path_count 1] {
    set value [get_property $end slack]
    if {$worst eq "none" || $value < $worst} { set worst $value }
  }
  return $worst
}

proc shown {value} {
  return [expr {$value eq "none" ? "-" : [format %.1f $value]}]
}

if {$side eq "flat"} {
  foreach name {FLAT_NETLIST FLAT_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { finish 0 "$name is not set" }
    need_file $::env($name)
  }
  if {[catch {
    foreach flavour {LVT SLVT RVT} {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [kit_liberty $group $flavour]
      }
    }
    # the SRAMs have a typical view only, which serves every corner
    read_liberty $lib_dir/fakeram_256x128.lib
    read_liberty $lib_dir/fakeram7_256x32.lib
    read_verilog $::env(FLAT_NETLIST)
    link_design vber
    read_spef $::env(FLAT_SPEF)
    set ::clock_tree_built 1
    read_sdc [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
    set_propagated_clock [all_clocks]
  } message]} {
    finish 0 "flat $label: the block could not be read: $message"
  }

  # every driver with loads has its parasitics; a driver without loads has none to annotate
  with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    finish 0 "flat $label: the parasitic annotation report was not read"
  }
  set bare {}
  set loadless 0
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    if {$pin eq ""} { finish 0 "flat $label: unannotated driver $name is not in the netlist" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} {
      incr loadless
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
      lappend bare $name
    } else {
      incr loadless
    }
  }
  if {[llength $bare] || $partial} {
    finish 0 "flat $label: [llength $bare] drivers with loads and $partial partly without parasitics in $::env(FLAT_SPEF): [join [lrange $bare 0 5] {, }]"
  }
  puts "$check: flat $label: every driver with loads has parasitics, $loadless drivers without loads have none"

  # the reference register of each clock's port budgets, from the clock source
  set latency {}
  foreach {key pin} [array get ::clock_arrival::chosen] {
    lassign [split $key ,] clock register
    dict set latency $clock register $register
    dict set latency $clock late [get_property $pin arrival_max_rise]
    dict set latency $clock early [get_property $pin arrival_min_rise]
  }

  # the clock pin's own arrival, after the port's driver, at the loads of the port's net, and the
  # earliest and latest register sinks, both from the clock source
  set sinks {}
  foreach clock $clocks {
    if {![dict exists $latency $clock]} { finish 0 "flat $label: no reference register for $clock" }
    set port_loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
    set pin_early [tcl::mathfunc::min {*}[lmap pin $port_loads { get_property $pin arrival_min_rise }]]
    set pin_late [tcl::mathfunc::max {*}[lmap pin $port_loads { get_property $pin arrival_max_rise }]]
    dict set latency $clock port [list $pin_early $pin_late]
    set first ""
    set last ""
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if {![string is double -strict $early] || ![string is double -strict $late]} continue
      set first [expr {$first eq "" ? $early : min($first, $early)}]
      set last [expr {$last eq "" ? $late : max($last, $late)}]
    }
    if {$first eq ""} { finish 0 "flat $label: no register sink of $clock" }
    dict set sinks $clock [list $first $last]
  }

  set ports {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    dict set ports $name [list [slack $port max] [slack $port min]]
  }
  set timed [llength [lmap {name figures} $ports { expr {[lindex $figures 0] eq "none" ? [continue] : $name} }]]
  if {!$timed} { finish 0 "flat $label: no port has a constrained path" }

  set out [open $flat_file w]
  puts $out [list corner $corner latency $latency sinks $sinks ports $ports]
  close $out
  finish 1 "flat $label: $timed of [dict size $ports] ports timed, figures in $flat_file"
}

if {$side ne "top"} { finish 0 "CHECK_SIDE is $side, not flat or top" }

# top: the kit's driver cell and the block's model
foreach name {VIEWS_LIB TIMING_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { finish 0 "$name is not set" }
}
need_file $flat_file
need_file $::env(VIEWS_LIB)
if {[catch {
  set handle [open $flat_file]
  set flat [read $handle]
  close $handle
  foreach section {corner latency sinks ports} {
    if {![dict exists $flat $section] || ![llength [dict get $flat $section]]} { error "no $section section" }
  }
  foreach clock $clocks {
    foreach key {register early late port} {
      if {![dict exists $flat latency $clock $key]} { error "no $key of $clock in the latency section" }
    }
    if {[llength [dict get $flat sinks $clock]] != 2} { error "no sinks of $clock" }
  }
} message]} {
  finish 0 "$flat_file could not be read: $message"
}
if {[dict get $flat corner] ne $corner} {
  finish 0 "$flat_file holds the flat block at [dict get $flat corner], not $corner"
}

if {[catch {
  read_liberty [kit_liberty INVBUF RVT]
  read_liberty $::env(VIEWS_LIB)
  if {[get_lib_cells -quiet */vber] eq ""} { error "no cell vber in $::env(VIEWS_LIB)" }
  read_verilog tests/cases/views/vber_views_top.v
  link_design vber_views_top
  foreach clock $clocks {
    foreach kind {late early} {
      set ::latency($clock,$kind) [dict get $flat latency $clock $kind]
    }
  }
  read_sdc [expr {[info exists ::env(CHECK_TOP_SDC)] && $::env(CHECK_TOP_SDC) ne "" ? $::env(CHECK_TOP_SDC) : "tests/cases/views/vber_views_top.sdc"}]
} message]} {
  finish 0 "top $label: the model could not be read: $message"
}

set failures {}
proc report {ok item detail} {
  global check failures
  puts "$check: [expr {$ok ? "ok" : "FAILED"}] $item: $detail"
  if {!$ok} { lappend failures $item }
}

set table [open $::env(TIMING_REPORT) w]
puts $table [format "%-16s %8s %10s %10s %8s %10s %10s %8s" port budget "flat setup" "top setup" gap "flat hold" "top hold" gap]
set compared 0
set worst_low {0.0 ""}
set worst_high {0.0 ""}
set missing {}
set apart {}
foreach {name figures} [dict get $flat ports] {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    lappend missing "$name (no port)"
    continue
  }
  set budget [expr {[info exists ::port_budget($name)] ? $::port_budget($name) : ""}]
  set row [list $name [expr {$budget eq "" ? "-" : [format %.1f $budget]}]]
  foreach kind {max min} flat_slack $figures {
    set check_name [expr {$kind eq "max" ? "setup" : "hold"}]
    set top_slack [slack $port $kind]
    if {$name in $reset_ports} {
      # resets: the block bounds them apart from the clock, so only the arc itself is compared
      if {$kind eq "max" && $top_slack eq "none"} { lappend missing "$name (no arc to its clock)" }
      lappend row [shown $flat_slack] [shown $top_slack] arc
      continue
    }
    if {$flat_slack eq "none"} {
      if {$top_slack ne "none"} { lappend missing "$name $check_name (top only)" }
      lappend row - [shown $top_slack] -
      continue
    }
    if {$top_slack eq "none"} {
      lappend missing "$name $check_name"
      lappend row [shown $flat_slack] - -
      continue
    }
    if {$budget eq ""} {
      lappend missing "$name (no budget in the top)"
      lappend row [shown $flat_slack] [shown $top_slack] -
      continue
    }
    set gap [expr {$top_slack - $flat_slack}]
    incr compared
    if {$gap < [lindex $worst_low 0]} { set worst_low [list $gap "$name $check_name"] }
    if {$gap > [lindex $worst_high 0]} { set worst_high [list $gap "$name $check_name"] }
    set allowed [expr {$pessimism_share * $budget}]
    if {$gap > $optimism_ps || -$gap > $allowed} {
      lappend apart [format "%s %s %+.1f ps" $name $check_name $gap]
    }
    lappend row [shown $flat_slack] [shown $top_slack] [format %+.1f $gap]
  }
  puts $table [format "%-16s %8s %10s %10s %8s %10s %10s %8s" {*}$row]
}
close $table

report [expr {$compared && ![llength $missing]}] "port_arcs $label" \
  "$compared port slacks timed in both[expr {[llength $missing] ? "; in one only: [join [lrange $missing 0 9] {, }]" : ""}]"
report [expr {$compared && ![llength $apart]}] "port_slack $label" \
  [format "top from %+.1f ps (%s) to %+.1f ps (%s) of the flat block, allowed %.0f ps above and %.0f%% of the budget below%s" \
    {*}$worst_low {*}$worst_high $optimism_ps [expr {100 * $pessimism_share}] \
    [expr {[llength $apart] ? "; apart: [join [lrange $apart 0 9] {, }]" : ""}]]

# clock latency that the parent's tree balances: the model's clock tree paths at the top's clock
# slew, against the flat block's earliest and latest register sinks, both from the clock source
# and derated as the top derates the block's delay arcs
foreach clock $clocks {
  with_output_to_variable text [list report_clock_latency -include_internal_latency -clock $clock -digits 3]
  set rise [string range $text [string first "rise -> rise" $text] end]
  if {[string first "rise -> rise" $text] < 0 ||
      ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+internal clock latency\s*$} $rise -> model_min model_max] ||
      ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $rise -> total_min total_max]} {
    report 0 "latency $label $clock" "no internal clock latency for $clock in the report of the model"
    continue
  }
  set top_min [expr {$total_min - $model_min + $model_min * $derate_early}]
  set top_max [expr {$total_max - $model_max + $model_max * $derate_late}]
  lassign [dict get $flat sinks $clock] flat_min flat_max
  lassign [dict get $flat latency $clock port] pin_early pin_late
  set reference_early [expr {[dict get $flat latency $clock early] - $pin_early}]
  set reference_late [expr {[dict get $flat latency $clock late] - $pin_late}]
  set ok [expr {abs($top_min - $flat_min) <= $latency_tolerance_ps && abs($top_max - $flat_max) <= $latency_tolerance_ps}]
  report $ok "latency $label $clock" \
    [format "model's tree %.1f to %.1f ps from the pin; from the source, top %.1f to %.1f ps and flat sinks %.1f to %.1f ps (within %.0f ps); budgets count from %s, %.1f to %.1f ps from the pin" \
      $model_min $model_max $top_min $top_max $flat_min $flat_max $latency_tolerance_ps \
      [dict get $flat latency $clock register] $reference_early $reference_late]
}

if {[llength $failures]} {
  finish 0 "$label: [llength $failures] failed: [join $failures {, }]"
}
finish 1 "$label: $compared port slacks and both clocks' latency agree with the flat block, table in $::env(TIMING_REPORT)"
