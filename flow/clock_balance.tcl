# Early subtrees of core_clk are delayed by chains of buffers ahead of them until every sink lies
# within a window below the latest. Arrivals are the slow corner's late ones, the latest of the
# corners loaded. Chains go in front of gates and registers alone, where a buffer adds 12 to 18 ps:
# in front of a tree buffer it added more and pushed the latest sinks later. The count aims low,
# and further passes close the rest.

# earliest and latest sink below a clock pin
proc clock_span {pin} {
  global clock_sinks clock_spans
  set name [get_full_name $pin]
  if {[dict exists $clock_sinks $name]} {
    set arrival [dict get $clock_sinks $name]
    return [list $arrival $arrival]
  }
  if {[dict exists $clock_spans $name]} {
    return [dict get $clock_spans $name]
  }
  set lo 1e9
  set hi -1e9
  foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
      lassign [clock_span $load] low high
      set lo [expr {min($lo, $low)}]
      set hi [expr {max($hi, $high)}]
    }
  }
  dict set clock_spans $name [list $lo $hi]
  return [list $lo $hi]
}

proc balance_clock {pin floor latest} {
  global clock_sinks balance_buffers
  lassign [clock_span $pin] lo hi
  if {$lo >= $floor} {
    return
  }
  set stages [expr {max(1, int(($floor - $lo) / 18.0))}]
  set leaf [expr {[dict exists $clock_sinks [get_full_name $pin]] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]}]
  if {$leaf && $hi + $stages * 18.0 <= $latest} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    set location [lmap value [$inst getLocation] { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }]
    set load $pin
    for {set stage 0} {$stage < $stages} {incr stage} {
      set buffer [insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [get_full_name $load]] \
        -buffer_name clock_balance -net_name clock_balance -location $location]
      set load [get_pins [get_full_name $buffer]/A]
      incr balance_buffers
    }
  } elseif {!$leaf} {
    foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==output"] {
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction==input"] {
        balance_clock $load $floor $latest
      }
    }
  }
}

# window in ps, passes, and the command that times the new buffers between passes
proc balance_clock_tree {window passes update} {
  global clock_sinks clock_spans balance_buffers
  set balance_buffers 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set clock_sinks {}
    set clock_spans {}
    foreach pin [all_registers -clock core_clk -clock_pins] {
      dict set clock_sinks [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    set earliest [tcl::mathfunc::min {*}[dict values $clock_sinks]]
    set latest [tcl::mathfunc::max {*}[dict values $clock_sinks]]
    puts [format "balance: pass %d, sinks at %.1f to %.1f ps, %d buffers so far" $pass $earliest $latest $balance_buffers]
    foreach root [get_pins -of_objects [get_nets core_clk] -filter "direction==input"] {
      balance_clock $root [expr {$latest - $window}] $latest
    }
    eval $update
  }
  set arrivals [lmap pin [all_registers -clock core_clk -clock_pins] { get_property $pin arrival_max_rise }]
  puts [format "balance: %d buffers, sinks at %.1f to %.1f ps" $balance_buffers \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
