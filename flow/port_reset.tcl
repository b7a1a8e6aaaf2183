# layout bounds of the core reset's way to smp_ready and res_valid
# The reset input clears both port flops at once, through the output stage of the core reset
# synchronizer. The constraints time the input as an asynchronous path of one period and the stage's
# wires as a recovery path of one period, which left the ports falling up to 0.74 ns after
# core_rst_n. The layout holds both to tighter bounds, so that the ports fall well within a cycle.
set_max_delay -ignore_clock_latency 100 -from [get_ports core_rst_n] \
  -to [get_pins {u_core_reset.u_first/SETN u_core_reset.u_second/RESETN}]
set_max_delay -ignore_clock_latency 200 -through [get_pins u_core_reset.u_second/QN] \
  -to [get_pins {u_buffer.u_ready_port/SETN u_result.u_valid_port/SETN}]
