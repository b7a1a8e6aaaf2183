# four-state run of the testbench in Poppy, from the project root: make -f tools/bench.mk bench-four-state

POPPY ?= poppy
BENCH_TEST ?= registers
BENCH_SEED ?= 7
BENCH_DIR ?= build/bench/poppy
BENCH_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_SOURCES = rtl/vber_pkg.sv $(filter-out rtl/vber_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v $(BENCH_CELLS) tb/vber_tb.sv

.PHONY: bench-four-state
bench-four-state:
	mkdir -p $(BENCH_DIR)
	$(POPPY) sim --threads 1 -Itb --top vber_tb --seed $(BENCH_SEED) $(BENCH_SOURCES) \
	  +test=$(BENCH_TEST) +seed=$(BENCH_SEED) +period_ns=0.7407 > $(BENCH_DIR)/$(BENCH_TEST).log 2>&1; \
	  status=$$?; tail -3 $(BENCH_DIR)/$(BENCH_TEST).log; \
	  test $$status -eq 0 && test "$$(grep -v -e '^- ' -e '^poppy:' $(BENCH_DIR)/$(BENCH_TEST).log | tail -1)" = "BENCH PASS"
