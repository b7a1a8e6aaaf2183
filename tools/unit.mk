# simulator command line of the unit testbenches, which scripts/ci.mk runs

# $(1) top module, $(2) files, $(3) plusargs
unit_simulate = $(POPPY) sim --threads 1 --seed 1 --top $(1) $(2) $(3)

# options of a run whose module $(1) starts from random two-state values drawn with seed $(2); the
# module's own assertions are left out, because they do not hold before its reset has arrived
unit_random_start = --two-state=random:$(2) --two-state-module $(1) --two-state-no-assert
