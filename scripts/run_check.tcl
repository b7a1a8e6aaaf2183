# runs one check's tool session with a time-out and passes on its verdict; no verdict is a failure
source [file dirname [info script]]/check_run.tcl

lassign $argv check log command
if {$command eq ""} {
  finish $check 0 "no command given"
}
file mkdir [file dirname $log]
set status [run_logged $command $log]
set verdict ""
foreach line [split [read_text $log] \n] {
  if {[regexp "^(PASS|FAIL) $check:" $line]} {
    set verdict $line
  } elseif {[string match "$check:*" $line] || [string match "timing:*" $line]} {
    puts $line
  }
}
if {$status == 124} {
  finish $check 0 "timed out, see $log"
}
if {$verdict eq ""} {
  finish $check 0 "no verdict (exit $status), see $log"
}
puts $verdict
if {[string match PASS* $verdict] && $status != 0} {
  finish $check 0 "exit $status after a pass, see $log"
}
exit [expr {[string match PASS* $verdict] ? 0 : 1}]
