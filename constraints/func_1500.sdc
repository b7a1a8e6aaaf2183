# The 1.5 GHz speed grade: written by g1500/g1500.mk from constraints/func.sdc, whose core period it
# replaces (666.6 ps for 740.7); every other line is the 1.35 GHz block's.
# clocks
set core_period 666.6
set fab_period 2500.0

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name fab_clk -period $fab_period [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

# Scan shift is off in functional mode, so the scan enable is held low.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their own delays get 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fab_edge [at_mean_arrival fab_clk]

# sample stream
set sample_in [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $sample_in
set_input_delay {*}$core_edge -min 0 $sample_in
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] [get_ports smp_ready]
set_output_delay {*}$core_edge -min 0 [get_ports smp_ready]

# result stream
set_input_delay {*}$core_edge -max [expr {0.45 * $core_period}] [get_ports res_ready]
set_input_delay {*}$core_edge -min 0 [get_ports res_ready]
set result_out [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_edge -max [expr {0.45 * $core_period}] $result_out
set_output_delay {*}$core_edge -min 0 $result_out

# ahb slave and interrupt
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}]
set_input_delay {*}$fab_edge -max [expr {0.50 * $fab_period}] $ahb_in
set_input_delay {*}$fab_edge -min 0 $ahb_in
set_output_delay {*}$fab_edge -max [expr {0.50 * $fab_period}] $ahb_out
set_output_delay {*}$fab_edge -min 0 $ahb_out

# scan ports, each against its own chain's clock
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set fab_chains {14 15}
set core_scan_in [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set fab_scan_in [get_ports [lmap chain $fab_chains { format {scan_in[%d]} $chain }]]
set fab_scan_out [get_ports [lmap chain $fab_chains { format {scan_out[%d]} $chain }]]
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_edge -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$fab_edge -max [expr {0.50 * $fab_period}] $fab_scan_in
set_input_delay {*}$fab_edge -min 0 $fab_scan_in
set_output_delay {*}$fab_edge -max [expr {0.50 * $fab_period}] $fab_scan_out
set_output_delay {*}$fab_edge -min 0 $fab_scan_out

# resets
# The core reset is asynchronous and reaches only its own reset synchronizer, so its delay is bounded in place of a budget.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
# The fabric reset is the AHB's HRESETn and meets only its own synchronizer.
set_max_delay -ignore_clock_latency $fab_period -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# crossings
# Commands and status pass two-flop synchronizers and wide data is held until a synchronized handshake, so a crossing needs only a bound, one core period, which keeps the bits of a word together.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold between the two clocks has no meaning, since they are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
