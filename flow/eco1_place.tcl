# Free sites for new cells: fill within 10 um and three rows of each is taken out, the new cells are
# legalized with every other cell locked, and the fill that none of them covers comes back. The
# fill taken out for good is added to a list.
proc place_new_cells {new_cells removed_list} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row_height [[lindex [$block getRows] 0] getSite]
  set row_height [$row_height getHeight]
  set reach [expr {10 * $dbu}]
  set lifted {}
  foreach inst [$block getInsts] {
    if {![string match {FILLER*} [[$inst getMaster] getName]] && ![string match {DECAP*} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach cell $new_cells {
      lassign [$cell getLocation] x y
      set width [[$cell getMaster] getWidth]
      if {[$box xMax] > $x - $reach && [$box xMin] < $x + $width + $reach &&
          [$box yMax] > $y - 3 * $row_height && [$box yMin] < $y + 4 * $row_height} {
        lappend lifted [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  puts "eco: [llength $lifted] fill cells lifted"

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach cell $new_cells {
    $cell setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set db [ord::get_db]
  set restored 0
  set removed_fill {}
  foreach entry $lifted {
    lassign $entry name master x y orient
    set width [[$db findMaster $master] getWidth]
    set height [[$db findMaster $master] getHeight]
    set covered 0
    foreach cell $new_cells {
      set box [$cell getBBox]
      if {[$box xMax] > $x && [$box xMin] < $x + $width && [$box yMax] > $y && [$box yMin] < $y + $height} {
        set covered 1
        break
      }
    }
    if {$covered} {
      lappend removed_fill "$name $master"
      continue
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  puts "eco: $restored fill cells back, [llength $removed_fill] taken out under new cells"
  set out [open $removed_list a]
  puts $out [join $removed_fill \n]
  close $out
}
