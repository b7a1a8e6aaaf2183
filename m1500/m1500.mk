# release 1.3: the function of the metal-only ECO, patched into a copy of the 1.1 sources for the grade
M := build/m1500
M_SRC := $(M)/src
M_PATCHES := $(sort $(wildcard m1500/*.patch))
M_RTL_FILES = $(addprefix $(M_SRC)/,$(RTL_FILES))

.PHONY: m1500-src m1500-synth m1500-bench m1500-model

# patched copy of the 1.1 RTL, model and testbench
$(M)/stamps/src.sum: FORCE | $(ECO_SRC)/design.json
	$(call stamp,$@,$(ECO_SRC)/design.json $(addprefix $(ECO_SRC)/,$(RTL_FILES)) \
	  $(wildcard $(ECO_SRC)/model/*.py $(ECO_SRC)/tb/*.sv $(ECO_SRC)/tb/*.svh $(ECO_SRC)/tb/*.sh $(ECO_SRC)/tb/models/*) \
	  $(M_PATCHES) m1500/design.py)

$(M_SRC)/design.json: $(M)/stamps/src.sum
	rm -rf $(M_SRC) && mkdir -p $(M_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tb $(M_SRC)/
	for patch in $(M_PATCHES); do patch -s -p1 -d $(M_SRC) < $$patch || exit 1; done
	python3 m1500/design.py $(ECO_SRC)/design.json $(ECO_SRC) $(M_SRC) $(G_SDC) > $@

m1500-src: $(M_SRC)/design.json

# synthesis with the grade's settings and constraints
$(M)/stamps/synth.sum: FORCE | $(M_SRC)/design.json
	$(call stamp,$@,$(M_RTL_FILES) $(G_SDC) tools/synth.tcl tools/tools.mk)

$(M)/synth.v: $(M)/stamps/synth.sum
	env TOP=vber RTL_FILES="$(M_RTL_FILES)" SDC_FILE=$(G_SDC) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(G1500_SYNTH_SETTINGS) \
	  SYNTH_REPORT=$(M)/synth_cells.rpt SYNTH_NETLIST=$@ \
	  $(subst $(FLOW)/,$(M)/,$(synth_command)) > $(M)/synth.log 2>&1 || { tail -20 $(M)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(M)/synth.log

m1500-synth: $(M)/synth.v

# The testbench runs from the copy, which takes the checkout's test cases through a link. The
# bench script runs the twelve runs of design.json, and the runs below follow on its build at the
# grade's core period. The settings interrupt is also part of the registers run.
M_BENCH := $(abspath $(M))/bench
M_EXTRA_RUNS := "+test=hist_preload +seed=21 +hist_preload=tests/cases/preload/preload.hex" \
  "+test=settings +seed=17" "+test=settings +seed=27" "+test=irq_settings +seed=31" "+test=irq_settings +seed=32"

m1500-bench: $(M_SRC)/design.json
	ln -sfn $(CURDIR)/tests $(M_SRC)/tests
	cd $(M_SRC) && BENCH_BUILD=$(M_BENCH)/verilator BENCH_JOBS=4 sh tb/run_bench.sh
	@cd $(M_SRC) && rm -f $(M_BENCH)/extra_failed && number=0; \
	for args in $(M_EXTRA_RUNS); do \
	  number=$$((number + 1)); log=$(M_BENCH)/verilator/extra$$number.log; \
	  $(M_BENCH)/verilator/vber_tb $$args +period_ns=0.6666 > $$log 2>&1 || true; \
	  if [ "$$(grep -v '^- ' $$log | tail -1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "PASS  $$args"; \
	  else \
	    echo "FAIL  $$args  ($$log)"; grep -m 5 -E '^ERROR|%Error' $$log; echo "$$args" >> $(M_BENCH)/extra_failed; \
	  fi; \
	done; \
	test ! -f $(M_BENCH)/extra_failed
	$(MAKE) --no-print-directory -C $(M_SRC) -f $(CURDIR)/tools/bench.mk bench-four-state \
	  BENCH_TEST=irq_settings BENCH_SEED=31 BENCH_DIR=$(M_BENCH)/four_state

# the model's unit tests, from the checkout's root for its test cases
m1500-model: $(M_SRC)/design.json
	python3 -m unittest discover -s $(M_SRC)/model
