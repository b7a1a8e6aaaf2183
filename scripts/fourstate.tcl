source [file dirname [info script]]/check_run.tcl

require_env fourstate {FOURSTATE_DIR FOURSTATE_SIMULATE}
set dir $::env(FOURSTATE_DIR)
file mkdir $dir

set status [run_logged $::env(FOURSTATE_SIMULATE) $dir/fourstate.log]
set log [read_text $dir/fourstate.log]
if {$status == 124} {
  finish fourstate 0 "simulation timed out, see $dir/fourstate.log"
}

# the phases that the testbench must have reached
set phases {}
foreach line [split $log \n] {
  if {[regexp {^fourstate: ([a-z -]+): read} $line -> phase]} {
    puts $line
    dict set phases $phase 1
  } elseif {[regexp -nocase {error} $line] && ![string match "fourstate:*" $line]} {
    puts $line
  }
}
set missing {}
foreach phase {"after power-on reset" "core reset alone" "after core reset alone" "after fabric reset alone"} {
  if {![dict exists $phases $phase]} {
    lappend missing $phase
  }
}

if {![regexp -line {^fourstate: (\d+) core_clk and (\d+) fab_clk checks, (\d+) unknown control outputs} $log -> core fab unknown]} {
  finish fourstate 0 "no summary from the simulation (exit $status), see $dir/fourstate.log"
}
if {$status != 0 || $unknown || !$core || !$fab || [llength $missing]} {
  finish fourstate 0 "exit $status, $unknown unknown control outputs in $core core_clk and $fab fab_clk checks[expr {[llength $missing] ? ", phases not reached: [join $missing {, }]" : ""}]"
}
finish fourstate 1 "smp_ready, res_valid, ahb_hreadyout, ahb_hresp and irq known in all $core core_clk and $fab fab_clk checks, through power-on, core-alone and fabric-alone resets with res_ready low"
