# The flops and clock gates hold V1 cuts of their own, which the grid's stacks do not see, and the
# deck wants 30 nm between the corners of two V1 cuts (V1.S.3). Where a cell's cut stands within
# 31 nm of a stack's cut corner to corner, or within 18 nm side by side (V1.S.1), that stack cut is
# dropped from its array; the array's other cuts, its M1 and M2 shapes and the stack above stay.
proc trim_grid_v1 {} {
  set block [ord::get_db_block]
  set bin 1000
  set corner 31
  set side 18

  # cell cuts by 1 um bin
  set cell_cuts [dict create]
  set master_cuts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_cuts $name]} {
      set shapes {}
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
              lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "V1"} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      dict set master_cuts $name $shapes
    }
    set shapes [dict get $master_cuts $name]
    if {![llength $shapes]} continue
    set outline [$inst getBBox]
    set left [$outline xMin]
    set bottom [$outline yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set flip_x [expr {$orient in {MY R180}}]
    set flip_y [expr {$orient in {MX R180}}]
    foreach shape $shapes {
      lassign $shape x1 y1 x2 y2
      if {$flip_x} { lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2 }
      if {$flip_y} { lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2 }
      set cut [list [expr {$left + $x1}] [expr {$bottom + $y1}] [expr {$left + $x2}] [expr {$bottom + $y2}]]
      dict lappend cell_cuts "[expr {[lindex $cut 0] / $bin}],[expr {[lindex $cut 1] / $bin}]" $cut
    }
  }

  # every stack's V1 array against the cell cuts around it
  set checked 0
  set dropped 0
  set trimmed 0
  set trimmed_vias [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
        lassign [$box getViaXY] x y
        incr checked
        set keep {}
        set lose 0
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] ne "V1"} {
            continue
          }
          set cx1 [expr {$x + [$shape xMin]}]
          set cy1 [expr {$y + [$shape yMin]}]
          set cx2 [expr {$x + [$shape xMax]}]
          set cy2 [expr {$y + [$shape yMax]}]
          set clash 0
          for {set bx [expr {$cx1 / $bin - 1}]} {$bx <= $cx2 / $bin + 1 && !$clash} {incr bx} {
            for {set by [expr {$cy1 / $bin - 1}]} {$by <= $cy2 / $bin + 1 && !$clash} {incr by} {
              if {![dict exists $cell_cuts "$bx,$by"]} continue
              foreach cut [dict get $cell_cuts "$bx,$by"] {
                lassign $cut ox1 oy1 ox2 oy2
                set dx [expr {max($ox1 - $cx2, $cx1 - $ox2)}]
                set dy [expr {max($oy1 - $cy2, $cy1 - $oy2)}]
                if {($dx > 0 && $dy > 0 && $dx * $dx + $dy * $dy < $corner * $corner) ||
                    ($dx <= 0 && $dy < $side) || ($dy <= 0 && $dx < $side)} {
                  set clash 1
                  break
                }
              }
            }
          }
          if {$clash} {
            incr lose
          } else {
            lappend keep [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
        if {!$lose} continue

        # the same array with the clashing cuts left out
        set key "[$via getName]:$keep"
        if {![dict exists $trimmed_vias $key]} {
          set new_via [odb::dbVia_create $block "[$via getName]_trim[dict size $trimmed_vias]"]
          foreach shape [$via getBoxes] {
            if {[[$shape getTechLayer] getName] eq "V1"} continue
            odb::dbBox_create $new_via [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }
          foreach cut $keep {
            odb::dbBox_create $new_via [[ord::get_db_tech] findLayer V1] {*}$cut
          }
          dict set trimmed_vias $key $new_via
        }
        set shape_type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire [dict get $trimmed_vias $key] $x $y $shape_type
        incr trimmed
        incr dropped $lose
      }
    }
  }
  puts "grid: $checked V1 arrays checked against the cells' own cuts, $dropped cuts dropped from $trimmed arrays"
}
