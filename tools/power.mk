# router and simulator command lines of the power estimate, which scripts/power.mk runs

POPPY ?= poppy
LAYPNR ?= laypnr
POWER_THREADS ?= 4

# OpenROAD scripts on a DEF: netlist export and the power analysis
power_router = $(LAYPNR) -no_init -threads $(POWER_THREADS) -exit

# the routed-netlist options of the workload run; the cells run without their timing
power_verilate = $(POPPY) verilate --binary --timing --x-initial unique --x-assign unique \
  --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -j $(POWER_THREADS)
power_run_options = +verilator+rand+reset+2
