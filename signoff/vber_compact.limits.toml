kind = "block"
kit = "asap7"

# planned size: twice the estimate of 80,000 cells, since synthesis settings alone move the count by half
cells = 160000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# estimated macro power for the drop analysis; power is judged on the block's own workload run, in
# the functional mode at the typical corner, as for releases 1.1 and 1.4
[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 1.0 }
workload = "test=workload"
mode = "func"
corner = "TT"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# port budgets, as a share of the clock's period
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and replay turnaround, from the workload run
[[goal]]
figure = "bench_pass_cycles"
max = 41032

[[goal]]
figure = "bench_turnaround_cycles"
max = 72

# area recovery: the die of release 1.1 (41,708 um2, 62% starting utilization) less a tenth,
# still 2:1 with the long side east-west
[[goal]]
figure = "die_area_um2"
max = 37537

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1

# the power of release 1.4 holds: at most 84.8 mW at the workload, the 34.0 mW of macro estimates
# included, which is the block's own 56.4 mW of release 1.1 (run r21) less a tenth
[[goal]]
figure = "power_mw"
max = 84.8
