# command lines of the four tools; the top Makefile holds everything else

GATESYN := gatesyn
LAYPNR := laypnr
POPPY := poppy
EQCHECK := eqcheck

SYNTH_THREADS := 8
SYNTH_EFFORT := medium
PNR_THREADS := 8

# synthesis: tools/synth.tcl reads its files and settings from the environment, and writes
# its inner stages and register hints beside the netlist for the equivalence check
synth_command = env SYNTH_STAGES=$(FLOW)/synth_stages SYNTH_HINTS=$(FLOW)/synth_hints $(GATESYN) tools/synth.tcl

# the router runs the flow's OpenROAD scripts, with its own options from pnr_options.tcl
PNR_OPTIONS := tools/pnr_options.tcl
pnr_command = env PNR_OPTIONS=$(PNR_OPTIONS) $(LAYPNR) -no_init -threads $(PNR_THREADS) -exit

# the simulator, for the project's own netlist runs
sim_command = $(POPPY) sim

# the 1.5 GHz speed grade: synthesis for speed at high effort, and the router's options of the grade
G1500_SYNTH_SETTINGS := SYNTH_EFFORT=high SYNTH_GOAL=speed
G1500_PNR_OPTIONS := tools/pnr_options_g1500.tcl
g1500_pnr_command = env PNR_OPTIONS=$(G1500_PNR_OPTIONS) $(LAYPNR) -no_init -threads $(PNR_THREADS) -exit

# the low-power layout: a weight of power in synthesis, judged on the workload's port activity.
# From a weight of 0.5 up, synthesis left twelve noise-source registers that 1.1 gates on the free
# clock, so the weight stays below that.
LP_SYNTH_SETTINGS := SYNTH_POWER=0.2

# the testbench with the block's ports dumped, for that activity
activity_build_command = $(POPPY) verilate --binary --timing --trace --trace-depth 3 -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --x-assign unique --x-initial unique
