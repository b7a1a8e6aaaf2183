set flow_input route
set flow_corners {slow fast typical}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/report.tcl
source flow/port_reset.tcl

set block [ord::get_db_block]
set reports $results/reports
file mkdir $reports
set_thread_count 8

# parasitics: the sign-off command's extraction where a whole run has left one, else the router's own
set signoff_parasitics [expr {[info exists ::env(FLOW_SIGNOFF_PARASITICS)] ? $::env(FLOW_SIGNOFF_PARASITICS) : "build/signoff/vber/parasitics"}]
foreach corner $flow_corners {
  set spef [lindex [glob -nocomplain $signoff_parasitics/*${corner}*.spef] 0]
  if {$spef eq "" || [file mtime $spef] < [file mtime $results/route.odb]} {
    set spef $results/route_$corner.spef
  }
  puts "eco: $corner corner from $spef"
  read_spef -corner $corner $spef
}

# cells as routed, so that the round can tell what it touched
set routed_masters {}
foreach inst [$block getInsts] {
  dict set routed_masters [$inst getName] [[$inst getMaster] getName]
}

# repair round on the routed wires
remove_fillers
global_route -start_incremental

# Where the setting asks for it, a bank gate that stands farther than the reach from the centre of
# the registers behind it moves to that centre, ahead of the balancing and the repairs. A merged
# cluster keeps the gate nearest its centre, but an enable with a single gate keeps that gate where
# placement left it: in the compact layout two ended 40 and 47 um from their registers. Moved before
# the tree was built, one such gate made the tree 28 ps later.
set moved_gates {}
if {[info exists ::env(FLOW_GATE_REACH)]} {
  set reach [expr {$::env(FLOW_GATE_REACH) * [$block getDbUnitsPerMicron]}]
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    set frontier [list [[$gate findITerm GCLK] getNet]]
    set xs {}
    set ys {}
    set sram 0
    while {[llength $frontier]} {
      set net [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[[$load getMaster] isBlock]} {
          set sram 1
        } elseif {[regexp {^(BUF|INV|HB)} $master]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend frontier [$output getNet] }
          }
        } elseif {[regexp {DFF|SDF} $master]} {
          lassign [$load getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {$sram || ![llength $xs]} continue
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$gate getLocation] gx gy
    if {abs($gx - $cx) + abs($gy - $cy) <= $reach} continue
    $gate setLocation $cx $cy
    dict set moved_gates [$gate getName] 1
  }
  puts "eco: [dict size $moved_gates] bank gates moved to the centre of their registers"
}

# The clock arrivals of a few leaves moved by up to 20 ps from the tree stage's estimate to the
# extraction, so one more balancing pass runs on the extracted wires.
source flow/clock_balance.tcl
balance_clock_tree 45.0 1 {}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

repair_electrical
# The detectors' add-compare-select paths end within 2 ps of the period on the router's extraction,
# which sign-off's own extraction can read a little worse, so the round keeps a margin.
repair_timing -setup {*}[tool_options repair_timing_setup] -skip_last_gasp -setup_margin 10
repair_timing -hold -skip_pin_swap -hold_margin 10
# Hold buffers at the ends of long nets were left with slews just over the limit (0.326 ns against
# 0.32 at SS), so electrical repair runs again with a margin.
repair_electrical -slew_margin 10

# Setup repair after the tree takes away the port buffer on core_rst_n's recovery path, which
# leaves the port driving the synchronizer directly, so each reset port gets a buffer at its pin again.
set dbu [$block getDbUnitsPerMicron]
foreach port {core_rst_n fab_rst_n} {
  set bterm [$block findBTerm $port]
  set unbuffered 0
  foreach iterm [[$bterm getNet] getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { set unbuffered 1 }
  }
  if {!$unbuffered} continue
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu + 1.0}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $port] -location [list $x $y] \
    -buffer_name ${port}_buffer -net_name ${port}_buffered
  puts "eco: buffer added at port $port"
}

# Only new, resized and moved cells may move: the rest are locked around legalization.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $moved_gates $name]} {
    lappend touched $inst
  } elseif {[dict exists $routed_masters $name] && [dict get $routed_masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend touched $inst
  }
}
puts "eco: [llength $touched] new or resized cells"
join_regions
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# wires of every net on a touched cell are routed again
set rerouted 0
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: wires of $rerouted nets removed"
global_route -end_incremental

# fill again before the detailed route, as in the routing stage
set fillers {}
foreach vt {L SL R} {
  foreach filler {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${filler}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

# stack cuts beside the cells' own V1 cuts
source flow/grid_v1.tcl
trim_grid_v1

detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}[tool_options detailed_route]
check_antennas -report_file $reports/eco_antenna.rpt
global_connect

write_db $results/final.odb
write_def $results/final.def
write_verilog $results/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $flow_corners {
  write_spef $results/final_$corner.spef
}
read_spef $results/final_slow.spef
report_stage final
