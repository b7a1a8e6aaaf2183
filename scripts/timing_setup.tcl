# a layout database with its parasitics, at SS or at each corner of CHECK_CORNERS, for the checks' timing reports
set platform_dir $::env(PLATFORM_DIR)
set database $::env(CHECK_DB)
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set corners [expr {[info exists ::env(CHECK_CORNERS)] && $::env(CHECK_CORNERS) ne "" ? $::env(CHECK_CORNERS) : "SS"}]

# libraries by corner
# A lone corner is left as the session's default, so its commands need no corner argument.
set several [expr {[llength $corners] > 1}]
if {$several} {
  define_corners {*}$corners
}
foreach corner $corners {
  set scene [expr {$several ? [list -corner $corner] : {}}]
  foreach name {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$scene [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${name}_${corner}_nldm_*.lib*]] 0]
    }
  }
  # the SRAMs have a typical view only, which serves every corner
  foreach master {fakeram_256x128 fakeram7_256x32} {
    read_liberty {*}$scene $platform_dir/lib/NLDM/$master.lib
  }
}
read_db $database

# CHECK_SPEF serves each corner that has no CHECK_SPEF_<corner> of its own
set corner_spef {}
foreach corner $corners {
  set file $spef
  if {[info exists ::env(CHECK_SPEF_$corner)] && $::env(CHECK_SPEF_$corner) ne ""} {
    set file $::env(CHECK_SPEF_$corner)
  }
  if {$file ne ""} {
    dict set corner_spef $corner $file
  }
}

if {[dict size $corner_spef]} {
  if {[dict size $corner_spef] != [llength $corners]} {
    puts "timing: parasitics are given for [dict keys $corner_spef] alone, of the corners $corners"
    exit 1
  }
  set described {}
  dict for {corner file} $corner_spef {
    # parasitics from an earlier layout would be timed without a word
    if {![file readable $file] || [file mtime $file] < [file mtime $database]} {
      puts "timing: $file is missing or older than $database"
      exit 1
    }
    if {$several} {
      read_spef -corner $corner $file
      lappend described "$corner $file"
    } else {
      read_spef $file
      lappend described $file
    }
  }
  set parasitics "extracted ([join $described {, }])"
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
# A placed database has no clock tree yet, so its clocks stay ideal.
set clock_tree_built [expr {![string match *place* [file tail $database]]}]
set sdc_file [expr {[info exists ::env(CHECK_SDC)] && $::env(CHECK_SDC) ne "" ? $::env(CHECK_SDC) : "constraints/func.sdc"}]
read_sdc $sdc_file
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
puts "timing: $database at [join $corners { and }], func mode, parasitics $parasitics"

# a bad case for the checks' own failure runs
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
  puts "timing: case $::env(CHECK_CASE)"
}
