# the whole block, cells only, with the spare cells highlighted, and those that an ECO took in a second colour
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

set options {}
foreach option {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6 Layers/V7 Layers/V8 Nets/Power Nets/Ground} {
  lappend options -display_option [list $option false]
}

set taken {}
if {[info exists ::env(IMAGE_TAKEN)] && $::env(IMAGE_TAKEN) ne ""} {
  set list [open $::env(IMAGE_TAKEN)]
  while {[gets $list line] >= 0} {
    if {[llength $line]} { dict set taken [lindex $line 0] 1 }
  }
  close $list
}
set list [open $::env(IMAGE_SPARES)]
while {[gets $list line] >= 0} {
  if {[lindex $line 0] eq "cell" && [$block findInst [lindex $line 2]] ne "NULL"} {
    gui::highlight_inst [lindex $line 2] [expr {[dict exists $taken [lindex $line 2]] ? 1 : 0}]
  }
}
close $list
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area $::env(IMAGE_AREA)
}
save_image -area $area -resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}] {*}$options $::env(IMAGE_PNG)
