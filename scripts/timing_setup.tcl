# the slow corner, a layout database and its parasitics, for the checks' timing reports
set platform_dir $::env(PLATFORM_DIR)
set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

foreach name {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_SS_nldm_*.lib*]] 0]
  }
}
foreach master {fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
read_db $database

if {$spef ne ""} {
  # parasitics from an earlier layout would be timed without a word
  if {![file readable $spef] || [file mtime $spef] < [file mtime $database]} {
    puts "timing: $spef is missing or older than $database"
    exit 1
  }
  read_spef $spef
  set parasitics "extracted ($spef)"
} elseif {[string match *cts* [file tail $database]] || [string match *place* [file tail $database]]} {
  source $platform_dir/setRC.tcl
  # the tree runs on M5, and the platform's clock wire is far more resistive
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
  set parasitics "estimated from global routing, no extracted parasitics"
}
# Parasitics come first, because the constraints take the mean clock arrival at the registers
# as their port reference once the tree is built.
set clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "timing: $database at SS, func mode, parasitics $parasitics"

# a bad case for the checks' own failure runs
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  puts "timing: case $::env(CHECK_CASE)"
}
