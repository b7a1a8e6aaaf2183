# the project's own checks of what the sign-off command does not measure, run from the project root

include tools/checks.mk

CHECKS := build/checks
CHECK_FLOW := build/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
SRAM_MODELS := $(PLATFORM_DIR)/verilog/fakeram_256x128.v $(PLATFORM_DIR)/verilog/fakeram7_256x32.v
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# the latest layout stage that has written a file of this kind
check_stages := place cts route final
check_latest = $(lastword $(foreach stage,$(check_stages),$(wildcard $(CHECK_FLOW)/$(stage).$(1))))

SCAN_NETLIST ?= $(or $(call check_latest,v),$(CHECK_FLOW)/place.v)
SLVT_DEF ?= $(or $(call check_latest,def),$(CHECK_FLOW)/place.def)
CLOCK_DATABASES ?= $(foreach stage,cts route final,$(wildcard $(CHECK_FLOW)/$(stage).odb))
PATH_DB ?= $(or $(call check_latest,odb),$(CHECK_FLOW)/route.odb)
# the final layout takes the sign-off command's extraction after a whole run, else the router's own
SIGNOFF_SPEF ?= $(firstword $(wildcard build/signoff/vber/parasitics/slow*.spef build/signoff/vber/parasitics/*slow*.spef) \
  $(wildcard $(CHECK_FLOW)/final_slow.spef))
SLVT_LIMIT_PCT ?= 28
INSERTION_LIMIT_PS ?= 380
SKEW_LIMIT_PS ?= 60

TRACE_COMMAND = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_trace.tcl
# extracted parasitics belong to the routed layout alone
check_spef = $(if $(filter final.odb,$(notdir $(1))),$(SIGNOFF_SPEF),$(if $(filter route.odb,$(notdir $(1))),$(wildcard $(CHECK_FLOW)/route_slow.spef)))

.PHONY: own-checks own-checks-bad scan-shift scan-shift-bad fourstate fourstate-bad slvt-share slvt-share-bad \
  clock-report clock-report-bad path-report path-report-bad

# every check runs, and the closing line counts them; each runs in a make of the same top file
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

own-checks:
	@passed=0; failed=0; \
	for check in scan-shift fourstate slvt-share clock-report path-report; do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

own-checks-bad:
	@passed=0; failed=0; \
	for check in scan-shift-bad fourstate-bad slvt-share-bad clock-report-bad path-report-bad; do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks-bad: $$passed passed, $$failed failed"; test $$failed -eq 0

# expects a check's run to fail with a given line: $(1) log, $(2) what must be in it, $(3) the case
define expect_failure
	@if grep -q "^PASS" $(1); then echo "FAIL $(3): the check passed a bad input"; exit 1; fi
	@grep -q -e "$(2)" $(1) || { echo "FAIL $(3): no line '$(2)' in $(1)"; exit 1; }
	@grep "^FAIL" $(1)
	@echo "PASS $(3): the check failed as it must"
endef

# scan shift through every chain
scan_shift_run = env SCAN_NETLIST=$(1) SCAN_DIR=$(2) CELL_DIR=$(CHECKS)/cells KIT_MODELS=$(KIT_MODELS) \
  TRACE_COMMAND="$(TRACE_COMMAND)" SCAN_SIMULATE="$(call scan_simulate,$(2),$(CHECKS)/cells,$(1))" \
  tclsh scripts/scan_shift.tcl

scan-shift:
	@$(call scan_shift_run,$(SCAN_NETLIST),$(CHECKS)/scan)

# one flop of chain 5 with its scan enable tied low, which only the simulation sees,
# and one of chain 9 with its scan input open, which the trace sees
SCAN_BAD := $(CHECKS)/scan_bad
scan-shift-bad:
	@rm -rf $(SCAN_BAD) && mkdir -p $(SCAN_BAD)/trace
	@env SCAN_NETLIST=$(SCAN_NETLIST) SCAN_DIR=$(SCAN_BAD)/trace $(TRACE_COMMAND) > $(SCAN_BAD)/trace.log 2>&1 || \
	  { echo "FAIL scan_shift_bad: the good netlist did not trace, see $(SCAN_BAD)/trace.log"; exit 1; }
	@tclsh tests/cases/scan_shift/break_chain.tcl $(SCAN_NETLIST) $(SCAN_BAD)/enable_low.v \
	  "$$(awk '$$1 == "chain" && $$2 == 5 && $$3 == "flop" && $$4 == 400 { print $$5 }' $(SCAN_BAD)/trace/chains.txt)" SE "1'b0"
	@$(call scan_shift_run,$(SCAN_BAD)/enable_low.v,$(SCAN_BAD)/enable_low) > $(SCAN_BAD)/enable_low.log 2>&1 || true
	$(call expect_failure,$(SCAN_BAD)/enable_low.log,chain 5: [0-9]* flops.*wrong,scan_shift enable tied low)
	@tclsh tests/cases/scan_shift/break_chain.tcl $(SCAN_NETLIST) $(SCAN_BAD)/input_open.v \
	  "$$(awk '$$1 == "chain" && $$2 == 9 && $$3 == "flop" && $$4 == 100 { print $$5 }' $(SCAN_BAD)/trace/chains.txt)" SI ""
	@$(call scan_shift_run,$(SCAN_BAD)/input_open.v,$(SCAN_BAD)/input_open) > $(SCAN_BAD)/input_open.log 2>&1 || true
	$(call expect_failure,$(SCAN_BAD)/input_open.log,chain 9 broken,scan_shift scan input open)

# four-state run of the RTL through each reset
fourstate_run = env FOURSTATE_DIR=$(1) FOURSTATE_SIMULATE="$(call fourstate_simulate,$(2))" tclsh scripts/fourstate.tcl

fourstate:
	@$(call fourstate_run,$(CHECKS)/fourstate,$(RTL_FILES))

# a copy of the RTL whose result port has lost the reset of res_valid
FOURSTATE_BAD := $(CHECKS)/fourstate_bad
fourstate-bad:
	@rm -rf $(FOURSTATE_BAD) && mkdir -p $(FOURSTATE_BAD)/rtl
	@cp $(RTL_FILES) $(FOURSTATE_BAD)/rtl/
	@sed -f tests/cases/fourstate/no_valid_reset.sed rtl/vber_result.sv > $(FOURSTATE_BAD)/rtl/vber_result.sv
	@! cmp -s rtl/vber_result.sv $(FOURSTATE_BAD)/rtl/vber_result.sv || \
	  { echo "FAIL fourstate_bad: the case no longer changes rtl/vber_result.sv"; exit 1; }
	@$(call fourstate_run,$(FOURSTATE_BAD),$(addprefix $(FOURSTATE_BAD)/rtl/,$(notdir $(RTL_FILES)))) > $(FOURSTATE_BAD)/run.log 2>&1 || true
	$(call expect_failure,$(FOURSTATE_BAD)/run.log,res_valid unknown,fourstate without the res_valid reset)

# SLVT share of the placed or routed cells
slvt_share_run = env SLVT_DEF=$(1) SLVT_LIMIT_PCT=$(2) tclsh scripts/slvt_share.tcl

slvt-share:
	@$(call slvt_share_run,$(SLVT_DEF),$(SLVT_LIMIT_PCT))

SLVT_BAD := $(CHECKS)/slvt_bad
slvt-share-bad:
	@mkdir -p $(SLVT_BAD)
	@$(call slvt_share_run,$(SLVT_DEF),5) > $(SLVT_BAD)/lowered.log 2>&1 || true
	$(call expect_failure,$(SLVT_BAD)/lowered.log,against at most 5%,slvt_share at a 5% limit)
	@$(call slvt_share_run,tests/cases/slvt_share/slvt_30pct.def,$(SLVT_LIMIT_PCT)) > $(SLVT_BAD)/doctored.log 2>&1 || true
	$(call expect_failure,$(SLVT_BAD)/doctored.log,3 of 10 logic cells,slvt_share on 3 SLVT cells in 10)
	@$(call slvt_share_run,tests/cases/slvt_share/truncated.def,$(SLVT_LIMIT_PCT)) > $(SLVT_BAD)/truncated.log 2>&1 || true
	$(call expect_failure,$(SLVT_BAD)/truncated.log,no complete COMPONENTS,slvt_share on a cut DEF)

# core_clk insertion delay and skew after the tree and after routing
clock_report_run = env CHECK_DB=$(1) CHECK_SPEF=$(call check_spef,$(1)) INSERTION_LIMIT_PS=$(2) SKEW_LIMIT_PS=$(3) \
  tclsh scripts/run_check.tcl clock_report $(CHECKS)/clock/$(basename $(notdir $(1))).log \
  "$(check_router) scripts/clock_report.tcl"

clock-report:
	@test -n "$(CLOCK_DATABASES)" || { echo "FAIL clock_report: no database after the clock tree in $(CHECK_FLOW)"; exit 1; }
	@failed=0; \
	$(foreach database,$(CLOCK_DATABASES),$(call clock_report_run,$(database),$(INSERTION_LIMIT_PS),$(SKEW_LIMIT_PS)) || failed=1;) \
	exit $$failed

clock-report-bad:
	@test -n "$(CLOCK_DATABASES)" || { echo "FAIL clock_report_bad: no database after the clock tree in $(CHECK_FLOW)"; exit 1; }
	@mkdir -p $(CHECKS)/clock_bad
	@$(call clock_report_run,$(firstword $(CLOCK_DATABASES)),100,5) > $(CHECKS)/clock_bad/tightened.log 2>&1 || true
	$(call expect_failure,$(CHECKS)/clock_bad/tightened.log,insertion .* (at most 100),clock_report at 100 ps and 5 ps)

# stall and broadcast paths apart from the rest
path_report_run = env CHECK_DB=$(1) CHECK_SPEF=$(call check_spef,$(1)) CHECK_CASE=$(3) PATH_REPORT=$(2).rpt \
  tclsh scripts/run_check.tcl path_report $(2).log "$(check_router) scripts/path_report.tcl"

path-report:
	@mkdir -p $(CHECKS)/path_report
	@$(call path_report_run,$(PATH_DB),$(CHECKS)/path_report/path_report,) > $(CHECKS)/path_report/verdict.txt; \
	  status=$$?; cat $(CHECKS)/path_report/path_report.rpt 2>/dev/null; cat $(CHECKS)/path_report/verdict.txt; exit $$status

# the stall register taken out of timing, and the core clock shortened
path-report-bad:
	@mkdir -p $(CHECKS)/path_bad
	@$(call path_report_run,$(PATH_DB),$(CHECKS)/path_bad/no_stall,tests/cases/path_report/no_stall.tcl) > $(CHECKS)/path_bad/no_stall.out 2>&1 || true
	$(call expect_failure,$(CHECKS)/path_bad/no_stall.out,no path in: Stall paths,path_report without stall paths)
	@$(call path_report_run,$(PATH_DB),$(CHECKS)/path_bad/short_clock,tests/cases/path_report/short_clock.tcl) > $(CHECKS)/path_bad/short_clock.out 2>&1 || true
	$(call expect_failure,$(CHECKS)/path_bad/short_clock.out,negative slack,path_report at a shorter core clock)
