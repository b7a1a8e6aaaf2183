# time from a reset input's fall to each port that it clears at once, through the asynchronous
# arcs of the synchronizer's output stage and the port flops, at the slow corner
set platform $::env(PLATFORM_DIR)
set limits [dict create smp_ready $::env(RESET_DROP_CORE_PS) res_valid $::env(RESET_DROP_CORE_PS) \
  irq $::env(RESET_DROP_FAB_PS)]

foreach lib [glob $platform/lib/NLDM/*_SS_*.lib*] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)

# The timer leaves preset and clear arcs out by default, and these paths run through them.
set sta_preset_clear_arcs_enabled 1
create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set failed 0
foreach {reset port} {core_rst_n smp_ready core_rst_n res_valid fab_rst_n irq} {
  set paths [find_timing_paths -from [get_ports $reset] -to [get_ports $port] -unconstrained -path_delay max]
  if {[llength $paths] == 0} {
    puts "FAIL reset_drop: no path from $reset to $port"
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  set arrival [get_property $path arrival]
  set stages {}
  foreach point [get_property $path points] {
    set name [get_full_name [get_property $point pin]]
    if {[regexp {/(SETN|RESETN)$} $name]} {
      lappend stages $name
    }
  }
  set limit [dict get $limits $port]
  puts [format "reset_drop: %s falls %.1f ps after %s (at most %s), through %s" $port $arrival $reset $limit [join $stages {, }]]
  if {[llength $stages] < 2} {
    puts "FAIL reset_drop: the path to $port does not run through the synchronizer and the port flop"
    set failed 1
  } elseif {$arrival > $limit} {
    puts [format "FAIL reset_drop: %s falls %.1f ps after %s, over %s ps" $port $arrival $reset $limit]
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "PASS reset_drop: smp_ready and res_valid fall within $::env(RESET_DROP_CORE_PS) ps of core_rst_n, irq within $::env(RESET_DROP_FAB_PS) ps of fab_rst_n"
