# release 1.1: the patched netlist laid into the 1.0 final database, new cells legalized in free
# sites beside their block with every 1.0 cell locked, the new flops stitched into a fab_clk chain
set flow_input final
set flow_corners {slow fast typical}
set ::clock_tree_built 1
source flow/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco $::env(ECO_RESULTS)
set reports $eco/reports
file mkdir $reports
set_thread_count $::env(ECO_THREADS)

if {[info procs change_netlist] eq ""} {
  error "eco: the netlist change needs the router's own command, which PNR_OPTIONS provides"
}

# 1.0 cells and places
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# clock nets of the 1.0 registers and SRAMs, which the patch must leave as they are
set clock_nets {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    dict set clock_nets [$inst getName] [[$clock getNet] getName]
  }
}

global_route -start_incremental
puts "eco: [change_netlist $::env(ECO_NETLIST)] nets with other pins"

set moved_clocks {}
dict for {name net} $clock_nets {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [$clock getName] ne $net} {
    lappend moved_clocks $name
  }
}
if {[llength $moved_clocks]} {
  error "eco: the patch moves the clock of [llength $moved_clocks] 1.0 cells, such as [lrange $moved_clocks 0 4]"
}

# A new gate may take the name of a swept one. It is renamed, so that every cell of the 1.0 name
# has the 1.0 cell and place.
set new_cells {}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    if {[dict get $start $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      incr kept
      continue
    }
    $inst rename "${name}_eco"
  }
  lappend new_cells $inst
}
set swept [expr {[dict size $start] - $kept}]
puts "eco: [llength $new_cells] cells come, $swept go"
set out [open $reports/eco1_swept.txt w]
dict for {name entry} $start {
  if {[$block findInst $name] eq "NULL"} {
    puts $out "$name [lindex $entry 0]"
  }
}
close $out

source flow/eco1_place.tcl
place_new_cells $new_cells $reports/eco1_fill_removed.txt
set out [open $reports/eco1_new_cells.txt w]
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  puts $out [format "%s %s %.3f %.3f" [$cell getName] [[$cell getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $out

# new flops on the fab_clk chain: they go in between the 1.0 chain flop nearest to them and its
# successor, in order of nearness, and take that flop's scan enable, as do the new clock gates
source flow/scan.tcl
set successor {}
set chains [open $::env(ECO_CHAINS)]
while {[gets $chains line] >= 0} {
  lassign $line kind name master si
  if {$kind eq "flop" && [lindex $si 0] eq "flop"} {
    dict set successor [lindex $si 1] $name
  }
}
close $chains

set new_flops {}
set new_gates {}
foreach cell $new_cells {
  set master [[$cell getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend new_flops $cell
  } elseif {[string match ICG* $master]} {
    lappend new_gates $cell
  }
}
set sum_x 0
set sum_y 0
foreach flop $new_flops {
  lassign [$flop getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set centre_x [expr {$sum_x / [llength $new_flops]}]
set centre_y [expr {$sum_y / [llength $new_flops]}]

set anchor ""
set best 0
dict for {name next} $successor {
  set inst [$block findInst $name]
  if {[scan_clock_root [$inst findITerm CLK]] ne "fab_clk"} continue
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
  if {$anchor eq "" || $distance < $best} {
    set anchor $inst
    set best $distance
  }
}
set follower [$block findInst [dict get $successor [$anchor getName]]]
puts "eco: new flops go between [$anchor getName] and [$follower getName], [format %.1f [expr {double($best) / $dbu}]] um from their centre"

set order {}
set here [$anchor getLocation]
set left $new_flops
while {[llength $left]} {
  set nearest ""
  foreach flop $left {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  lappend order $nearest
  set here [$nearest getLocation]
  set left [lsearch -all -inline -not -exact $left $nearest]
}

set scan_enable [[$anchor findITerm SE] getNet]
set chain_net [[$follower findITerm SI] getNet]
[$follower findITerm SI] disconnect
set touched_nets [list $chain_net]
foreach flop $order {
  foreach {pin net} [list SI $chain_net SE $scan_enable] {
    set iterm [$flop findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  set chain_net [[$flop findITerm QN] getNet]
  if {$chain_net eq "NULL"} {
    set chain_net [odb::dbNet_create $block "scan_chain_eco_[$flop getName]"]
    [$flop findITerm QN] connect $chain_net
  }
  lappend touched_nets $chain_net
}
[$follower findITerm SI] connect $chain_net
foreach gate $new_gates {
  set iterm [$gate findITerm SE]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $scan_enable
}
lappend touched_nets $scan_enable
puts "eco: [llength $order] flops on the chain, order [join [lmap flop $order { $flop getName }] {, }]"

# new clock gates on the tree net of the nearest 1.0 clock gate of the register block
foreach gate $new_gates {
  lassign [$gate getLocation] gx gy
  set nearest ""
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [lsearch -exact $new_gates $inst] >= 0} continue
    if {![string match {u_regs.*} [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set clock_pin [$gate findITerm CLK]
  set old [$clock_pin getNet]
  set tree_net [[$nearest findITerm CLK] getNet]
  puts "eco: clock gate [$gate getName] from [$old getName] to [$tree_net getName] of [$nearest getName]"
  $clock_pin disconnect
  $clock_pin connect $tree_net
  lappend touched_nets $old $tree_net
}

# New flops that no gate clocks take the tree net of the nearest 1.0 flop that no gate clocks either,
# so that they stand at the same depth of the tree.
proc gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
foreach flop $new_flops {
  if {[gated $flop]} continue
  lassign [$flop getLocation] fx fy
  set nearest ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} continue
    if {[scan_clock_root [$inst findITerm CLK]] ne "fab_clk" || [gated $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $inst
      set best $distance
    }
  }
  set clock_pin [$flop findITerm CLK]
  set old [$clock_pin getNet]
  set tree_net [[$nearest findITerm CLK] getNet]
  puts "eco: flop [$flop getName] from [$old getName] to [$tree_net getName] of [$nearest getName]"
  $clock_pin disconnect
  $clock_pin connect $tree_net
  lappend touched_nets $old $tree_net
}

# wires of the touched nets are routed again
set rerouted 0
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: wires of $rerouted more nets removed"
global_route -end_incremental
global_connect
check_placement -verbose

write_db $eco/eco_patch.odb

# stack cuts beside the new cells' own V1 cuts
# The 1.0 layout holds trimmed arrays already, whose names the trim would give again, so a new
# array takes a free name.
source flow/grid_v1.tcl
rename odb::dbVia_create eco_via_create
proc odb::dbVia_create {block name args} {
  set free $name
  set count 0
  while {[$block findVia $free] ne "NULL"} {
    set free "${name}_eco[incr count]"
  }
  return [eco_via_create $block $free {*}$args]
}
trim_grid_v1

detailed_route -output_drc $reports/eco1_route_drc.rpt -verbose 1 {*}[tool_options detailed_route]
check_antennas -report_file $reports/eco1_antenna.rpt
global_connect

write_db $eco/eco_route.odb
write_def $eco/eco_route.def
write_verilog $eco/eco_route.v
