include = "signoff/vber.limits.toml"
design = "design.json"
patience = 3

# the layout stage judged: final after the ECO round; -D stage=route judges the routed database
[vars]
stage = "final"

[files]
synth = "build/flow/synth.v"
def = "build/flow/$stage.def"
gds = "build/flow/$stage.gds"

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
model = ["tb/models/fakeram7_256x32.v"]

# the main bench holds twelve runs, so the run with preloaded histogram counts stands here
[[extra_bench]]
top = "vber_tb"
files = ["tb/vber_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=hist_preload +seed=21 +hist_preload=tests/cases/preload/preload.hex"]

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
reason = "each reset input is asserted at once and released through its own domain's two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_toggle", "u_regs.abort_toggle", "u_regs.read_toggle", "u_regs.fab_reset_flag"]
reason = "commands and histogram read requests cross as toggles, and the fabric reset as a level, each through a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.core_done_toggle", "u_core_regs.core_read_toggle", "u_core_regs.core_reset_flag", "u_core_regs.core_idle"]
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
# (build/flow/power_sources.txt), and the bench's workload run for the activity
[power]
workload = "test=workload"
sources.VDD = [["M8", 0.100, 19.980], ["M8", 0.100, 30.780], ["M8", 0.100, 41.580], ["M8", 0.100, 52.380], ["M8", 0.100, 63.180], ["M8", 0.100, 73.980], ["M8", 0.100, 84.780], ["M8", 0.100, 9.180], ["M8", 287.558, 106.380], ["M8", 287.558, 117.180], ["M8", 287.558, 127.980], ["M8", 287.558, 138.780], ["M9", 106.380, 0.100], ["M9", 106.380, 144.890], ["M9", 117.180, 0.100], ["M9", 117.180, 144.890], ["M9", 127.980, 0.100], ["M9", 127.980, 144.890], ["M9", 138.780, 0.100], ["M9", 138.780, 144.890], ["M9", 149.580, 0.100], ["M9", 149.580, 144.890], ["M9", 160.380, 0.100], ["M9", 160.380, 144.890], ["M9", 171.180, 0.100], ["M9", 171.180, 144.890], ["M9", 181.980, 0.100], ["M9", 181.980, 144.890], ["M9", 19.980, 0.100], ["M9", 19.980, 144.890], ["M9", 192.780, 0.100], ["M9", 192.780, 144.890], ["M9", 203.580, 0.100], ["M9", 203.580, 144.890], ["M9", 214.380, 0.100], ["M9", 214.380, 144.890], ["M9", 225.180, 0.100], ["M9", 225.180, 144.890], ["M9", 235.980, 0.100], ["M9", 235.980, 144.890], ["M9", 246.780, 0.100], ["M9", 246.780, 144.890], ["M9", 257.580, 0.100], ["M9", 257.580, 144.890], ["M9", 268.380, 0.100], ["M9", 268.380, 144.890], ["M9", 279.180, 0.100], ["M9", 279.180, 144.890], ["M9", 30.780, 0.100], ["M9", 30.780, 144.890], ["M9", 41.580, 0.100], ["M9", 41.580, 144.890], ["M9", 52.380, 0.100], ["M9", 52.380, 144.890], ["M9", 63.180, 0.100], ["M9", 63.180, 144.890], ["M9", 73.980, 0.100], ["M9", 73.980, 144.890], ["M9", 84.780, 0.100], ["M9", 84.780, 144.890], ["M9", 9.180, 0.100], ["M9", 9.180, 144.890], ["M9", 95.580, 0.100], ["M9", 95.580, 144.890]]
sources.VSS = [["M8", 0.100, 14.580], ["M8", 0.100, 25.380], ["M8", 0.100, 3.780], ["M8", 0.100, 36.180], ["M8", 0.100, 46.980], ["M8", 0.100, 57.780], ["M8", 0.100, 68.580], ["M8", 0.100, 79.380], ["M8", 287.558, 100.980], ["M8", 287.558, 111.780], ["M8", 287.558, 122.580], ["M8", 287.558, 133.380], ["M9", 100.980, 0.100], ["M9", 100.980, 144.890], ["M9", 111.780, 0.100], ["M9", 111.780, 144.890], ["M9", 122.580, 0.100], ["M9", 122.580, 144.890], ["M9", 133.380, 0.100], ["M9", 133.380, 144.890], ["M9", 14.580, 0.100], ["M9", 14.580, 144.890], ["M9", 144.180, 0.100], ["M9", 144.180, 144.890], ["M9", 154.980, 0.100], ["M9", 154.980, 144.890], ["M9", 165.780, 0.100], ["M9", 165.780, 144.890], ["M9", 176.580, 0.100], ["M9", 176.580, 144.890], ["M9", 187.380, 0.100], ["M9", 187.380, 144.890], ["M9", 198.180, 0.100], ["M9", 198.180, 144.890], ["M9", 208.980, 0.100], ["M9", 208.980, 144.890], ["M9", 219.780, 0.100], ["M9", 219.780, 144.890], ["M9", 230.580, 0.100], ["M9", 230.580, 144.890], ["M9", 241.380, 0.100], ["M9", 241.380, 144.890], ["M9", 25.380, 0.100], ["M9", 25.380, 144.890], ["M9", 252.180, 0.100], ["M9", 252.180, 144.890], ["M9", 262.980, 0.100], ["M9", 262.980, 144.890], ["M9", 273.780, 0.100], ["M9", 273.780, 144.890], ["M9", 284.580, 0.100], ["M9", 284.580, 144.890], ["M9", 3.780, 0.100], ["M9", 3.780, 144.890], ["M9", 36.180, 0.100], ["M9", 36.180, 144.890], ["M9", 46.980, 0.100], ["M9", 46.980, 144.890], ["M9", 57.780, 0.100], ["M9", 57.780, 144.890], ["M9", 68.580, 0.100], ["M9", 68.580, 144.890], ["M9", 79.380, 0.100], ["M9", 79.380, 144.890], ["M9", 90.180, 0.100], ["M9", 90.180, 144.890]]
