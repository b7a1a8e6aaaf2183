lassign $argv source target
set handle [open $source]
set figures [read $handle]
close $handle
dict set figures ports {}
set handle [open $target w]
puts $handle $figures
close $handle
