# spare modules: gates, two scan flops and their own ties, spread over the placed logic

set spare_cells {
  inv0 INVx1 inv1 INVx1 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2 xor2 XOR2x1 xnor2 XNOR2x1
  ao22 AO22x1 ao21 AO21x1 oa21 OA21x2 buf BUFx2 ff0 SDFHx1 ff1 SDFHx1 tielo TIELOx1 tiehi TIEHIx1
}

proc spare_box_um {box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc spare_mean {points index} {
  set sum 0.0
  foreach point $points {
    set sum [expr {$sum + [lindex $point $index]}]
  }
  return [expr {$sum / [llength $points] / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc spare_logic_cell {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![$inst isFixed] && ![string match TAPCELL* [$master getName]]}]
}

# the module's cells in two rows about its centre, on sites and rows
proc spare_place_module {insts x y} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    dict set rows $row_y [$row getOrient]
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_ys [lsort -integer [dict keys $rows]]
  set lowest [lindex $row_ys 0]
  set base [expr {$lowest + int(round(double($y - $lowest) / $row_height - 1.0)) * $row_height}]
  set base [expr {max($lowest, min([lindex $row_ys end-1], $base))}]

  set widths [lmap inst $insts { [$inst getMaster] getWidth }]
  set total 0
  foreach width $widths { incr total $width }
  set half [expr {$total / 2}]
  set x_at [list [expr {$x - $half / 2}] [expr {$x - $half / 2}]]
  set used {0 0}
  foreach inst $insts width $widths {
    set row [expr {[lindex $used 0] <= [lindex $used 1] ? 0 : 1}]
    set row_y [expr {$base + $row * $row_height}]
    set cell_x [expr {([lindex $x_at $row] / $site_width) * $site_width}]
    $inst setOrient [dict get $rows $row_y]
    $inst setLocation $cell_x $row_y
    $inst setPlacementStatus PLACED
    lset x_at $row [expr {[lindex $x_at $row] + $width}]
    lset used $row [expr {[lindex $used $row] + $width}]
  }
}

# Modules stand where a greedy cover of the placed logic puts them, with the widest reach that gives
# the planned count. A module among fab_clk registers clocks its first flop from fab_clk.
proc insert_spares {count pitch slack reports} {
  global spare_cells
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set layout $reports/spare_layout.txt
  set out [open $layout w]
  puts $out "core [spare_box_um [$block getCoreArea]]"
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      puts $out "macro [spare_box_um [$inst getBBox]]"
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      puts $out "macro [spare_box_um [$blockage getBBox]]"
    }
  }
  set flops {}
  foreach inst [$block getInsts] {
    if {![spare_logic_cell $inst]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $out [format "cell %.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set links 0
      set chain_net [[$inst findITerm QN] getNet]
      if {$chain_net ne "NULL"} {
        foreach iterm [$chain_net getITerms] {
          if {[[$iterm getMTerm] getName] eq "SI"} { incr links }
        }
      }
      lappend flops [list $x $y [scan_clock_root [$inst findITerm CLK]] $inst $links]
    }
  }

  # seeds: the register block's fab_clk flops in two halves by x, the extrapolator and campaign control
  set fab [lsort -integer -index 0 [lmap flop $flops { if {[lindex $flop 2] eq "fab_clk"} { set flop } else continue }]]
  set half [expr {[llength $fab] / 2}]
  foreach part [list [lrange $fab 0 [expr {$half - 1}]] [lrange $fab $half end]] {
    puts $out [format "seed registers %.3f %.3f" [spare_mean $part 0] [spare_mean $part 1]]
  }
  foreach {label pattern} {extrapolator u_extrap.* control u_control.*} {
    set points {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && [spare_logic_cell $inst]} {
        lappend points [$inst getLocation]
      }
    }
    puts $out [format "seed %s %.3f %.3f" $label [spare_mean $points 0] [spare_mean $points 1]]
  }
  close $out
  set sites $reports/spare_sites.txt
  puts [exec python3 flow/spare_sites.py $layout $count $pitch $slack $sites]

  set centres {}
  set file [open $sites]
  while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "site"} {
      lappend centres [list [expr {round([lindex $line 1] * $dbu)}] [expr {round([lindex $line 2] * $dbu)}] [lindex $line 3]]
    }
  }
  close $file
  set centres [lsort -integer -index 1 [lsort -integer -index 0 $centres]]

  set clock_nets [dict create core_clk [[$block findBTerm core_clk] getNet] fab_clk [[$block findBTerm fab_clk] getNet]]
  set list [open $reports/spares.txt w]
  set number 0
  foreach centre $centres {
    lassign $centre x y label
    set name [format "spare_%02d" $number]
    incr number

    # region and clocks
    set region_name "-"
    set group "NULL"
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set group [lindex [$region getGroups] 0]
          set region_name [$region getName]
        }
      }
    }
    set near_fab 0
    set near_all 0
    foreach flop $flops {
      lassign $flop flop_x flop_y clock
      if {abs($flop_x - $x) + abs($flop_y - $y) < 15 * $dbu} {
        incr near_all
        if {$clock eq "fab_clk"} { incr near_fab }
      }
    }
    set first_clock [expr {$label eq "registers" || ($near_all > 0 && 5 * $near_fab >= $near_all) ? "fab_clk" : "core_clk"}]
    if {$region_name eq "-"} {
      if {$label ne "-"} {
        set region_name $label
      } else {
        set region_name [expr {$first_clock eq "fab_clk" ? "registers" : ($x > [[$block getDieArea] xMax] / 2 ? "east" : "west")}]
      }
    }
    puts $list [format "module %s %s %.3f %.3f" $name $region_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

    # cells and their ties
    set insts {}
    foreach {kind cell} $spare_cells {
      set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_L] ${name}_$kind]
      if {$group ne "NULL"} {
        $group addInst $inst
      }
      dict set insts $kind $inst
      puts $list "cell $name ${name}_$kind ${cell}_ASAP7_75t_L"
    }
    set low [odb::dbNet_create $block ${name}_low]
    [[dict get $insts tielo] findITerm L] connect $low
    dict for {kind inst} $insts {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          set clock [expr {$kind eq "ff0" ? $first_clock : "core_clk"}]
          $iterm connect [dict get $clock_nets $clock]
        } elseif {$pin ni {SE SI}} {
          $iterm connect $low
        }
      }
    }
    spare_place_module [dict values $insts] $x $y
    foreach kind {ff0 ff1} {
      spare_join_chain [dict get $insts $kind] $flops
    }
  }
  close $list
  puts "spares: $number modules of [expr {[llength $spare_cells] / 2}] cells"
}

# A spare flop follows the nearest chain flop of its clock, and takes over that flop's place ahead of
# the next one, so that each chain gains a flop where a module stands. Synchronizer stages are passed
# over, so that no chain runs through the spare between two stages of one.
proc spare_join_chain {spare flops} {
  set block [ord::get_db_block]
  lassign [$spare getLocation] x y
  set clock [scan_clock_root [$spare findITerm CLK]]
  set best ""
  set best_distance 0
  foreach flop $flops {
    lassign $flop flop_x flop_y flop_clock inst links
    if {$flop_clock ne $clock || !$links || [string match *sync* [$inst getName]]} continue
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set chain_net [[$best findITerm QN] getNet]
  set next_net [odb::dbNet_create $block "[$spare getName]_scan"]
  foreach iterm [$chain_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $next_net
    }
  }
  foreach bterm [$chain_net getBTerms] {
    $bterm disconnect
    $bterm connect $next_net
  }
  [$spare findITerm SI] connect $chain_net
  [$spare findITerm SE] connect [[$best findITerm SE] getNet]
  [$spare findITerm QN] connect $next_net
}

# Spare gates and ties keep their cells and connections through every later step. The flops stay
# free, since the tree builder refuses a sink under dont_touch.
proc spare_dont_touch {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name] && ![regexp {_ff[0-9]$} $name]} {
      lappend gates $name
    }
  }
  set_dont_touch [get_cells $gates]
  set_dont_touch [get_nets spare_*_low]
}

proc spare_lock {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus $status
    }
  }
}
