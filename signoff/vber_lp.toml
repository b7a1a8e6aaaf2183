include = "signoff/vber_lp.limits.toml"
design = "build/src/design.json"
patience = 3

# the low-power layout: the 1.1 sources laid out again in the 1.1 footprint; -D stage=route
# judges its routed database
[vars]
stage = "final"
flow = "build/lp/flow"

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
# (build/flow/power_sources.txt); workload, mode and corner come from the limits
[power]
sources.VDD = [["M9", 10.329, 0.100], ["M9", 10.329, 144.890], ["M9", 100.329, 0.100], ["M9", 100.329, 144.890], ["M9", 106.329, 0.100], ["M9", 106.329, 144.890], ["M9", 112.329, 0.100], ["M9", 112.329, 144.890], ["M9", 118.329, 0.100], ["M9", 118.329, 144.890], ["M9", 124.329, 0.100], ["M9", 124.329, 144.890], ["M9", 130.329, 0.100], ["M9", 130.329, 144.890], ["M9", 136.329, 0.100], ["M9", 136.329, 144.890], ["M9", 142.329, 0.100], ["M9", 142.329, 144.890], ["M9", 148.329, 0.100], ["M9", 148.329, 144.890], ["M9", 154.329, 0.100], ["M9", 154.329, 144.890], ["M9", 16.329, 0.100], ["M9", 16.329, 144.890], ["M9", 160.329, 0.100], ["M9", 160.329, 144.890], ["M9", 166.329, 0.100], ["M9", 166.329, 144.890], ["M9", 172.329, 0.100], ["M9", 172.329, 144.890], ["M9", 178.329, 0.100], ["M9", 178.329, 144.890], ["M9", 184.329, 0.100], ["M9", 184.329, 144.890], ["M9", 190.329, 0.100], ["M9", 190.329, 144.890], ["M9", 196.329, 0.100], ["M9", 196.329, 144.890], ["M9", 202.329, 0.100], ["M9", 202.329, 144.890], ["M9", 208.329, 0.100], ["M9", 208.329, 144.890], ["M9", 214.329, 0.100], ["M9", 214.329, 144.890], ["M9", 22.329, 0.100], ["M9", 22.329, 144.890], ["M9", 220.329, 0.100], ["M9", 220.329, 144.890], ["M9", 226.329, 0.100], ["M9", 226.329, 144.890], ["M9", 232.329, 0.100], ["M9", 232.329, 144.890], ["M9", 238.329, 0.100], ["M9", 238.329, 144.890], ["M9", 244.329, 0.100], ["M9", 244.329, 144.890], ["M9", 250.329, 0.100], ["M9", 250.329, 144.890], ["M9", 256.329, 0.100], ["M9", 256.329, 144.890], ["M9", 262.329, 0.100], ["M9", 262.329, 144.890], ["M9", 268.329, 0.100], ["M9", 268.329, 144.890], ["M9", 274.329, 0.100], ["M9", 274.329, 144.890], ["M9", 28.329, 0.100], ["M9", 28.329, 144.890], ["M9", 280.329, 0.100], ["M9", 280.329, 144.890], ["M9", 286.329, 0.100], ["M9", 286.329, 144.890], ["M9", 34.329, 0.100], ["M9", 34.329, 144.890], ["M9", 4.329, 0.100], ["M9", 4.329, 144.890], ["M9", 40.329, 0.100], ["M9", 40.329, 144.890], ["M9", 46.329, 0.100], ["M9", 46.329, 144.890], ["M9", 52.329, 0.100], ["M9", 52.329, 144.890], ["M9", 58.329, 0.100], ["M9", 58.329, 144.890], ["M9", 64.329, 0.100], ["M9", 64.329, 144.890], ["M9", 70.329, 0.100], ["M9", 70.329, 144.890], ["M9", 76.329, 0.100], ["M9", 76.329, 144.890], ["M9", 82.329, 0.100], ["M9", 82.329, 144.890], ["M9", 88.329, 0.100], ["M9", 88.329, 144.890], ["M9", 94.329, 0.100], ["M9", 94.329, 144.890]]
sources.VSS = [["M9", 1.329, 0.100], ["M9", 1.329, 144.890], ["M9", 103.329, 0.100], ["M9", 103.329, 144.890], ["M9", 109.329, 0.100], ["M9", 109.329, 144.890], ["M9", 115.329, 0.100], ["M9", 115.329, 144.890], ["M9", 121.329, 0.100], ["M9", 121.329, 144.890], ["M9", 127.329, 0.100], ["M9", 127.329, 144.890], ["M9", 13.329, 0.100], ["M9", 13.329, 144.890], ["M9", 133.329, 0.100], ["M9", 133.329, 144.890], ["M9", 139.329, 0.100], ["M9", 139.329, 144.890], ["M9", 145.329, 0.100], ["M9", 145.329, 144.890], ["M9", 151.329, 0.100], ["M9", 151.329, 144.890], ["M9", 157.329, 0.100], ["M9", 157.329, 144.890], ["M9", 163.329, 0.100], ["M9", 163.329, 144.890], ["M9", 169.329, 0.100], ["M9", 169.329, 144.890], ["M9", 175.329, 0.100], ["M9", 175.329, 144.890], ["M9", 181.329, 0.100], ["M9", 181.329, 144.890], ["M9", 187.329, 0.100], ["M9", 187.329, 144.890], ["M9", 19.329, 0.100], ["M9", 19.329, 144.890], ["M9", 193.329, 0.100], ["M9", 193.329, 144.890], ["M9", 199.329, 0.100], ["M9", 199.329, 144.890], ["M9", 205.329, 0.100], ["M9", 205.329, 144.890], ["M9", 211.329, 0.100], ["M9", 211.329, 144.890], ["M9", 217.329, 0.100], ["M9", 217.329, 144.890], ["M9", 223.329, 0.100], ["M9", 223.329, 144.890], ["M9", 229.329, 0.100], ["M9", 229.329, 144.890], ["M9", 235.329, 0.100], ["M9", 235.329, 144.890], ["M9", 241.329, 0.100], ["M9", 241.329, 144.890], ["M9", 247.329, 0.100], ["M9", 247.329, 144.890], ["M9", 25.329, 0.100], ["M9", 25.329, 144.890], ["M9", 253.329, 0.100], ["M9", 253.329, 144.890], ["M9", 259.329, 0.100], ["M9", 259.329, 144.890], ["M9", 265.329, 0.100], ["M9", 265.329, 144.890], ["M9", 271.329, 0.100], ["M9", 271.329, 144.890], ["M9", 277.329, 0.100], ["M9", 277.329, 144.890], ["M9", 283.329, 0.100], ["M9", 283.329, 144.890], ["M9", 31.329, 0.100], ["M9", 31.329, 144.890], ["M9", 37.329, 0.100], ["M9", 37.329, 144.890], ["M9", 43.329, 0.100], ["M9", 43.329, 144.890], ["M9", 49.329, 0.100], ["M9", 49.329, 144.890], ["M9", 55.329, 0.100], ["M9", 55.329, 144.890], ["M9", 61.329, 0.100], ["M9", 61.329, 144.890], ["M9", 67.329, 0.100], ["M9", 67.329, 144.890], ["M9", 7.329, 0.100], ["M9", 7.329, 144.890], ["M9", 73.329, 0.100], ["M9", 73.329, 144.890], ["M9", 79.329, 0.100], ["M9", 79.329, 144.890], ["M9", 85.329, 0.100], ["M9", 85.329, 144.890], ["M9", 91.329, 0.100], ["M9", 91.329, 144.890], ["M9", 97.329, 0.100], ["M9", 97.329, 144.890]]

# The low-power layout keeps the die, pins and pin shapes of the 1.1 abstract, so that its abstract
# takes the place of 1.1's; placement and the clock tree are its own. Its floorplan takes them from
# views/1.1/vber.lef, the committed abstract below must equal the one built, and the own check
# lp-lef-same holds that abstract to 1.1's byte for byte.

# the released abstract and timing models of the low-power layout in views/1.4/, against those of a fresh make lp-views
[[rebuilt]]
committed = "views/1.4/vber.lef"
built = "build/lp/views/vber.lef"

[[rebuilt]]
committed = "views/1.4/vber_ss.lib"
built = "build/lp/views/vber_ss.lib"

[[rebuilt]]
committed = "views/1.4/vber_tt.lib"
built = "build/lp/views/vber_tt.lib"

[[rebuilt]]
committed = "views/1.4/vber_ff.lib"
built = "build/lp/views/vber_ff.lib"
