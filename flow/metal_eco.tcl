# metal-only ECO: the edit's nets are routed again on M1 to M5, and every other net, the supply
# grid, every cell and all of M6 to M9 stay as the base DEF has them
set results $::env(ECO_RESULTS)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(ECO_THREADS)
set top_layer M5

# technology and cells, as flow/setup.tcl reads them
proc read_views {} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach tag {L SL R} {
    read_lef $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach master {fakeram_256x128 fakeram7_256x32} {
    read_lef $lef_dir/$master.lef
  }
}

proc net_members {block} {
  set members {}
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "PIN [$bterm getName]"
    }
    dict set members [$net getName] [lsort $pins]
  }
  return $members
}

proc cell_places {block} {
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $places
}

# The edit runs inside a proc, so that its own variables cannot overwrite this script's. It finds
# the design as block.
proc apply_edit {file} {
  set block [ord::get_db_block]
  source $file
}

proc find_root {parents index} {
  while {[lindex $parents $index] != $index} {
    set index [lindex $parents $index]
  }
  return $index
}

proc touches {a b} {
  lassign $a x1 y1 x2 y2
  lassign $b u1 v1 u2 v2
  return [expr {$u1 <= $x2 && $u2 >= $x1 && $v1 <= $y2 && $v2 >= $y1}]
}

# The router judges each box of a pin on its own, so a pad with a patch on it reads as a notch
# beside a neighbour. Boxes in line are merged into one.
proc merge_boxes {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    foreach a $boxes i [lsearch -all $boxes *] {
      lassign $a x1 y1 x2 y2
      foreach b [lrange $boxes [expr {$i + 1}] end] j [lrange [lsearch -all $boxes *] [expr {$i + 1}] end] {
        lassign $b u1 v1 u2 v2
        if {![touches $a $b] || !(($x1 == $u1 && $x2 == $u2) || ($y1 == $v1 && $y2 == $v2))} continue
        set boxes [lreplace $boxes $j $j]
        lset boxes $i [list [expr {min($x1, $u1)}] [expr {min($y1, $v1)}] [expr {max($x2, $u2)}] [expr {max($y2, $v2)}]]
        set merged 1
        break
      }
      if {$merged} break
    }
  }
  return $boxes
}

proc pin_xy {pin} {
  if {[string match *dbITerm* $pin]} {
    lassign [$pin getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
    set box [[$pin getInst] getBBox]
  } else {
    set box [$pin getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# type and nets of each violation in a report of the router's check
proc read_violations {file} {
  set violations {}
  set report [open $file]
  while {[gets $report line] >= 0} {
    set line [string trim $line]
    if {[string match "violation type:*" $line]} {
      lappend violations [list [string trim [string range $line 15 end]] {}]
    } elseif {[string match "srcs:*" $line]} {
      lset violations end 1 [lmap source [lrange $line 1 end] { string range $source 4 end }]
    }
  }
  close $report
  return $violations
}

read_views
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set top [$tech findLayer $top_layer]
set top_level [$top getRoutingLevel]
set vertical [expr {[$top getDirection] eq "VERTICAL"}]
set half_width [expr {[$top getWidth] / 2}]

# edit
set members [net_members $block]
set cells [cell_places $block]
apply_edit $::env(ECO_EDIT)
if {[cell_places $block] ne $cells} {
  error "metal eco: the edit adds, removes, moves or resizes cells, which changes the base layers"
}
set edited [net_members $block]
set touched {}
dict for {name pins} $edited {
  if {[dict exists $members $name] && [dict get $members $name] eq $pins} continue
  if {[[$block findNet $name] isSpecial]} {
    error "metal eco: the edit changes the supply net $name"
  }
  lappend touched $name
}
set removed {}
foreach name [dict keys $members] {
  if {![dict exists $edited $name]} {
    lappend removed $name
  }
}
if {![llength $touched]} {
  error "metal eco: the edit changes no connection"
}
puts "metal eco: [llength $touched] nets touched, [llength $removed] removed"

# Wiring of a touched net above the top layer stays. Its cuts down to the top layer become ports
# that the new wiring must reach, and each port knows which piece of that wiring it belongs to, so
# that the pieces can be joined again below without a second path between them. A port takes the
# patches on its pad too, which the base's route drew against the neighbours.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set ports {}
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set upper {}
  set cuts {}
  set top_wires {}
  set top_patches {}
  set id 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    incr id
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      if {[[$via getBottomLayer] getRoutingLevel] < $top_level} continue
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} continue
        set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        if {$layer eq $top} {
          lappend cuts [list $id $x $y $rect]
        } else {
          lappend upper [list [$layer getName] $rect $id]
        }
      }
    } elseif {[$shape getTechLayer] eq $top} {
      if {[$shapes isPatch]} {
        lappend top_patches $rect
      } else {
        lappend top_wires $rect
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend upper [list [[$shape getTechLayer] getName] $rect $id]
    }
  }
  odb::dbWire_destroy $wire
  if {![llength $cuts]} continue

  # pieces of the upper wiring, joined through each via and where shapes on one layer touch
  set indices [lsearch -all $upper *]
  set parents $indices
  foreach item $upper i $indices {
    lassign $item layer rect id
    foreach other [lrange $upper [expr {$i + 1}] end] j [lrange $indices [expr {$i + 1}] end] {
      lassign $other other_layer other_rect other_id
      if {$id != $other_id && ($layer ne $other_layer || ![touches $rect $other_rect])} continue
      lset parents [find_root $parents $j] [find_root $parents $i]
    }
  }
  set piece_of {}
  foreach item $upper i $indices {
    dict set piece_of [lindex $item 2] [find_root $parents $i]
  }

  # the side on which the base's wire left each cut
  foreach cut $cuts {
    lassign $cut id x y pad
    set patches {}
    foreach rect $top_patches {
      if {[touches $pad $rect]} {
        lappend patches $rect
      }
    }
    set side 1
    foreach rect $top_wires {
      if {![touches $rect [list $x $y $x $y]]} continue
      lassign $rect x1 y1 x2 y2
      set side [expr {($vertical ? $y1 + $y2 - 2 * $y : $x1 + $x2 - 2 * $x) >= 0 ? 1 : -1}]
      break
    }
    dict lappend ports $name [list [dict get $piece_of $id] $x $y $pad $patches $side]
  }
}
puts "metal eco: [dict size $ports] touched nets keep wiring above $top_layer"

write_def $results/patched.def

set plan [open $results/splice.txt w]
puts $plan "top_layer $top_layer [$top getWidth]"
foreach name $touched {
  puts $plan "touched $name"
}
foreach name $removed {
  puts $plan "removed $name"
}

# In the scratch design each port is a pin of its own part of the net, and each pin of the net goes
# with the nearest port. Parts are merged along the shortest links between the upper pieces until the
# pieces are joined, so that the parts and the kept wiring form one tree. A port left without pins
# keeps its piece as a stub, and a wire on the base's side of its cut gives it the least area.
set least_length [expr {int(ceil(double([$top getArea]) / [$top getWidth]))}]
set part_count 0
set port_count 0
set stub_count 0
set stub_nets {}
set part_owner {}
dict for {name net_ports} $ports {
  set net [$block findNet $name]
  set indices [lsearch -all $net_ports *]
  set part_pins [lrepeat [llength $net_ports] {}]
  foreach pin [concat [$net getITerms] [$net getBTerms]] {
    lassign [pin_xy $pin] x y
    set best -1
    foreach port $net_ports index $indices {
      set distance [expr {abs($x - [lindex $port 1]) + abs($y - [lindex $port 2])}]
      if {$best < 0 || $distance < $best} {
        set nearest $index
        set best $distance
      }
    }
    lset part_pins $nearest [concat [lindex $part_pins $nearest] [list $pin]]
  }

  set parts $indices
  set joined [list [lindex $net_ports 0 0]]
  set pieces [lsort -unique [lmap port $net_ports { lindex $port 0 }]]
  while {[llength $joined] < [llength $pieces]} {
    set best -1
    foreach port $net_ports index $indices {
      if {[lindex $port 0] ni $joined} continue
      foreach other $net_ports other_index $indices {
        if {[lindex $other 0] in $joined} continue
        set distance [expr {abs([lindex $port 1] - [lindex $other 1]) + abs([lindex $port 2] - [lindex $other 2])}]
        if {$best < 0 || $distance < $best} {
          set best $distance
          set link [list $index $other_index [lindex $other 0]]
        }
      }
    }
    lassign $link from to piece
    lset parts [find_root $parts $to] [find_root $parts $from]
    lappend joined $piece
  }

  set groups {}
  foreach index $indices {
    dict lappend groups [find_root $parts $index] $index
  }
  set part $net
  dict for {root group} $groups {
    if {$part eq ""} {
      set part [odb::dbNet_create $block "metal_eco_part_[incr part_count]"]
      foreach index $group {
        foreach pin [lindex $part_pins $index] {
          $pin disconnect
          $pin connect $part
        }
      }
    }
    puts $plan "part [$part getName] $name"
    dict set part_owner [$part getName] $name
    set pin_count 0
    foreach index $group {
      incr pin_count [llength [lindex $part_pins $index]]
    }
    if {!$pin_count} {
      dict set stub_nets $name 1
    }

    foreach index $group {
      lassign [lindex $net_ports $index] piece x y pad patches side
      set boxes [merge_boxes [concat [list $pad] $patches]]
      foreach rect $patches {
        puts $plan "patch $name $rect"
      }
      if {$pin_count || [llength $group] > 1} {
        puts $plan "port $name $x $y $pad"
      } else {
        incr stub_count
        lassign [lindex $boxes 0] x1 y1 x2 y2
        set length [expr {$vertical ? $y2 - $y1 : $x2 - $x1}]
        set reach [expr {$least_length - $half_width - ($vertical ? ($side > 0 ? $y - $y1 : $y2 - $y) : ($side > 0 ? $x - $x1 : $x2 - $x))}]
        if {[llength $boxes] == 1 && $length < $least_length} {
          set reach [expr {max($reach, $half_width)}]
          set reach [expr {$reach + $reach % 2}]
          set end_x [expr {$vertical ? $x : $x + $side * $reach}]
          set end_y [expr {$vertical ? $y + $side * $reach : $y}]
          set boxes [merge_boxes [concat $boxes [list [list [expr {min($x, $end_x) - $half_width}] [expr {min($y, $end_y) - $half_width}] \
            [expr {max($x, $end_x) + $half_width}] [expr {max($y, $end_y) + $half_width}]]]]]
          puts $plan "stub $name $x $y $end_x $end_y"
        }
      }
      set bterm [odb::dbBTerm_create $part "metal_eco_port_[incr port_count]"]
      $bterm setIoType INOUT
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      foreach rect $boxes {
        odb::dbBox_create $bpin $top {*}$rect
      }
    }
    set part ""
  }
}
puts "metal eco: $port_count ports, $stub_count of them stubs, [expr {[dict size $ports] + $part_count}] parts"

# Every other net becomes special, its wires special wires, so that the router takes them as fixed
# shapes. Wires of a plain net may be moved to make way, even when FIXED or dont_touch.
set routed [dict create]
foreach name $touched {
  dict set routed $name 1
}
for {set part 1} {$part <= $part_count} {incr part} {
  dict set routed metal_eco_part_$part 1
}
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "metal eco: $held nets held as special wiring"

# route
# The held wiring fills most tracks around the edit, so global routing accepts overflow and the
# detailed route decides whether the nets fit. ASAP7 has no antenna rules, and a cure could add
# diodes, which would change the base layers.
set_routing_layers -signal M2-$top_layer -clock M2-$top_layer
global_route -allow_congestion -verbose
detailed_route -top_routing_layer $top_layer -no_timing -skip_antennas -verbose 1 \
  -output_drc $reports/metal_eco_route_drc.rpt
write_def $results/scratch.def

# wiring of the touched nets into the base DEF
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    puts $plan "held_layer [$layer getName]"
  }
}
foreach via [concat [$tech getVias] [$block getVias]] {
  if {[[$via getBottomLayer] getRoutingLevel] >= $top_level} {
    puts $plan "held_via [$via getName]"
    continue
  }
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $top} {
      puts $plan "top_via [$via getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $plan
puts [exec python3 scripts/def_splice.py $::env(ECO_BASE_DEF) $results/patched.def $results/scratch.def \
  $results/splice.txt $results/final.def]

# final layout, read back from the DEF
ord::clear
read_views
read_def $results/final.def
write_db $results/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The router's check counts wiring faults as violations too. Dead ends are expected only on nets
# with a stub, whose kept upper wiring no longer leads to a pin.
set faults [check_wiring]
detailed_route -check_only -output_drc $reports/metal_eco_drc.rpt
set rule_violations 0
set stub_faults 0
set other_faults 0
foreach violation [read_violations $reports/metal_eco_drc.rpt] {
  lassign $violation type nets
  if {$type ni {DeadEnd Open}} {
    incr rule_violations
  } elseif {$type eq "DeadEnd" && [llength $nets] == 1 && [dict exists $stub_nets [lindex $nets 0]]} {
    incr stub_faults
  } else {
    incr other_faults
  }
}
# Parts of one net are separate nets in the scratch design alone: where two of them meet, the final
# net has a loop, not a short.
set route_violations 0
set joined_parts 0
set kept [open $reports/metal_eco_violations.rpt w]
foreach violation [read_violations $reports/metal_eco_route_drc.rpt] {
  lassign $violation type nets
  set owners [lsort -unique [lmap net $nets { expr {[dict exists $part_owner $net] ? [dict get $part_owner $net] : $net} }]]
  if {$type eq "Short" && [llength $nets] == 2 && [llength $owners] == 1} {
    incr joined_parts
  } else {
    incr route_violations
    puts $kept "violation type: $type"
    puts $kept "\tsrcs: [join [lmap net $nets { format net:%s $net }]]"
  }
}
close $kept

# wire length by layer and cuts of the touched nets
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 0} {
    lappend layers [$layer getName]
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set rows {}
set totals {}
foreach name $touched {
  set net [$block findNet $name]
  set lengths {}
  set cut_count 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        incr cut_count
      } elseif {![$shapes isPatch]} {
        set dx [expr {[$shape xMax] - [$shape xMin]}]
        set dy [expr {[$shape yMax] - [$shape yMin]}]
        dict incr lengths [[$shape getTechLayer] getName] [expr {abs($dx - $dy)}]
        dict incr totals [[$shape getTechLayer] getName] [expr {abs($dx - $dy)}]
      }
    }
  }
  lappend rows [list $name [llength [$net getITerms]] $lengths $cut_count]
}
set used {}
foreach layer $layers {
  if {[dict exists $totals $layer]} {
    lappend used $layer
  }
}
set layers $used

set report [open $reports/metal_eco.rpt w]
puts $report "base DEF                                $::env(ECO_BASE_DEF)"
puts $report "edit                                    $::env(ECO_EDIT)"
puts $report "touched nets                            [llength $touched]"
puts $report "removed nets                            [llength $removed]"
puts $report "nets keeping wiring above $top_layer          [dict size $ports], $port_count ports"
puts $report "nets with stubs above $top_layer              [dict size $stub_nets] [lsort [dict keys $stub_nets]]"
puts $report "router violations in the scratch route  $route_violations"
puts $report "  parts of one net that meet (loops)    $joined_parts"
puts $report "router violations at the end            $rule_violations"
puts $report "wiring faults                           $faults"
puts $report "  dead ends on stubs                    $stub_faults"
puts $report "  other opens and dead ends             $other_faults"
puts $report ""
puts $report "wire length (um) and cuts of the touched nets"
puts $report [format "%-48s %5s%s %6s" net pins [join [lmap layer $layers { format %9s $layer }] ""] cuts]
foreach row $rows {
  lassign $row name pin_count lengths cut_count
  set columns [lmap layer $layers { format %9.2f [expr {([dict exists $lengths $layer] ? [dict get $lengths $layer] : 0) / 1000.0}] }]
  puts $report [format "%-48s %5d%s %6d" $name $pin_count [join $columns ""] $cut_count]
}
set columns [lmap layer $layers { format %9.2f [expr {[dict get $totals $layer] / 1000.0}] }]
puts $report [format "%-48s %5s%s" total "" [join $columns ""]]
close $report
puts "metal eco: $route_violations violations in routing, $rule_violations at the end, $faults wiring faults ($stub_faults on stubs)"

if {$route_violations || $rule_violations || $other_faults} {
  error "metal eco: $route_violations violations in routing, $rule_violations at the end and $other_faults opens or dead ends, see $reports"
}
