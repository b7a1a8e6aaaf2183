# synthesis of the block at the slow corner; the make include passes files and settings in the environment
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef

set_thread_count $::env(SYNTH_THREADS)

# libraries: standard cells first, since the first file sets the units
foreach flavour {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram7_256x32.lib]
read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
read_lef -library [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef $lef_dir/fakeram_256x128.lef $lef_dir/fakeram7_256x32.lef]

# DFFHQx4 has no scan twin, so every flop is DFFHQNx1 and becomes SDFHx1 after the floorplan.
# LVT is the base flavour: the RVT library is read only for the cells that the RTL and the SDC name.
# FAx1 chains in RVT were the worst paths of the first placement, so adders are built from gates.
set_dont_use [list *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DLL* DHL* DFFASRHQN* \
  ICGx2p67DC* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* *_ASAP7_75t_R FAx1*]

read_rtl -top $::env(TOP) {*}$::env(RTL_FILES)

# registers stay as written, so the RTL check pairs them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells ICGx1_ASAP7_75t_L

# cells keep their module's path, which the lane guide regions use
# Lanes keep their borders, or logic of the shared configuration is merged across them and its gates serve every lane from one place.
set_keep_hierarchy -all -across
set_keep_hierarchy vber_lane
set_flatten_separator .

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# inner stages and register hints guide the equivalence check
set stage_options {}
if {[info exists ::env(SYNTH_STAGES)]} {
  lappend stage_options -stages $::env(SYNTH_STAGES)
}
if {[info exists ::env(SYNTH_GOAL)]} {
  lappend stage_options -goal $::env(SYNTH_GOAL)
}

# power weight, judged on the block's ports at work in the workload run
if {[info exists ::env(SYNTH_ACTIVITY)]} {
  read_activity -scope activity/bench/dut -clock core_clk $::env(SYNTH_ACTIVITY)
}
if {[info exists ::env(SYNTH_POWER)]} {
  lappend stage_options -power $::env(SYNTH_POWER)
}
synthesize -effort $::env(SYNTH_EFFORT) {*}$stage_options
if {[info exists ::env(SYNTH_HINTS)]} {
  write_hints $::env(SYNTH_HINTS)
}
report_results
if {[info exists ::env(SYNTH_POWER)]} {
  report_power
}
report_cell_usage > $::env(SYNTH_REPORT)
write_netlist -flat -paths $::env(SYNTH_NETLIST)
