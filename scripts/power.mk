# power estimate of a placed, clock-treed or routed DEF on a bench run, by default the workload

POWER_DEF ?= build/lp/flow/final.def
POWER_SRC ?= build/src
POWER_SPEF ?=
POWER_OUT ?= build/power/estimate
# an activity file of an earlier run, in place of the simulation
POWER_SAIF ?=
# the bench test and its plusargs; a run other than the workload prints no pass figures
POWER_BENCH ?= +test=workload
# the bench's seed; left empty, the bench takes its own default, seed 1
POWER_SEED ?=
POWER_SDC ?= constraints/func.sdc
POWER_KIT_MODELS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
# the fixed SRAM figures of the sign-off limits, in mW per instance
POWER_MACRO_MW ?= fakeram_256x128 3.0 fakeram7_256x32 1.0

power_period = $(shell python3 -c 'import json; print([c["period_ns"] for c in json.load(open("$(POWER_SRC)/design.json"))["clocks"] if c["port"] == "core_clk"][0])')

power_step = env POWER_STEP=$(1) POWER_DEF=$(POWER_DEF) POWER_OUT=$(2) POWER_SPEF="$(POWER_SPEF)" POWER_SDC=$(POWER_SDC) \
  POWER_SAIF=$(3) POWER_BENCH_LOG=$(4) POWER_BENCH="$(POWER_BENCH)" POWER_SCOPE=vber_tb/dut POWER_MACRO_MW="$(POWER_MACRO_MW)" \
  $(power_router) scripts/power_estimate.tcl

.PHONY: power-estimate power-estimate-bad

power-estimate:
	@case "$(POWER_OUT)" in build/power/?*) ;; *) echo "FAIL power: POWER_OUT must lie under build/power/"; exit 1 ;; esac
	@test -r $(POWER_DEF) || { echo "FAIL power: no DEF at $(POWER_DEF)"; exit 1; }
	rm -rf $(POWER_OUT)
	mkdir -p $(POWER_OUT)
ifeq ($(POWER_SAIF),)
	@test -r $(POWER_SRC)/design.json || { echo "FAIL power: no $(POWER_SRC)/design.json"; exit 1; }

	# netlist of the DEF
	$(call power_step,netlist,$(POWER_OUT),,) > $(POWER_OUT)/netlist.log 2>&1 || \
	  { tail -5 $(POWER_OUT)/netlist.log; echo "FAIL power: no netlist from $(POWER_DEF)"; exit 1; }
	tclsh scripts/cell_models.tcl $(POWER_KIT_MODELS) $(POWER_OUT)/cells

	# the bench run, traced below the design instance only
	printf '%s\n' 'module power_trace;' '  initial begin' '    $$dumpfile("$(POWER_OUT)/activity.saif");' \
	  '    $$dumpvars(0, vber_tb.dut);' '  end' 'endmodule' 'bind vber_tb power_trace u_power_trace();' > $(POWER_OUT)/trace.sv
	$(power_verilate) --timescale 1ns/1ps --top-module vber_tb -Mdir $(POWER_OUT)/obj -o bench -I$(POWER_SRC)/tb \
	  -f $(POWER_OUT)/cells/cells.f $(POWER_SRC)/tb/models/*.v $(POWER_OUT)/netlist.v $(POWER_SRC)/tb/vber_tb.sv \
	  $(POWER_OUT)/trace.sv > $(POWER_OUT)/build.log 2>&1 || \
	  { tail -20 $(POWER_OUT)/build.log; echo "FAIL power: the bench did not build"; exit 1; }
	$(POWER_OUT)/obj/bench $(POWER_BENCH) +period_ns=$(power_period) $(if $(POWER_SEED),+seed=$(POWER_SEED)) $(power_run_options) > $(POWER_OUT)/bench.log 2>&1 || true
	tail -3 $(POWER_OUT)/bench.log
	rm -rf $(POWER_OUT)/obj $(POWER_OUT)/cells

	# power at the typical corner
	$(call power_step,power,$(POWER_OUT),$(POWER_OUT)/activity.saif,$(POWER_OUT)/bench.log) > $(POWER_OUT)/power.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|power:)' $(POWER_OUT)/power.log; \
	  test $$status -eq 0 || { grep -q '^FAIL' $(POWER_OUT)/power.log || tail -5 $(POWER_OUT)/power.log; echo "FAIL power: analysis exit $$status"; exit 1; }
else
	$(call power_step,power,$(POWER_OUT),$(POWER_SAIF),) > $(POWER_OUT)/power.log 2>&1; \
	  status=$$?; grep -E '^(FAIL|power:)' $(POWER_OUT)/power.log; \
	  test $$status -eq 0 || { grep -q '^FAIL' $(POWER_OUT)/power.log || tail -5 $(POWER_OUT)/power.log; echo "FAIL power: analysis exit $$status"; exit 1; }
endif

# The activity of the design's ports alone, as a trace of the wrong depth or scope gives it, must
# fail the estimate on its annotated share, and a workload log without its pass cycles must fail it too.
POWER_BAD := build/power/bad
power-estimate-bad:
	rm -rf $(POWER_BAD)
	mkdir -p $(POWER_BAD)
	$(call power_step,power,$(POWER_BAD),tests/cases/power/ports_only.saif,) > $(POWER_BAD)/power.log 2>&1; \
	  status=$$?; grep '^FAIL' $(POWER_BAD)/power.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL power: only .* of the pins have activity' $(POWER_BAD)/power.log; then \
	    echo "power-estimate-bad: the estimate failed on the ports' activity alone, as it must"; \
	  else \
	    echo "FAIL power-estimate-bad: the estimate did not fail on its annotated share (exit $$status)"; exit 1; \
	  fi
	$(call power_step,power,$(POWER_BAD),tests/cases/power/ports_only.saif,tests/cases/power/workload_no_figures.log) \
	  > $(POWER_BAD)/figures.log 2>&1; \
	  status=$$?; grep '^FAIL' $(POWER_BAD)/figures.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL power: the workload run printed no pass cycles' $(POWER_BAD)/figures.log; then \
	    echo "power-estimate-bad: the estimate failed on a workload log without pass cycles, as it must"; \
	  else \
	    echo "FAIL power-estimate-bad: the estimate passed a workload log without pass cycles (exit $$status)"; exit 1; \
	  fi
