set platform_dir $::env(PLATFORM_DIR)
set results $::env(FLOW_RESULTS)
set stage [expr {[info exists ::env(IMAGE_STAGE)] ? $::env(IMAGE_STAGE) : "cts"}]
set picture $::env(CONGESTION_IMAGE)
set summary [file rootname $picture].txt
file delete -force $picture $summary

set def_file $results/$stage.def
if {![file readable $def_file]} {
  puts "FAIL congestion: no DEF at $def_file"
  exit 1
}

# libraries and the layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach tag {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_256x32} {
  read_lef $platform_dir/lef/$master.lef
}
read_def $def_file

# The layer range and the adjustments are taken from the routing stage's own scripts, so that the
# picture follows any change made there.
proc flow_commands {file command} {
  set channel [open $file]
  set lines [lsearch -all -inline -regexp [split [read $channel] \n] "^\\s*$command\\s"]
  close $channel
  if {$lines eq {}} {
    puts "FAIL congestion: no $command line in $file"
    exit 1
  }
  return $lines
}
foreach line [concat [flow_commands flow/setup.tcl set_routing_layers] \
                [flow_commands flow/route.tcl set_global_routing_layer_adjustment]] {
  puts [string trim $line]
  eval $line
}

# global route, kept even where it overflows
tee -file $summary {global_route -allow_congestion -verbose}

# heat map over the macros, with the cells and the supply grid hidden
# The map counts tracks under obstructions as used, so the SRAMs show near full where M1 to M4 are
# blocked. OpenROAD warns (GUI-0066) that the map is empty at the first picture and fills it as it draws.
gui::set_heatmap Routing ShowLegend 1
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
set options {}
foreach {control value} {
  {Layers/*} false
  {Nets/*} false
  {Instances/StdCells/*} false
  {Instances/Physical/*} false
  {Instances/Macro} true
  {Heat Maps/Routing Congestion} true
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $resolution {*}$options $picture

if {![file exists $picture] || [file size $picture] == 0} {
  puts "FAIL congestion: no picture written to $picture"
  exit 1
}
