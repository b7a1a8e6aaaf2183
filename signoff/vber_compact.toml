include = "signoff/vber_compact.limits.toml"
design = "build/src/design.json"
patience = 3

# the compact layout: the low-power netlist of release 1.4 in a die a tenth smaller; -D stage=route
# judges its routed database
[vars]
stage = "final"
flow = "build/compact/flow"

[files]
synth = "build/lp/synth.v"
def = "$flow/$stage.def"
gds = "$flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

# the testbench's model, which can leave preloaded counts where the histogram clear writes zeros
[[macro]]
name = "fakeram7_256x32"
model = ["build/src/tb/models/fakeram7_256x32.v"]

# the main bench holds twelve runs, so the run with preloaded histogram counts stands here
[[extra_bench]]
top = "vber_tb"
files = ["build/src/tb/vber_tb.sv"]
inc = ["build/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=hist_preload +seed=21 +hist_preload=tests/cases/preload/preload.hex"]

# the settings check at odd but supported codewords, run to their end, and a sweep of random settings
[[extra_bench]]
top = "vber_tb"
files = ["build/src/tb/vber_tb.sv"]
inc = ["build/src/tb"]
timescale = "1ns/1ps"
plusargs = ["+test=settings +seed=17", "+test=settings +seed=27"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by location after the first placement, and scan_en reaches the clock gates' SE pins there"

[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes single transfers and ignores burst type and protection, and only bit 1 of HTRANS tells a transfer (NONSEQ, SEQ) from none (IDLE, BUSY), as the interface specifies"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fab_rst_n"]
modes = ["func"]
reason = "each reset input clears the port flops of smp_ready, res_valid and irq, and core_rst_n the core reset flag that the fabric side reads, at once, through their asynchronous set or reset from the output stage of its own domain's two-flop reset synchronizer, which the input resets at once and which releases on the clock; the internal logic takes the reset from two ordinary flops behind that stage, so every internal reset and gate enable asserts on one edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_toggle", "u_regs.abort_toggle", "u_regs.read_toggle", "u_regs.fab_reset_flag"]
reason = "commands and histogram read requests cross as toggles, and the fabric reset as a level, each through a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_done_toggle", "u_core_regs.core_read_toggle", "u_core_regs.u_reset_flag", "u_core_regs.core_idle"]
reason = "completion and read acknowledges cross as toggles, the core reset and idle status as levels, each through a two-flop synchronizer in the fabric domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg", "u_regs.cmd_code", "u_regs.read_addr"]
reason = "configuration, command code and read address are held by the fabric side until the synchronized toggle has been taken, and the core loads them on that toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.core_read_data"]
reason = "histogram and status read data is held by the core side until the fabric side takes it on the synchronized acknowledge"

# feed points at the strap ends on the die edges, where the parent's straps continue the block's
# (build/compact/flow/power_sources.txt); workload, mode and corner come from the limits
[power]
sources.VDD = [["M9", 101.106, 0.100], ["M9", 101.106, 136.790], ["M9", 107.106, 0.100], ["M9", 107.106, 136.790], ["M9", 11.106, 0.100], ["M9", 11.106, 136.790], ["M9", 113.106, 0.100], ["M9", 113.106, 136.790], ["M9", 119.106, 0.100], ["M9", 119.106, 136.790], ["M9", 125.106, 0.100], ["M9", 125.106, 136.790], ["M9", 131.106, 0.100], ["M9", 131.106, 136.790], ["M9", 137.106, 0.100], ["M9", 137.106, 136.790], ["M9", 143.106, 0.100], ["M9", 143.106, 136.790], ["M9", 149.106, 0.100], ["M9", 149.106, 136.790], ["M9", 155.106, 0.100], ["M9", 155.106, 136.790], ["M9", 161.106, 0.100], ["M9", 161.106, 136.790], ["M9", 167.106, 0.100], ["M9", 167.106, 136.790], ["M9", 17.106, 0.100], ["M9", 17.106, 136.790], ["M9", 173.106, 0.100], ["M9", 173.106, 136.790], ["M9", 179.106, 0.100], ["M9", 179.106, 136.790], ["M9", 185.106, 0.100], ["M9", 185.106, 136.790], ["M9", 191.106, 0.100], ["M9", 191.106, 136.790], ["M9", 197.106, 0.100], ["M9", 197.106, 136.790], ["M9", 203.106, 0.100], ["M9", 203.106, 136.790], ["M9", 209.106, 0.100], ["M9", 209.106, 136.790], ["M9", 215.106, 0.100], ["M9", 215.106, 136.790], ["M9", 221.106, 0.100], ["M9", 221.106, 136.790], ["M9", 227.106, 0.100], ["M9", 227.106, 136.790], ["M9", 23.106, 0.100], ["M9", 23.106, 136.790], ["M9", 233.106, 0.100], ["M9", 233.106, 136.790], ["M9", 239.106, 0.100], ["M9", 239.106, 136.790], ["M9", 245.106, 0.100], ["M9", 245.106, 136.790], ["M9", 251.106, 0.100], ["M9", 251.106, 136.790], ["M9", 257.106, 0.100], ["M9", 257.106, 136.790], ["M9", 263.106, 0.100], ["M9", 263.106, 136.790], ["M9", 269.106, 0.100], ["M9", 269.106, 136.790], ["M9", 29.106, 0.100], ["M9", 29.106, 136.790], ["M9", 35.106, 0.100], ["M9", 35.106, 136.790], ["M9", 41.106, 0.100], ["M9", 41.106, 136.790], ["M9", 47.106, 0.100], ["M9", 47.106, 136.790], ["M9", 5.106, 0.100], ["M9", 5.106, 136.790], ["M9", 53.106, 0.100], ["M9", 53.106, 136.790], ["M9", 59.106, 0.100], ["M9", 59.106, 136.790], ["M9", 65.106, 0.100], ["M9", 65.106, 136.790], ["M9", 71.106, 0.100], ["M9", 71.106, 136.790], ["M9", 77.106, 0.100], ["M9", 77.106, 136.790], ["M9", 83.106, 0.100], ["M9", 83.106, 136.790], ["M9", 89.106, 0.100], ["M9", 89.106, 136.790], ["M9", 95.106, 0.100], ["M9", 95.106, 136.790]]
sources.VSS = [["M9", 104.106, 0.100], ["M9", 104.106, 136.790], ["M9", 110.106, 0.100], ["M9", 110.106, 136.790], ["M9", 116.106, 0.100], ["M9", 116.106, 136.790], ["M9", 122.106, 0.100], ["M9", 122.106, 136.790], ["M9", 128.106, 0.100], ["M9", 128.106, 136.790], ["M9", 134.106, 0.100], ["M9", 134.106, 136.790], ["M9", 14.106, 0.100], ["M9", 14.106, 136.790], ["M9", 140.106, 0.100], ["M9", 140.106, 136.790], ["M9", 146.106, 0.100], ["M9", 146.106, 136.790], ["M9", 152.106, 0.100], ["M9", 152.106, 136.790], ["M9", 158.106, 0.100], ["M9", 158.106, 136.790], ["M9", 164.106, 0.100], ["M9", 164.106, 136.790], ["M9", 170.106, 0.100], ["M9", 170.106, 136.790], ["M9", 176.106, 0.100], ["M9", 176.106, 136.790], ["M9", 182.106, 0.100], ["M9", 182.106, 136.790], ["M9", 188.106, 0.100], ["M9", 188.106, 136.790], ["M9", 194.106, 0.100], ["M9", 194.106, 136.790], ["M9", 2.106, 0.100], ["M9", 2.106, 136.790], ["M9", 20.106, 0.100], ["M9", 20.106, 136.790], ["M9", 200.106, 0.100], ["M9", 200.106, 136.790], ["M9", 206.106, 0.100], ["M9", 206.106, 136.790], ["M9", 212.106, 0.100], ["M9", 212.106, 136.790], ["M9", 218.106, 0.100], ["M9", 218.106, 136.790], ["M9", 224.106, 0.100], ["M9", 224.106, 136.790], ["M9", 230.106, 0.100], ["M9", 230.106, 136.790], ["M9", 236.106, 0.100], ["M9", 236.106, 136.790], ["M9", 242.106, 0.100], ["M9", 242.106, 136.790], ["M9", 248.106, 0.100], ["M9", 248.106, 136.790], ["M9", 254.106, 0.100], ["M9", 254.106, 136.790], ["M9", 26.106, 0.100], ["M9", 26.106, 136.790], ["M9", 260.106, 0.100], ["M9", 260.106, 136.790], ["M9", 266.106, 0.100], ["M9", 266.106, 136.790], ["M9", 272.106, 0.100], ["M9", 272.106, 136.790], ["M9", 32.106, 0.100], ["M9", 32.106, 136.790], ["M9", 38.106, 0.100], ["M9", 38.106, 136.790], ["M9", 44.106, 0.100], ["M9", 44.106, 136.790], ["M9", 50.106, 0.100], ["M9", 50.106, 136.790], ["M9", 56.106, 0.100], ["M9", 56.106, 136.790], ["M9", 62.106, 0.100], ["M9", 62.106, 136.790], ["M9", 68.106, 0.100], ["M9", 68.106, 136.790], ["M9", 74.106, 0.100], ["M9", 74.106, 136.790], ["M9", 8.106, 0.100], ["M9", 8.106, 136.790], ["M9", 80.106, 0.100], ["M9", 80.106, 136.790], ["M9", 86.106, 0.100], ["M9", 86.106, 136.790], ["M9", 92.106, 0.100], ["M9", 92.106, 136.790], ["M9", 98.106, 0.100], ["M9", 98.106, 136.790]]

# The compact layout keeps every port of release 1.4 on its edge and in its order along the edge, so
# that an integrator can move the block into the smaller slot with the same pin plan; the pins'
# places along the edges and the outline change.
[frozen]
start = "build/lp/flow/final.def"
keep = ["ports", "pin_order"]
reason = "the compact layout takes the place of the 1.4 macro in a smaller slot, with the same pins on the same edges in the same order"

# the released abstract and timing models of the compact layout in views/1.5/, against those of a fresh make compact-views
[[rebuilt]]
committed = "views/1.5/vber.lef"
built = "build/compact/views/vber.lef"

[[rebuilt]]
committed = "views/1.5/vber_ss.lib"
built = "build/compact/views/vber_ss.lib"

[[rebuilt]]
committed = "views/1.5/vber_tt.lib"
built = "build/compact/views/vber_tt.lib"

[[rebuilt]]
committed = "views/1.5/vber_ff.lib"
built = "build/compact/views/vber_ff.lib"
