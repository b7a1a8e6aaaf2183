# simulator and router command lines of the project's own checks, which scripts/checks.mk runs

POPPY ?= poppy
LAYPNR ?= laypnr
CHECK_THREADS := 4

# scan shift on a netlist, $(1) chain parameters, $(2) cell models, $(3) netlist; the cells run without their timing
scan_simulate = $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top scan_shift_tb -I$(1) -f $(2)/cells.f \
  $(SRAM_MODELS) $(3) scripts/scan_shift_tb.sv

# four states on the RTL files $(1), with the kit's flops, clock gates and SRAM models
fourstate_simulate = $(POPPY) sim --threads $(CHECK_THREADS) -nospecify --top fourstate_tb \
  $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(SRAM_MODELS) $(1) scripts/fourstate_tb.sv

# OpenROAD scripts on the router's own databases, which OpenROAD cannot read
check_router = $(LAYPNR) -no_init -threads $(CHECK_THREADS) -exit
