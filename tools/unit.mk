# simulator command line of the unit testbenches, which scripts/ci.mk runs

# $(1) top module, $(2) files, $(3) plusargs
unit_simulate = $(POPPY) sim --threads 1 --seed 1 --top $(1) $(2) $(3)
