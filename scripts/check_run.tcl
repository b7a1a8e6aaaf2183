# shared by the check drivers: one verdict line, and commands run with a time-out into a log
proc finish {check ok detail} {
  puts "[expr {$ok ? {PASS} : {FAIL}}] $check: $detail"
  exit [expr {$ok ? 0 : 1}]
}

# returns the command's exit status, 124 on a time-out and -1 when it could not be started
proc run_logged {command log} {
  set timeout [expr {[info exists ::env(CHECK_TIMEOUT)] ? $::env(CHECK_TIMEOUT) : 1800}]
  set status [catch {exec timeout $timeout sh -c $command > $log 2>@1} message options]
  if {!$status} {
    return 0
  }
  set code [dict get $options -errorcode]
  if {[lindex $code 0] ne "CHILDSTATUS"} {
    return -1
  }
  return [lindex $code 2]
}

proc read_text {path} {
  if {![file readable $path]} {
    return ""
  }
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc require_env {check names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      finish $check 0 "$name is not set"
    }
  }
}
