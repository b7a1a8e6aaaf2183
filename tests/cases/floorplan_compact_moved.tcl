# bad input: lane 0's histogram SRAM moved from the band's west end to the band's middle
set block [ord::get_db_block]
set row_end 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set row_end [expr {max($row_end, [[$inst getBBox] xMax])}]
  }
}
set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {[string match {g_lane?0?.u_lane.u_hist.u_ram} [string map {\\ {}} [$inst getName]]]} {
    set box [$inst getBBox]
    set middle [expr {([[$block getCoreArea] xMin] + $row_end - [$box getDX]) / 2 / $site * $site}]
    $inst setPlacementStatus PLACED
    $inst setLocation $middle [$box yMin]
    $inst setPlacementStatus FIRM
  }
}
