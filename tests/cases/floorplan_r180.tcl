# bad input: one sample SRAM turned R180, which the kit's macros may not be
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus FIRM
    break
  }
}
