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
SIGNOFF_SPEF ?= $(firstword $(wildcard build/signoff/vber/parasitics/SS.spef) \
  $(wildcard $(CHECK_FLOW)/final_slow.spef))
SLVT_LIMIT_PCT ?= 28
INSERTION_LIMIT_PS ?= 380
SKEW_LIMIT_PS ?= 60

TRACE_COMMAND = openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/scan_trace.tcl
# extracted parasitics belong to the routed layout alone
check_spef = $(if $(filter final.odb,$(notdir $(1))),$(SIGNOFF_SPEF),$(if $(filter route.odb,$(notdir $(1))),$(wildcard $(CHECK_FLOW)/route_slow.spef)))

.PHONY: own-checks own-checks-bad scan-shift scan-shift-bad fourstate fourstate-bad slvt-share slvt-share-bad \
  clock-report clock-report-bad path-report path-report-bad reset-drop reset-drop-bad views-lef views-lef-bad views-timing views-timing-bad

# every check runs, and the closing line counts them; each runs in a make of the same top file
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))

own-checks:
	@passed=0; failed=0; \
	for check in scan-shift fourstate slvt-share clock-report path-report reset-drop views-lef views-timing; do \
	  if $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own-checks: $$passed passed, $$failed failed"; test $$failed -eq 0

own-checks-bad:
	@passed=0; failed=0; \
	for check in scan-shift-bad fourstate-bad slvt-share-bad clock-report-bad path-report-bad reset-drop-bad views-lef-bad \
	  views-timing-bad; do \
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

# the ports that a reset input clears at once, against that input's fall, at SS on the final layout
RESET_DROP_CORE_PS ?= 500
RESET_DROP_FAB_PS ?= 1250
reset_drop_run = env CHECK_DB=$(CHECK_FLOW)/final.odb CHECK_SPEF=$(SIGNOFF_SPEF) RESET_DROP_CORE_PS=$(1) RESET_DROP_FAB_PS=$(2) \
  tclsh scripts/run_check.tcl reset_drop $(3) "$(check_router) scripts/reset_drop.tcl"

reset-drop:
	@test -f $(CHECK_FLOW)/final.odb || { echo "FAIL reset_drop: no final database in $(CHECK_FLOW)"; exit 1; }
	@$(call reset_drop_run,$(RESET_DROP_CORE_PS),$(RESET_DROP_FAB_PS),$(CHECKS)/reset_drop/reset_drop.log)

# the same layout against bounds of 100 ps must fail
reset-drop-bad:
	@mkdir -p $(CHECKS)/reset_drop_bad
	@$(call reset_drop_run,100,100,$(CHECKS)/reset_drop_bad/tightened.log) > $(CHECKS)/reset_drop_bad/verdict.txt 2>&1 || true
	$(call expect_failure,$(CHECKS)/reset_drop_bad/tightened.log,falls .* over 100 ps,reset_drop at 100 ps)

# stall and broadcast paths apart from the rest, setup at SS and hold at FF
# The final layout takes the sign-off run's extraction when that run wrote both corners after the
# layout, and otherwise the flow's own, written beside the database.
SIGNOFF_PARASITICS ?= build/signoff/vber/parasitics
path_signoff = $(if $(filter final.odb,$(notdir $(1))),$(shell \
  test $(SIGNOFF_PARASITICS)/SS.spef -nt $(1) && test $(SIGNOFF_PARASITICS)/FF.spef -nt $(1) && echo yes))
path_spef = $(if $(call path_signoff,$(1)),$(SIGNOFF_PARASITICS)/$(2).spef,$(wildcard $(basename $(1))_$(3).spef))
path_origin = $(if $(call path_signoff,$(1)),the sign-off run's extraction,the flow's extraction)

# the router's timer settings that make its delays those of the sign-off timer, $(4) in place of them
PATH_TIMER_SETTINGS ?= tools/check_timer.tcl
path_report_run = env CHECK_DB=$(1) CHECK_SPEF=$(call path_spef,$(1),SS,slow) CHECK_SPEF_FF=$(call path_spef,$(1),FF,fast) \
  PATH_PARASITICS_ORIGIN="$(call path_origin,$(1))" CHECK_CASE=$(3) PATH_REPORT=$(2).rpt \
  CHECK_TIMER_SETTINGS=$(or $(4),$(PATH_TIMER_SETTINGS)) \
  tclsh scripts/run_check.tcl path_report $(2).log "$(check_router) scripts/path_report.tcl"

path-report:
	@mkdir -p $(CHECKS)/path_report && rm -f $(CHECKS)/path_report/path_report.rpt
	@$(call path_report_run,$(PATH_DB),$(CHECKS)/path_report/path_report,) > $(CHECKS)/path_report/verdict.txt; \
	  status=$$?; cat $(CHECKS)/path_report/path_report.rpt 2>/dev/null; cat $(CHECKS)/path_report/verdict.txt; exit $$status

# the stall register taken out of timing, the core clock shortened, hold checks taken off the stall
# and broadcast registers, lane 3 cut off from the broadcast root, a path report that comes out empty,
# and timer settings that are missing
PATH_BAD := $(CHECKS)/path_bad
path_bad_run = $(call path_report_run,$(PATH_DB),$(PATH_BAD)/$(1),tests/cases/path_report/$(1).tcl) > $(PATH_BAD)/$(1).out 2>&1 || true

path-report-bad:
	@mkdir -p $(PATH_BAD)
	@$(call path_bad_run,no_stall)
	$(call expect_failure,$(PATH_BAD)/no_stall.out,no setup path in: stall into,path_report without stall paths)
	@$(call path_bad_run,short_clock)
	$(call expect_failure,$(PATH_BAD)/short_clock.out,negative setup slack,path_report at a shorter core clock)
	@$(call path_bad_run,no_hold)
	$(call expect_failure,$(PATH_BAD)/no_hold.out,no hold path in: stall into,path_report without hold paths)
	@$(call path_bad_run,no_lane_broadcast)
	$(call expect_failure,$(PATH_BAD)/no_lane_broadcast.out,no setup path in: root into lane 3,path_report without broadcast into lane 3)
	@$(call path_bad_run,empty_report)
	$(call expect_failure,$(PATH_BAD)/empty_report.out,unparsed report section,path_report on an empty path report)
	@rm -f $(PATH_BAD)/missing_settings.tcl; $(call path_report_run,$(PATH_DB),$(PATH_BAD)/no_settings,,$(PATH_BAD)/missing_settings.tcl) > $(PATH_BAD)/no_settings.out 2>&1 || true
	$(call expect_failure,$(PATH_BAD)/no_settings.out,timer settings .* are missing,path_report without its timer settings)

# hand-off views: the LEF against the planned pins, supply pins and obstructions, and the Liberty
# of each corner in a test top against the flat block of the same layout
CHECK_VIEWS ?= $(or $(VIEWS),build/views)
VIEW_CHECKS := $(CHECKS)/views
VIEW_CORNERS := slow:ss typical:tt fast:ff
VIEW_CASES := tests/cases/views

VIEWS_ROW_END ?=
VIEWS_RESULT_MIDDLE ?=
views_lef_run = env VIEWS_LEF=$(1) VIEWS_LIB=$(2) VIEWS_ROW_END=$(VIEWS_ROW_END) VIEWS_RESULT_MIDDLE=$(VIEWS_RESULT_MIDDLE) \
  tclsh scripts/run_check.tcl views_lef $(3) "tclsh scripts/check_views_lef.tcl"

views-lef:
	@mkdir -p $(VIEW_CHECKS)
	@$(call views_lef_run,$(CHECK_VIEWS)/vber.lef,$(CHECK_VIEWS)/vber_ss.lib,$(VIEW_CHECKS)/lef.log)

# each bad LEF is the built one with one fault: a result pin on M6, a sample pin moved off its edge,
# a sample pin without a shape, M3 left open, a VSS shape on the west edge, a line that the check
# does not read, a cut file and a missing one
VIEW_LEF_BAD := $(VIEW_CHECKS)/lef_bad
views_lef_bad_run = sed -f $(VIEW_CASES)/$(1).sed $(CHECK_VIEWS)/vber.lef > $(VIEW_LEF_BAD)/$(1).lef; \
  ! cmp -s $(CHECK_VIEWS)/vber.lef $(VIEW_LEF_BAD)/$(1).lef || { echo "FAIL views_lef_bad: $(1).sed no longer changes the LEF"; exit 1; }; \
  $(call views_lef_run,$(VIEW_LEF_BAD)/$(1).lef,$(CHECK_VIEWS)/vber_ss.lib,$(VIEW_LEF_BAD)/$(1).log) > $(VIEW_LEF_BAD)/$(1).out 2>&1 || true

views-lef-bad:
	@test -s $(CHECK_VIEWS)/vber.lef || { echo "FAIL views_lef_bad: no $(CHECK_VIEWS)/vber.lef to derive the cases from"; exit 1; }
	@rm -rf $(VIEW_LEF_BAD) && mkdir -p $(VIEW_LEF_BAD)
	@$(call views_lef_bad_run,result_on_m6)
	$(call expect_failure,$(VIEW_LEF_BAD)/result_on_m6.out,res_valid on M6,views_lef with a result pin on M6)
	@$(call views_lef_bad_run,sample_off_edge)
	$(call expect_failure,$(VIEW_LEF_BAD)/sample_off_edge.out,smp_valid at .* off the west edge,views_lef with a sample pin off the west edge)
	@$(call views_lef_bad_run,sample_no_shape)
	$(call expect_failure,$(VIEW_LEF_BAD)/sample_no_shape.out,smp_valid has no shape,views_lef with a sample pin without a shape)
	@$(call views_lef_bad_run,m3_open)
	$(call expect_failure,$(VIEW_LEF_BAD)/m3_open.out,M3 open at,views_lef without the M3 obstruction)
	@$(call views_lef_bad_run,vss_west)
	$(call expect_failure,$(VIEW_LEF_BAD)/vss_west.out,is no strap end on the north or south edge,views_lef with a VSS shape on the west edge)
	@$(call views_lef_bad_run,unread_line)
	$(call expect_failure,$(VIEW_LEF_BAD)/unread_line.out,unparsed: ANTENNAGATEAREA,views_lef with a line it does not read)
	@head -n 2000 $(CHECK_VIEWS)/vber.lef > $(VIEW_LEF_BAD)/cut.lef
	@$(call views_lef_run,$(VIEW_LEF_BAD)/cut.lef,$(CHECK_VIEWS)/vber_ss.lib,$(VIEW_LEF_BAD)/cut.log) > $(VIEW_LEF_BAD)/cut.out 2>&1 || true
	$(call expect_failure,$(VIEW_LEF_BAD)/cut.out,ends before END LIBRARY,views_lef on a cut LEF)
	@$(call views_lef_run,$(VIEW_LEF_BAD)/missing.lef,$(CHECK_VIEWS)/vber_ss.lib,$(VIEW_LEF_BAD)/missing.log) > $(VIEW_LEF_BAD)/missing.out 2>&1 || true
	$(call expect_failure,$(VIEW_LEF_BAD)/missing.out,could not be read,views_lef on a missing LEF)

# The flat block is timed from the views' netlist and SPEF, then the model in the test top.
views_timing_command = sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_views_timing.tcl
views_flat_run = rm -f $(2); env VIEW_CORNER=$(1) CHECK_SIDE=flat FLAT_FIGURES=$(2) FLAT_NETLIST=$(CHECK_VIEWS)/vber.v \
  FLAT_SPEF=$(3) tclsh scripts/run_check.tcl views_timing $(4) "$(views_timing_command)"
views_top_run = env VIEW_CORNER=$(1) CHECK_SIDE=top FLAT_FIGURES=$(2) VIEWS_LIB=$(3) TIMING_REPORT=$(4).rpt \
  tclsh scripts/run_check.tcl views_timing $(4).log "$(views_timing_command)"

views-timing:
	@mkdir -p $(VIEW_CHECKS)
	@failed=0; \
	for entry in $(VIEW_CORNERS); do \
	  corner=$${entry%:*}; tag=$${entry#*:}; \
	  $(call views_flat_run,$$corner,$(VIEW_CHECKS)/flat_$$tag.tcl,$(CHECK_VIEWS)/vber_$$tag.spef,$(VIEW_CHECKS)/flat_$$tag.log) || { failed=1; continue; }; \
	  $(call views_top_run,$$corner,$(VIEW_CHECKS)/flat_$$tag.tcl,$(CHECK_VIEWS)/vber_$$tag.lib,$(VIEW_CHECKS)/top_$$tag) || failed=1; \
	done; \
	exit $$failed

# the SS SPEF without one net, the FF model against the flat block at SS, a cut model, a missing
# model, and flat figures whose port section is empty
VIEW_TIMING_BAD := $(VIEW_CHECKS)/timing_bad

views-timing-bad:
	@rm -rf $(VIEW_TIMING_BAD) && mkdir -p $(VIEW_TIMING_BAD)
	@awk -f $(VIEW_CASES)/drop_first_net.awk $(CHECK_VIEWS)/vber_ss.spef > $(VIEW_TIMING_BAD)/dropped_net.spef
	@$(call views_flat_run,slow,$(VIEW_TIMING_BAD)/dropped_net.tcl,$(VIEW_TIMING_BAD)/dropped_net.spef,$(VIEW_TIMING_BAD)/dropped_net.log) > $(VIEW_TIMING_BAD)/dropped_net.out 2>&1 || true
	$(call expect_failure,$(VIEW_TIMING_BAD)/dropped_net.out,drivers with loads and 0 partly without parasitics,views_timing on a SPEF without one net)
	@$(call views_flat_run,slow,$(VIEW_TIMING_BAD)/flat_ss.tcl,$(CHECK_VIEWS)/vber_ss.spef,$(VIEW_TIMING_BAD)/flat_ss.log) || \
	  { echo "FAIL views_timing_bad: the flat block did not time, see $(VIEW_TIMING_BAD)/flat_ss.log"; exit 1; }
	@$(call views_top_run,slow,$(VIEW_TIMING_BAD)/flat_ss.tcl,$(CHECK_VIEWS)/vber_ff.lib,$(VIEW_TIMING_BAD)/wrong_corner) > $(VIEW_TIMING_BAD)/wrong_corner.out 2>&1 || true
	$(call expect_failure,$(VIEW_TIMING_BAD)/wrong_corner.out,port_slack ss: .* apart:,views_timing with the FF model at SS)
	@head -n 3000 $(CHECK_VIEWS)/vber_ss.lib > $(VIEW_TIMING_BAD)/cut.lib
	@$(call views_top_run,slow,$(VIEW_TIMING_BAD)/flat_ss.tcl,$(VIEW_TIMING_BAD)/cut.lib,$(VIEW_TIMING_BAD)/cut) > $(VIEW_TIMING_BAD)/cut.out 2>&1 || true
	$(call expect_failure,$(VIEW_TIMING_BAD)/cut.out,the model could not be read,views_timing on a cut model)
	@$(call views_top_run,slow,$(VIEW_TIMING_BAD)/flat_ss.tcl,$(VIEW_TIMING_BAD)/missing.lib,$(VIEW_TIMING_BAD)/missing) > $(VIEW_TIMING_BAD)/missing.out 2>&1 || true
	$(call expect_failure,$(VIEW_TIMING_BAD)/missing.out,missing.lib is missing,views_timing on a missing model)
	@tclsh $(VIEW_CASES)/empty_ports.tcl $(VIEW_TIMING_BAD)/flat_ss.tcl $(VIEW_TIMING_BAD)/no_ports.tcl
	@$(call views_top_run,slow,$(VIEW_TIMING_BAD)/no_ports.tcl,$(CHECK_VIEWS)/vber_ss.lib,$(VIEW_TIMING_BAD)/no_ports) > $(VIEW_TIMING_BAD)/no_ports.out 2>&1 || true
	$(call expect_failure,$(VIEW_TIMING_BAD)/no_ports.out,no ports section,views_timing on flat figures without ports)
