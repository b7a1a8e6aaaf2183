# a hand-off SDC read as an integrator reads it: the views' netlist, the kit's cells and SRAMs, and
# no file of the sign-off installation
set check views_sdc

proc finish {ok detail} {
  global check
  puts "[expr {$ok ? "PASS" : "FAIL"}] $check: $detail"
  exit [expr {$ok ? 0 : 1}]
}

foreach name {VIEWS_SDC VIEWS_NETLIST VIEW_CORNER PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { finish 0 "$name is not set" }
}
set sdc $::env(VIEWS_SDC)
set netlist $::env(VIEWS_NETLIST)
set corner $::env(VIEW_CORNER)
if {![dict exists {slow SS typical TT fast FF} $corner]} { finish 0 "no corner $corner" }
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach path [list $sdc $netlist] {
  if {![file readable $path] || [file size $path] == 0} { finish 0 "$path is missing or empty" }
}
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set macro_masters {fakeram_256x128 fakeram7_256x32}

# kit and SRAM views of the corner
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $lef_dir/$master.lef
}
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    # RVT at FF has a second, later SIMPLE file: the first release is read, as in the flow
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${tag}_nldm_*.lib*]] 0]
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}
read_verilog $netlist
link_design vber

# The integrator gets this one file, so a constraint that sources another file fails.
rename source check_source
proc source {args} {
  error "sources [lindex $args end], which the hand-off does not contain"
}

utl::teeStringBegin
set failed [catch {read_sdc $sdc} message]
set said [utl::teeStringEnd]
rename source {}
rename check_source source
if {$failed} {
  finish 0 "$sdc does not read: $message"
}
set warnings [regexp -all -inline -line {^\[WARNING [^\n]*} $said]
if {[llength $warnings]} {
  finish 0 "$sdc warns [llength $warnings] times, the first: [lindex $warnings 0]"
}

# every port delay a literal number against a clock, with no reference pin inside the block
set stream [open $sdc]
set text [string map [list "\\\n" " "] [read $stream]]
close $stream
set delays 0
set bad {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*(set_input_delay|set_output_delay)\M} $line]} continue
  incr delays
  if {![regexp {^\s*set_(input|output)_delay\s+-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?\s+-clock\s+(\S+|\[get_clocks \{[^\}]+\}\])(\s+-(add_delay|min|max|rise|fall|clock_fall))*\s+\[get_ports \{[^\}]+\}\]\s*$} $line]} {
    lappend bad [string trim $line]
  }
}
if {$delays == 0} {
  finish 0 "$sdc sets no port delay"
}
if {[llength $bad]} {
  finish 0 "$sdc has [llength $bad] of $delays port delays that are no number against a clock edge, the first: [lindex $bad 0]"
}
set clocks [llength [all_clocks]]
finish 1 "$sdc reads at [string tolower $tag] with $clocks clocks and $delays port delays, each a number against a clock edge"
