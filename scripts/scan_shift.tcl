source [file dirname [info script]]/check_run.tcl

require_env scan_shift {SCAN_NETLIST SCAN_DIR CELL_DIR KIT_MODELS TRACE_COMMAND SCAN_SIMULATE}
set netlist $::env(SCAN_NETLIST)
set dir $::env(SCAN_DIR)
if {![file readable $netlist]} {
  finish scan_shift 0 "no netlist at $netlist"
}
file delete -force $dir
file mkdir $dir
puts "scan_shift: netlist $netlist"

# cell models under the netlist's flavour names
if {[catch {exec tclsh [file dirname [info script]]/cell_models.tcl $::env(KIT_MODELS) $::env(CELL_DIR)} message]} {
  finish scan_shift 0 "cell models not written: $message"
}

# chain lengths and polarities from the netlist
set status [run_logged "env SCAN_NETLIST=$netlist SCAN_DIR=$dir $::env(TRACE_COMMAND)" $dir/trace.log]
set trace [read_text $dir/trace.log]
foreach line [split $trace \n] {
  if {[string match "scan trace:*" $line]} {
    puts $line
  }
}
if {$status == 124} {
  finish scan_shift 0 "chain trace timed out"
}
if {$status != 0 || ![regexp {scan trace: (\d+) chains traced} $trace -> chains]} {
  set broken [regexp -all -line {^scan trace: chain \d+ broken} $trace]
  finish scan_shift 0 "chain trace failed (exit $status, $broken broken chains), see $dir/trace.log"
}

# the shift itself
set status [run_logged $::env(SCAN_SIMULATE) $dir/shift.log]
set log [read_text $dir/shift.log]
if {$status == 124} {
  finish scan_shift 0 "shift simulation timed out, see $dir/shift.log"
}

set passed 0
set flops 0
set problems {}
foreach line [split $log \n] {
  if {[regexp {^chain (\d+): ok, (\d+) flops, ([a-z-]+), (\d+) bits arrived after exactly (\d+) cycles} $line -> chain length polarity bits cycles]} {
    puts "scan_shift: $line"
    incr passed
    incr flops $length
  } elseif {[regexp {chain \d+: \d+ flops.*wrong} $line]} {
    puts "scan_shift: $line"
    lappend problems $line
  }
}
if {$status != 0} {
  finish scan_shift 0 "simulator exit $status, $passed of $chains chains shifted, [llength $problems] wrong, see $dir/shift.log"
}
if {![regexp -line {^shift simulation done after (\d+) cycles} $log -> cycles]} {
  finish scan_shift 0 "the simulation did not finish, see $dir/shift.log"
}
if {$passed != $chains || [llength $problems]} {
  finish scan_shift 0 "$passed of $chains chains shifted, [llength $problems] wrong, see $dir/shift.log"
}
finish scan_shift 1 "$chains chains, $flops flops, each pattern arrived with the traced length and polarity ($cycles cycles at 10 ns)"
