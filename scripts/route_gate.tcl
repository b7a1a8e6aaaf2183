# facts of a routed layout for the CI gate, one record a line; scripts/route_gate.py judges them
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set mode $::env(GATE_MODE)
set records [open $::env(GATE_RECORDS) w]

proc record {args} {
  puts $::records [join $args " "]
  flush $::records
}

# libraries at both corners
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
set macro_masters {fakeram_256x128 fakeram7_256x32}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}

# The FF files are named after the SS ones, because the kit holds two dates of one FF library.
# The sequential files come from GATE_SEQ_DIR, where the clock gates' output arcs have no condition.
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach flavour {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set slow_file [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
      set file [string map [list _SS_ _${tag}_] $slow_file]
      if {$group eq "SEQ"} {
        set file $::env(GATE_SEQ_DIR)/[file tail $file]
      }
      read_liberty -corner $corner $file
    }
  }
  foreach master $macro_masters {
    read_liberty -corner $corner $lib_dir/$master.lib
  }
}

read_def $::env(GATE_DEF)
set block [ord::get_db_block]

# parasitics: the flow's extraction for each corner
foreach corner {slow fast} {
  read_spef -corner $corner $::env(GATE_SPEF_[string toupper $corner])
}
# Drivers whose output has no net have nothing to annotate, and are recorded apart.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated} $annotation -> count names partial]} {
  set unannotated 0
  foreach name [split [string trim $names] "\n"] {
    set pin [get_pins -quiet [string trim $name]]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      record dangling [string trim $name]
    } else {
      incr unannotated
    }
  }
  record unannotated $unannotated $partial
}

# Object queries of the SDC that match nothing are recorded: the commands are wrapped while it is read.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}
foreach query $queries {
  rename ::$query ::gate_$query
  proc ::$query {args} [format {
    set found [::gate_%1$s {*}$args]
    if {[llength $found] == 0} {
      record sdc_unmatched %1$s [string map {" " _} [lindex $args end]]
    }
    return $found
  } $query]
}
# The port budgets take the mean clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::gate_$query ::$query
}
record clocks [llength [all_clocks]] [lmap clock [all_clocks] { expr {[$clock is_propagated] ? "propagated" : "ideal"} }]

# An input of a gate whose other input is tied to a constant that decides its output has no path
# onward. The ECO of release 1.1 leaves one such gate, which the timer sees as an end.
proc tied_off {pin} {
  if {[get_property $pin direction] ne "input"} {
    return 0
  }
  set cell [get_cells -of_objects $pin]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} [get_property $cell ref_name]]} {
    return 0
  }
  foreach other [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $other]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
        return 1
      }
    }
  }
  return 0
}

# A cell output whose net reaches no input pin and no port ends no path: the timer lists it as an
# endpoint, but no check is missing there. A metal-only change leaves such drivers, whose old loads
# took new inputs while the cells stay in place.
proc dead_end {pin} {
  # a port of the block is a real endpoint; a cell's pin is named instance/pin
  if {[get_property $pin direction] ne "output" || [string first / [get_full_name $pin]] < 0} {
    return 0
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return 1
  }
  if {[get_pins -quiet -of_objects $net -filter "direction == input"] ne ""} {
    return 0
  }
  if {[get_ports -quiet -of_objects $net] ne ""} {
    return 0
  }
  return 1
}

# endpoints without a check in this mode
set endpoint_count 0
foreach pin [sta::endpoints] {
  incr endpoint_count
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$setup eq "INF" || $setup > 1e20} {
    if {$hold eq "INF" || $hold > 1e20} {
      if {[tied_off $pin]} {
        record blocked [get_full_name $pin]
      } elseif {[dead_end $pin]} {
        record deadend [get_full_name $pin]
      } else {
        record unconstrained [get_full_name $pin]
      }
    }
  }
}
record endpoints $endpoint_count

# worst slack and failing endpoints, setup and hold at both corners
foreach corner {slow fast} {
  foreach {side delay} {setup max hold min} {
    # A later query frees the paths of the one before, so each is read before the next.
    set worst [lindex [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1] 0]
    if {$worst eq ""} {
      record slack $corner $side none 0 -
      continue
    }
    set slack [format %.2f [get_property $worst slack]]
    set where [get_full_name [get_property $worst endpoint]]
    set failing [llength [find_timing_paths -path_delay $delay -corner $corner -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
    record slack $corner $side $slack $failing $where
  }
}

if {$::env(GATE_PHYSICAL) eq "1"} {
  # macros: placed, inside the core, R0 or MY, apart
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isPlaced]} {
      record macro $name unplaced
    }
    if {[$inst getOrient] ni {R0 MY}} {
      record macro $name orientation [$inst getOrient]
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      record macro $name outside_core
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        record macro $name overlaps $other
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  record macros [expr {[llength $boxes] / 2}]

  # cells on the rows, clear of each other and of the macros
  if {[catch {check_placement -verbose} message]} {
    record placement [string map {"\n" " "} $message]
  }

  # supply pins of every instance on a supply net of their own kind
  set supply_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [$iterm getSigType]
      if {$kind ni {POWER GROUND}} continue
      incr supply_pins
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        record supply [$inst getName] [[$iterm getMTerm] getName]
      }
    }
  }
  record supply_pins $supply_pins
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} && [llength [$net getSWires]] == 0} {
      record supply_net_unrouted [$net getName]
    }
  }

  # signal nets of two or more pins without wire
  set signal_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
      record unrouted [$net getName]
    }
  }
  record signal_nets $signal_nets
}

record done
close $records
