# copies a netlist with one scan flop's pin reconnected: tclsh break_chain.tcl IN OUT INSTANCE PIN CONNECTION
lassign $argv source target instance pin connection

set handle [open $source]
set text [read $handle]
close $handle

# the database escapes the brackets that the netlist writes as an escaped identifier
set plain [string map {\\ {}} $instance]
set start [string first " \\$plain " $text]
if {$start < 0} {
  set start [string first " $plain (" $text]
}
if {$start < 0} {
  puts stderr "break_chain: no instance $plain in $source"
  exit 1
}
set end [string first ");" $text $start]
set statement [string range $text $start $end]
if {![regsub "\\.$pin\\(\[^()\]*\\)" $statement ".$pin\($connection\)" changed]} {
  puts stderr "break_chain: $plain has no pin $pin"
  exit 1
}

set handle [open $target w]
puts -nonewline $handle [string replace $text $start $end $changed]
close $handle
puts "break_chain: $plain .${pin}($connection) in $target"
