# layout pictures for the run records: the placed block without metal, the routed one with its signal layers
set platform_dir $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "place"}]
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $results/$stage.def

# the supply straps are left out, since they would hide the cells and wires
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.4}]
set hidden {Layers/M8 Layers/M9 Nets/Power Nets/Ground}
if {$stage eq "place"} {
  lappend hidden Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7
}
set options {}
foreach option $hidden {
  lappend options -display_option [list $option false]
}
save_image -resolution $resolution {*}$options $results/$stage.png
