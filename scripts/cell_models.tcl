# writes the kit's RVT cell models again under the LVT and SLVT names that the netlist uses
lassign $argv kit_dir out_dir
file mkdir $out_dir

set sources [lsort [glob -directory $kit_dir asap7sc7p5t_*_RVT_*.v]]
lappend sources $kit_dir/empty.v
if {[llength $sources] < 6} {
  puts stderr "cell models: only [llength $sources] model files in $kit_dir"
  exit 1
}

set written {}
foreach source $sources {
  set handle [open $source]
  set text [read $handle]
  close $handle
  if {![regexp {module \w+_ASAP7_75t_R\M} $text]} {
    puts stderr "cell models: no RVT cell in $source"
    exit 1
  }
  set base [file rootname [file tail $source]]

  # the user primitives stay in the RVT copy alone, since one definition serves every flavour
  regsub -all {\nprimitive\s.*?\nendprimitive} $text "\n" cells_only

  foreach tag {R L SL} {
    set body [expr {$tag eq "R" ? $text : $cells_only}]
    regsub -all {(module \w+_ASAP7_75t_)R\M} $body "\\1$tag" body
    set target $out_dir/${base}_$tag.v
    set handle [open $target w]
    puts -nonewline $handle $body
    close $handle
    lappend written $target
  }
}

set list [open $out_dir/cells.f w]
puts $list [join $written \n]
close $list
puts "cell models: [llength $written] files in $out_dir"
