set flow_input place
set flow_corners {slow fast typical}
source flow/setup.tcl
source flow/report.tcl
source flow/port_reset.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# gates of one enable merged, where the setting asks for it
if {[info exists ::env(FLOW_GATE_GROUP)]} {
  source flow/gate_merge.tcl
  detailed_placement
}

# SRAM clock gates
# Each SRAM clock pin loads its gate with 25 fF, on which ICGx2 gave over 100 ps of slew, so these gates take ICGx4.
foreach gate [get_cells -filter "ref_name==ICGx2_ASAP7_75t_R" *] {
  replace_cell $gate ICGx4_ASAP7_75t_L
}

# bank gates: ICGx2 where a gate drives more than about 6 fF, pins and wire
set clock_wire_cap 0.172
set strong_gates 0
foreach gate [get_cells -filter "ref_name==ICGx1_ASAP7_75t_L" *] {
  set inst [$block findInst [get_full_name $gate]]
  set net [[$inst findITerm GCLK] getNet]
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      set pin [get_pins [get_full_name [$iterm getInst]]/[[$iterm getMTerm] getName]]
      set load [expr {$load + [get_property [get_property $pin liberty_port] capacitance]}]
    }
  }
  set perimeter [expr {(max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$load + $perimeter * $clock_wire_cap > 6.0} {
    replace_cell $gate ICGx2_ASAP7_75t_L
    incr strong_gates
  }
}
puts "cts: $strong_gates bank gates take ICGx2"

# tree
# The SRAM clock pins stay on the tree while it is built. Taken off and hung back on their gates
# afterwards, they were clocked 90 ps after the registers (runs/cts_tree.rst).
set clock_buffers [lmap size {4f 6f 8 12f 16f 24} { format BUFx%s_ASAP7_75t_SL $size }]
clock_tree_synthesis -buf_list $clock_buffers -apply_ndr none {*}[tool_options clock_tree_synthesis]

# trunk: the nets of the tree that drive clock buffers alone, with double spacing on M6 and M7
# M6 and M7 take only the widths of their width table (32, 160, 288 nm and up), so the router wrote a
# double width of 64 nm as minimum-width taper. 160 nm took effect but made the tree 53 ps later,
# over the insertion budget (runs/grid_trials.rst), so the trunk keeps the least width.
create_ndr -name clock_trunk -width {M6:M7 0.032} -spacing {M6:M7 0.064}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {![llength $loads]} continue
  set buffers_only 1
  foreach iterm $loads {
    if {![string match BUFx*_ASAP7_75t_SL [[[$iterm getInst] getMaster] getName]]} {
      set buffers_only 0
      break
    }
  }
  if {$buffers_only} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets take the double spacing rule"

# the leaf buffers back among their loads before any timing of the tree
join_regions
detailed_placement

# constraints again, now that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# SRAM clocks early: their read data comes late (218 ps typical clock-to-output, plus 10%), and the
# builder had hung them a buffer deeper than the registers, latest of all sinks. The buffer under each
# SRAM gate is taken out, and the gate moves up to the net that fed its driver.
set block [ord::get_db_block]
foreach ram [get_cells -filter "ref_name=~fakeram*" *] {
  set clock_pin [$block findITerm [get_full_name $ram]/clk]
  set driver [[$clock_pin getNet] getFirstOutput]
  set gate [$driver getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    set gate_net [[$gate findITerm A] getNet]
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $gate_net
    odb::dbInst_destroy $gate
    odb::dbNet_destroy $old_net
    set gate [[$gate_net getFirstOutput] getInst]
  }
  set gate_clock [$gate findITerm CLK]
  set feeder [[$gate_clock getNet] getFirstOutput]
  set upper [[$feeder getInst] findITerm A]
  if {$upper ne "NULL" && [$upper getNet] ne "NULL"} {
    set upper_net [$upper getNet]
    $gate_clock disconnect
    $gate_clock connect $upper_net
  }
}
estimate_parasitics -placement

# balance: the tree builder left a spread of about 70 ps over the sinks (runs/clock_balance.rst)
source flow/clock_balance.tcl
balance_clock_tree 45.0 3 {estimate_parasitics -placement}
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# repair at the slow and fast corners
# The finish of setup repair skews the clock tree on purpose, which took the balanced spread from
# 45 ps back to 65, so it is left out.
# The SRAM inputs need 50 ps of hold at every corner, so hold repair keeps a margin for routing beyond it.
repair_electrical
repair_timing -setup {*}[tool_options repair_timing_setup] -skip_last_gasp
repair_timing -hold -skip_pin_swap -hold_margin 15
join_regions
detailed_placement
check_placement
estimate_parasitics -placement

# Where a setting asks for it, the repairs and legalization above, which moved the early leaves of
# the faster grade's tree by up to 8 ps, are followed by one more balancing pass.
if {[info exists ::env(FLOW_CLOCK_FINISH)] && $::env(FLOW_CLOCK_FINISH)} {
  balance_clock_tree 45.0 1 {estimate_parasitics -placement}
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  detailed_placement
  check_placement
  estimate_parasitics -placement
}

report_stage cts

write_db $results/cts.odb
write_def $results/cts.def
