# reset and crossing cases at the ports, each run at both core_clk periods of the limits
RESET_CASES := build/resetcases
RESET_CASES_RTL ?= $(SRC)/rtl
RESET_CASES_DEPS = $(if $(filter $(SRC)/rtl,$(RESET_CASES_RTL)),$(SRC)/design.json)
RESET_CASES_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
  $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_CASES_BENCH := tests/unit/vber_reset_cases_tb.sv
RESET_CASES_PERIODS := 0.7407 0.6666
RESET_CASES_VERDICTS := (port|power-up|command|read|fab-reset-wait)(:|$$)

.PHONY: reset-cases reset-cases-bad port-reset port-reset-bad command-reset command-reset-bad read-hold read-hold-bad \
  command-end-reset command-end-reset-bad

reset-cases: port-reset command-reset read-hold command-end-reset
reset-cases-bad: port-reset-bad command-reset-bad read-hold-bad command-end-reset-bad

# One simulation: $(1) RTL folder, $(2) top, $(3) bench, $(4) log, $(5) plusargs and options,
# $(6) verdict name. Its case lines are printed, and a run that exits non-zero or ends without its
# verdict is broken.
define reset_case_run
$(call unit_simulate,$(2),$(addprefix $(1)/,$(notdir $(RTL_FILES))) $(RESET_CASES_MODELS) $(3),$(5)) > $(4) 2>&1; \
code=$$?; \
grep -E "^(PASS|FAIL)|^  " $(4); \
if [ $$code -ne 0 ]; then echo "BROKEN $(4): the simulator exited with $$code"; tail -3 $(4); \
elif ! grep -qE "^(PASS|FAIL) $(6)(:|$$)" $(4); then echo "BROKEN $(4): no verdict"; tail -3 $(4); fi
endef

# Verdict of a target from its report: $(1) target, $(2) report, $(3) known misses, $(4) runs.
# It passes only when every run passed. Failing sequences that the known misses all describe are
# named as such, and still fail the target.
define reset_case_verdict
broken=$$(grep -c "^BROKEN" $(2)); \
passed=$$(grep -cE "^PASS $(RESET_CASES_VERDICTS)" $(2)); \
ended=$$(grep -cE "^(PASS|FAIL) $(RESET_CASES_VERDICTS)" $(2)); \
failed=$$(grep -E "^FAIL " $(2) | grep -cvE "^FAIL $(RESET_CASES_VERDICTS)"); \
unknown=$$(grep -E "^FAIL " $(2) | grep -vE "^FAIL $(RESET_CASES_VERDICTS)" | \
  if [ -s $(3) ]; then grep -cvEf $(3); else grep -c .; fi); \
if [ $$broken -eq 0 ] && [ $$failed -eq 0 ] && [ $$passed -eq $(strip $(4)) ]; then \
  echo "$(1): PASS, $$passed of $(strip $(4)) runs"; exit 0; fi; \
if [ $$broken -eq 0 ] && [ $$failed -gt 0 ] && [ $$unknown -eq 0 ] && [ $$ended -eq $(strip $(4)) ]; then \
  echo "$(1): FAIL, known misses only ($(3)), $$passed of $(strip $(4)) runs passed"; \
else \
  echo "$(1): FAIL, $$failed failing sequences ($$unknown not known misses), $$broken broken runs, $$passed of $(strip $(4)) runs passed"; \
fi; \
exit 1
endef

# Bad case of a target: $(1) target, $(2) patch, $(3) failing sequence, $(4) a problem line of it.
# The RTL is copied, the patch puts a fault back, and the target's runs must fail with those
# lines and break none of the runs.
define reset_case_bad
rm -rf $(RESET_CASES)/bad/$(1) && mkdir -p $(RESET_CASES)/bad/$(1)
cp -r $(RESET_CASES_RTL) $(RESET_CASES)/bad/$(1)/rtl
patch -s -p1 -d $(RESET_CASES)/bad/$(1) < $(2)
@status=0; \
( $(call $(subst -,_,$(1))_runs,$(RESET_CASES)/bad/$(1)/rtl,$(RESET_CASES)/bad/$(1)/runs) ) \
  > $(RESET_CASES)/bad/$(1)/run.txt 2>&1 || status=$$?; \
tail -1 $(RESET_CASES)/bad/$(1)/run.txt; \
if [ $$status -eq 0 ]; then echo "$(1)-bad: the test passed the fault of $(2)"; exit 1; fi; \
if grep -q "^BROKEN" $(RESET_CASES)/bad/$(1)/run.txt; then echo "$(1)-bad: broken runs"; exit 1; fi; \
awk -v sequence="$(3)" 'found && !/^  /{exit} found{print} !found && $$0 ~ sequence{found=1; print}' \
  $(RESET_CASES)/bad/$(1)/run.txt > $(RESET_CASES)/bad/$(1)/sequence.txt; \
head -1 $(RESET_CASES)/bad/$(1)/sequence.txt; \
grep -m1 -E "$(4)" $(RESET_CASES)/bad/$(1)/sequence.txt || \
  { echo "$(1)-bad: no failing sequence '$(3)' with '$(4)'"; exit 1; }; \
echo "$(1)-bad: the fault of $(2) was caught"
endef

# The port cases: core_rst_n during a capture and with a tally refused, fab_rst_n with irq high,
# and power-up from unknown values, from random values and with core_clk stopped in the reset.
PORT_RESET_CASE := tests/cases/port_reset
PORT_RESET_STARTS := x stopped 1 2 3 4
PORT_RESET_RUNS := $(words $(RESET_CASES_PERIODS) $(foreach period,$(RESET_CASES_PERIODS),$(PORT_RESET_STARTS)))

# $(1) RTL folder, $(2) output folder
define port_reset_runs
rm -rf $(2) && mkdir -p $(2); \
for period in $(RESET_CASES_PERIODS); do \
  $(call reset_case_run,$(1),vber_reset_cases_tb,$(RESET_CASES_BENCH),$(2)/port_$$period.log,\
    +case=port +cases=$(PORT_RESET_CASE)/ports.txt +core_period=$$period,port); \
  for start in $(PORT_RESET_STARTS); do \
    case $$start in \
      x) options="+start=x";; \
      stopped) options="+start=x +core_start=20";; \
      *) options="+start=random:$$start $(call unit_random_start,vber,$$start)";; \
    esac; \
    $(call reset_case_run,$(1),vber_reset_cases_tb,$(RESET_CASES_BENCH),$(2)/power_up_$${start}_$$period.log,\
      +case=power-up +core_period=$$period $$options,power-up); \
  done; \
done > $(2)/report.txt 2>&1; \
cat $(2)/report.txt; \
$(call reset_case_verdict,port-reset,$(2)/report.txt,$(PORT_RESET_CASE)/known_misses.txt,$(PORT_RESET_RUNS))
endef

port-reset: $(RESET_CASES_DEPS)
	@$(call port_reset_runs,$(RESET_CASES_RTL),$(RESET_CASES)/port_reset)

# the port flops without the reset input's asynchronous stage, so they clear on the third edge
PORT_RESET_BAD_SEQUENCE := ^FAIL sample port, core_rst_n held from 33% of a period
PORT_RESET_BAD_LINE := ^  smp_ready 1, res_valid 0 at [0-9.]+ ns, 0.001 ns after core_rst_n fell

port-reset-bad: $(RESET_CASES_DEPS)
	$(call reset_case_bad,port-reset,$(PORT_RESET_CASE)/port_reset_late.patch,$(PORT_RESET_BAD_SEQUENCE),$(PORT_RESET_BAD_LINE))

# A core_rst_n pulse of each width at 20 points around the end of a campaign COMMAND write, and a
# campaign with no reset near it after each. The two periods run side by side.
COMMAND_RESET_CASE := tests/cases/command_reset

define command_reset_runs
rm -rf $(2) && mkdir -p $(2); \
for period in $(RESET_CASES_PERIODS); do \
  ( $(call reset_case_run,$(1),vber_reset_cases_tb,$(RESET_CASES_BENCH),$(2)/command_$$period.log,\
    +case=command +cases=$(COMMAND_RESET_CASE)/pulses.txt +core_period=$$period,command) ) \
    > $(2)/report_$$period.txt 2>&1 & \
done; \
wait; \
cat $(foreach period,$(RESET_CASES_PERIODS),$(2)/report_$(period).txt) > $(2)/report.txt; \
cat $(2)/report.txt; \
$(call reset_case_verdict,command-reset,$(2)/report.txt,$(COMMAND_RESET_CASE)/known_misses.txt,\
  $(words $(RESET_CASES_PERIODS)))
endef

command-reset: $(RESET_CASES_DEPS)
	@$(call command_reset_runs,$(RESET_CASES_RTL),$(RESET_CASES)/command_reset)

# the core's own reset window closing two cycles after its reset, the done toggle copying the
# lagging reference in it, and busy cleared on the core reset flag
COMMAND_RESET_BAD_SEQUENCE := ^FAIL core_rst_n [0-9]+ ps from -[0-9]+ ps after the COMMAND's end: OKAY, ran
COMMAND_RESET_BAD_LINE := ^  busy clear after 0 of the command's 8 tallies

command-reset-bad: $(RESET_CASES_DEPS)
	$(call reset_case_bad,command-reset,$(COMMAND_RESET_CASE)/handshake_lag.patch,$(COMMAND_RESET_BAD_SEQUENCE),$(COMMAND_RESET_BAD_LINE))

# A histogram read after a fabric reset that came while a tally waited, with res_ready held low.
READ_HOLD_CASE := tests/cases/read_hold

define read_hold_runs
rm -rf $(2) && mkdir -p $(2); \
for period in $(RESET_CASES_PERIODS); do \
  $(call reset_case_run,$(1),vber_reset_cases_tb,$(RESET_CASES_BENCH),$(2)/read_$$period.log,\
    +case=read +cases=$(READ_HOLD_CASE)/reads.txt +core_period=$$period,read); \
done > $(2)/report.txt 2>&1; \
cat $(2)/report.txt; \
$(call reset_case_verdict,read-hold,$(2)/report.txt,$(READ_HOLD_CASE)/known_misses.txt,$(words $(RESET_CASES_PERIODS)))
endef

read-hold: $(RESET_CASES_DEPS)
	@$(call read_hold_runs,$(RESET_CASES_RTL),$(RESET_CASES)/read_hold)

# a histogram read after a fabric reset waiting for the core to be idle, as it did before
READ_HOLD_BAD_SEQUENCE := ^FAIL histogram read at 0x1000 30 cycles after the fabric reset
READ_HOLD_BAD_LINE := ^  ahb_hreadyout low for more than 200 cycles with res_ready low

read-hold-bad: $(RESET_CASES_DEPS)
	$(call reset_case_bad,read-hold,$(READ_HOLD_CASE)/read_wait.patch,$(READ_HOLD_BAD_SEQUENCE),$(READ_HOLD_BAD_LINE))

# The fabric reset bench's sequences at the end of a COMMAND wait, alone.
COMMAND_END_RESET_CASE := tests/cases/command_end_reset

define command_end_reset_runs
rm -rf $(2) && mkdir -p $(2); \
for period in $(RESET_CASES_PERIODS); do \
  $(call reset_case_run,$(1),vber_fabreset_tb,tests/unit/vber_fabreset_tb.sv,$(2)/end_$$period.log,\
    +sequences=end +core_period=$$period,fab-reset-wait); \
done > $(2)/report.txt 2>&1; \
cat $(2)/report.txt; \
$(call reset_case_verdict,command-end-reset,$(2)/report.txt,$(COMMAND_END_RESET_CASE)/known_misses.txt,\
  $(words $(RESET_CASES_PERIODS)))
endef

command-end-reset: $(RESET_CASES_DEPS)
	@$(call command_end_reset_runs,$(RESET_CASES_RTL),$(RESET_CASES)/command_end_reset)

# the fabric reset flag taken from the reset input's asynchronous stage, so the core sees it
# before the command toggle of the edge where the internal reset asserts
COMMAND_END_RESET_BAD_SEQUENCE := ^FAIL end k=14 reset=E2: .*command FAIL
COMMAND_END_RESET_BAD_LINE := ^  CORE_STATUS 0x00000f01 after the reset, expected the command aborted

command-end-reset-bad: $(RESET_CASES_DEPS)
	$(call reset_case_bad,command-end-reset,$(COMMAND_END_RESET_CASE)/flag_early.patch,$(COMMAND_END_RESET_BAD_SEQUENCE),$(COMMAND_END_RESET_BAD_LINE))
