# clocks
set shift_period 10000.0

create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name fab_clk -period $shift_period [get_ports fab_clk]
set_clock_uncertainty -setup 60 [get_clocks {core_clk fab_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk fab_clk}]

# Every scan flop shifts, so the scan enable is held high.
set_case_analysis 1 [get_ports scan_en]
# Both resets stay inactive while the chains shift.
set_case_analysis 1 [get_ports {core_rst_n fab_rst_n}]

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
set budget [expr {0.50 * $shift_period}]

# core_clk ports
set core_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13}
set core_in [concat [get_ports {smp_valid smp_data[*] res_ready scan_en}] [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]]
set core_out [concat [get_ports {smp_ready res_valid res_data[*]}] [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]]
set_input_delay {*}$core_edge -max $budget $core_in
set_input_delay {*}$core_edge -min 0 $core_in
set_output_delay {*}$core_edge -max $budget $core_out
set_output_delay {*}$core_edge -min 0 $core_out

# fab_clk ports
set fab_chains {14 15}
set fab_in [concat [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}] [get_ports [lmap chain $fab_chains { format {scan_in[%d]} $chain }]]]
set fab_out [concat [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] irq}] [get_ports [lmap chain $fab_chains { format {scan_out[%d]} $chain }]]]
set_input_delay {*}$fab_edge -max $budget $fab_in
set_input_delay {*}$fab_edge -min 0 $fab_in
set_output_delay {*}$fab_edge -max $budget $fab_out
set_output_delay {*}$fab_edge -min 0 $fab_out

# crossings
# No chain crosses between the clocks, and the functional crossings that remain are synchronized, so they get only a bound of one shift period.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks fab_clk] -to [get_clocks core_clk]
# Hold between the two clocks has no meaning, since they are asynchronous.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
