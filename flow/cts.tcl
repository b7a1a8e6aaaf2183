set flow_input place
set flow_corners {slow fast typical}
source flow/setup.tcl
source flow/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# trunk: the nets of the tree that drive clock buffers alone, with double width and spacing on M6 and M7
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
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
puts "cts: $trunk_nets trunk nets take the double rule"

# constraints again, now that port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair at the slow and fast corners
# The SRAM inputs need 50 ps of hold at every corner, so hold repair keeps a margin for routing beyond it.
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin 15
detailed_placement
check_placement
estimate_parasitics -placement

report_stage cts

write_db $results/cts.odb
write_def $results/cts.def
