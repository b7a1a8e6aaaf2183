set step $::env(POWER_STEP)
set out $::env(POWER_OUT)
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeram_256x128 fakeram7_256x32}

proc fail {message} {
  puts "FAIL power: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    fail "no file $path"
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# libraries at the typical corner
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
if {$step eq "power"} {
  foreach name {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${name}_TT_nldm_*.lib*]] 0]
    }
  }
  # the SRAMs have a typical view only
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

read_def $::env(POWER_DEF)

if {$step eq "netlist"} {
  write_verilog $out/netlist.v
  puts "power: netlist written to $out/netlist.v"
  exit 0
}

# the bench run
set saif $::env(POWER_SAIF)
if {$::env(POWER_BENCH_LOG) ne ""} {
  set bench_args [string trim $::env(POWER_BENCH)]
  set bench [read_text $::env(POWER_BENCH_LOG)]
  set lines [lsearch -all -inline -not -regexp [split [string trim $bench] \n] {^- }]
  if {[lindex $lines end] ne "BENCH PASS" || [string match "*BENCH FAIL*" $bench]} {
    fail "the bench run ($bench_args) did not pass, see $::env(POWER_BENCH_LOG)"
  }

  # Only the workload prints pass figures. The bench runs the workload when no test is named.
  set workload [expr {[regexp {(^|\s)\+test=workload(\s|$)} $bench_args] || ![regexp {\+test=} $bench_args]}]
  if {[regexp {FIGURE pass_cycles (\d+)} $bench -> cycles]} {
    set activity_source "bench run $bench_args ($cycles pass cycles)"
  } elseif {$workload} {
    fail "the workload run printed no pass cycles, see $::env(POWER_BENCH_LOG)"
  } else {
    set activity_source "bench run $bench_args"
  }
} else {
  set activity_source "activity file $saif, not simulated here"
}
if {![file readable $saif]} {
  fail "no activity file $saif"
}

# constraints, with the tree's latencies where a tree is built
read_sdc $::env(POWER_SDC)
set root_loads [llength [get_pins -quiet -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction==input"]]
set clock_tree [expr {$root_loads > 0 && $root_loads <= 4}]
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# parasitics
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted ($::env(POWER_SPEF))"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# activity
if {[catch {read_saif -scope $::env(POWER_SCOPE) $saif} message]} {
  fail "activity not read from $saif: $message"
}
report_activity_annotation > $out/annotation.rpt
set annotation [read_text $out/annotation.rpt]
set total 0
foreach line [split $annotation \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    fail "activity annotation line not understood: $line"
  }
  dict set pins $source $count
  incr total $count
}
if {$total == 0 || ![dict exists $pins unannotated]} {
  fail "activity annotation report not understood, see $out/annotation.rpt"
}
set unannotated [dict get $pins unannotated]
set share [expr {100.0 * ($total - $unannotated) / $total}]

# power by group and by instance
report_power -digits 6 > $out/power.rpt
set groups {}
foreach line [split [read_text $out/power.rpt] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> group internal switching leakage sum]} {
    foreach value [list $internal $switching $leakage $sum] {
      if {![string is double -strict $value]} {
        fail "power report line not understood: $line"
      }
    }
    dict set groups $group [list $internal $switching $leakage $sum]
  }
}
if {![dict exists $groups Total]} {
  fail "no total in $out/power.rpt"
}

set table [open $out/instances.tsv w]
puts $table "instance\tmaster\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw"
set sram_mw 0.0
set sum_mw 0.0
set counted 0
set corner [sta::cmd_corner]
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell eq ""} continue
  set power [sta::instance_power $inst $corner]
  if {[llength $power] != 4} {
    fail "no power for [get_full_name $inst]"
  }
  lassign $power internal switching leakage sum
  set master [get_full_name $cell]
  regsub {^.*/} $master {} master
  puts $table [format "%s\t%s\t%.6f\t%.6f\t%.6f\t%.6f" [get_full_name $inst] $master \
    [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
  set sum_mw [expr {$sum_mw + $sum * 1e3}]
  if {$master in $macro_masters} {
    set sram_mw [expr {$sram_mw + $sum * 1e3}]
    dict incr sram_count $master
  }
  incr counted
}
close $table

set total_mw [expr {[lindex [dict get $groups Total] 3] * 1e3}]
if {abs($sum_mw - $total_mw) > 0.001 * $total_mw + 1e-6} {
  fail [format "instances add up to %.3f mW, the report gives %.3f mW" $sum_mw $total_mw]
}

# sign-off adds a fixed estimate to each SRAM's Liberty power
set estimate_mw 0.0
foreach {master mw} $::env(POWER_MACRO_MW) {
  if {[dict exists $sram_count $master]} {
    set estimate_mw [expr {$estimate_mw + $mw * [dict get $sram_count $master]}]
  }
}
set cells_mw [expr {$total_mw - $sram_mw}]

set summary [open $out/summary.txt w]
puts $summary "design      $::env(POWER_DEF)"
puts $summary "activity    $activity_source"
puts $summary "parasitics  $parasitics"
puts $summary "clocks      [expr {$clock_tree ? {propagated through the tree} : {ideal, no tree}}]"
puts $summary [format "annotated   %.2f%% of %d pins" $share $total]
puts $summary "instances   $counted"
foreach group {Sequential Combinational Clock Macro} {
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] internal switching leakage sum
    puts $summary [format "%-13s internal %.3f  switching %.3f  leakage %.3f  total %.3f mW" $group \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$sum * 1e3}]]
  }
}
puts $summary [format "total_mw %.3f" $total_mw]
puts $summary [format "sram_liberty_mw %.3f" $sram_mw]
puts $summary [format "cells_mw %.3f" $cells_mw]
puts $summary [format "sram_estimate_mw %.3f" $estimate_mw]
puts $summary [format "signoff_comparable_mw %.3f" [expr {$total_mw + $estimate_mw}]]
close $summary
puts [read_text $out/summary.txt]

# The flops' clock-pin part is their internal power with every other pin held still, so that
# only the clock's edges are counted. It is written apart and the main figures stay as read.
set flops {}
foreach inst [get_cells *] {
  set cell [get_lib_cells -quiet -of_objects $inst]
  if {$cell ne "" && [regexp {^(DFF|SDF|ASYNC)} [get_name $cell]]} {
    lappend flops $inst
  }
}
set held {}
foreach inst $flops {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend held $pin
    }
  }
}
set_power_activity -pins $held -activity 0 -duty 0.5
set table [open $out/flop_clock.tsv w]
puts $table "instance\tmaster\tclock_internal_mw"
foreach inst $flops {
  set power [sta::instance_power $inst $corner]
  puts $table [format "%s\t%s\t%.6f" [get_full_name $inst] [get_name [get_lib_cells -of_objects $inst]] [expr {[lindex $power 0] * 1e3}]]
}
close $table
puts "power: clock-pin part of [llength $flops] flops written to $out/flop_clock.tsv"

if {$share < 95.0} {
  fail [format "only %.2f%% of the pins have activity from %s (95%% needed)" $share $saif]
}
puts [format "power: %.3f mW comparable with sign-off, %.3f mW of cells" [expr {$total_mw + $estimate_mw}] $cells_mw]
