# pictures of the register block before and after the release 1.1 ECO, cells only, the ECO's cells
# highlighted in the picture after it
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value $::env(IMAGE_AREA) { expr {$value}}]

set options {}
foreach option {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
  lappend options -display_option [list $option false]
}
if {[info exists ::env(IMAGE_NEW_CELLS)]} {
  set names {}
  set list [open $::env(IMAGE_NEW_CELLS)]
  while {[gets $list line] >= 0} {
    lappend names [lindex $line 0]
  }
  close $list
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      gui::highlight_inst $name 1
    }
  }
}
save_image -resolution 0.02 -area $area {*}$options $::env(IMAGE_PNG)
