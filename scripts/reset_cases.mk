# reset and crossing cases at the ports, each run at both core_clk periods of the limits
RESET_CASES := build/resetcases
RESET_CASES_RTL ?= $(SRC)/rtl
RESET_CASES_DEPS = $(if $(filter $(SRC)/rtl,$(RESET_CASES_RTL)),$(SRC)/design.json)
RESET_CASES_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v \
  $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
RESET_CASES_BENCH := tests/unit/vber_reset_cases_tb.sv
RESET_CASES_PERIODS := 0.7407 0.6666
RESET_CASES_VERDICTS := (port|power-up|command|read|fab-reset-wait|abort|stopped-later|stopped-power-up|power-up-late|read-edge)(:|$$)

.PHONY: reset-cases reset-cases-bad port-reset port-reset-bad command-reset command-reset-bad read-hold read-hold-bad \
  command-end-reset command-end-reset-bad abort-waiting abort-waiting-bad core-stopped core-stopped-bad \
  command-reset-delay command-reset-delay-bad busy-clear-bad power-up-rule power-up-rule-bad read-edge read-edge-bad

reset-cases: port-reset command-reset read-hold command-end-reset abort-waiting core-stopped command-reset-delay \
  power-up-rule read-edge
reset-cases-bad: port-reset-bad command-reset-bad read-hold-bad command-end-reset-bad abort-waiting-bad \
  core-stopped-bad command-reset-delay-bad busy-clear-bad power-up-rule-bad read-edge-bad

# One simulation: $(1) RTL folder, $(2) top, $(3) bench, $(4) log, $(5) plusargs and options,
# $(6) verdict name. Its case lines are printed, and a run that exits non-zero or ends without its
# verdict is broken.
define reset_case_run
$(call unit_simulate,$(2),$(addprefix $(1)/,$(notdir $(RTL_FILES))) $(RESET_CASES_MODELS) $(3),$(5)) > $(4) 2>&1; \
code=$$?; \
grep -E "^(PASS|FAIL|measured)|^  " $(4); \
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

# Bad case of a target: $(1) target, $(2) patch, $(3) failing sequence, $(4) a problem line of it,
# $(5) the target whose runs it takes, if not $(1). The RTL is copied, the patch puts a fault
# back, and the target's runs must fail with those lines and break none of the runs.
define reset_case_bad
rm -rf $(RESET_CASES)/bad/$(1) && mkdir -p $(RESET_CASES)/bad/$(1)
cp -r $(RESET_CASES_RTL) $(RESET_CASES)/bad/$(1)/rtl
patch -s -p1 -d $(RESET_CASES)/bad/$(1) < $(2)
@status=0; \
( $(call $(subst -,_,$(or $(5),$(1)))_runs,$(RESET_CASES)/bad/$(1)/rtl,$(RESET_CASES)/bad/$(1)/runs) ) \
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

# A fabric reset aborts a campaign whose tally waits, a second campaign is written and then an
# abort, which must end the second campaign; the same abort with no command waiting, and with
# no fabric reset.
ABORT_WAITING_CASE := tests/cases/abort_waiting

define abort_waiting_runs
rm -rf $(2) && mkdir -p $(2); \
for period in $(RESET_CASES_PERIODS); do \
  ( $(call reset_case_run,$(1),vber_reset_cases_tb,$(RESET_CASES_BENCH),$(2)/abort_$$period.log,\
    +case=abort +core_period=$$period,abort) ) > $(2)/report_$$period.txt 2>&1 & \
done; \
wait; \
cat $(foreach period,$(RESET_CASES_PERIODS),$(2)/report_$(period).txt) > $(2)/report.txt; \
cat $(2)/report.txt; \
$(call reset_case_verdict,abort-waiting,$(2)/report.txt,$(ABORT_WAITING_CASE)/known_misses.txt,\
  $(words $(RESET_CASES_PERIODS)))
endef

abort-waiting: $(RESET_CASES_DEPS)
	@$(call abort_waiting_runs,$(RESET_CASES_RTL),$(RESET_CASES)/abort_waiting)

# the abort taken for the aborted work while the second campaign waits behind it
ABORT_WAITING_BAD_SEQUENCE := ^FAIL abort with a new campaign waiting behind the work that a fabric reset aborted
ABORT_WAITING_BAD_LINE := ^  CORE_STATUS 0x[0-9a-f]+, the last command not aborted

abort-waiting-bad: $(RESET_CASES_DEPS)
	$(call reset_case_bad,abort-waiting,$(ABORT_WAITING_CASE)/abort_taken_early.patch,$(ABORT_WAITING_BAD_SEQUENCE),$(ABORT_WAITING_BAD_LINE))

# core_clk stopped in a core reset while the fabric runs: at power-up from unknown and random
# values, and later with core_rst_n falling at five points of a fab_clk cycle.
CORE_STOPPED_CASE := tests/cases/core_stopped
CORE_STOPPED_STARTS := x 1 2 3 4
CORE_STOPPED_RUNS := $(words $(RESET_CASES_PERIODS) $(foreach period,$(RESET_CASES_PERIODS),$(CORE_STOPPED_STARTS)))

define core_stopped_runs
rm -rf $(2) && mkdir -p $(2); \
for period in $(RESET_CASES_PERIODS); do \
  $(call reset_case_run,$(1),vber_reset_cases_tb,$(RESET_CASES_BENCH),$(2)/later_$$period.log,\
    +case=stopped-later +cases=$(CORE_STOPPED_CASE)/falls.txt +core_period=$$period,stopped-later); \
  for start in $(CORE_STOPPED_STARTS); do \
    case $$start in \
      x) options="+start=x";; \
      *) options="+start=random:$$start $(call unit_random_start,vber,$$start)";; \
    esac; \
    $(call reset_case_run,$(1),vber_reset_cases_tb,$(RESET_CASES_BENCH),$(2)/power_up_$${start}_$$period.log,\
      +case=stopped-power-up +core_period=$$period $$options,stopped-power-up); \
  done; \
done > $(2)/report.txt 2>&1; \
cat $(2)/report.txt; \
$(call reset_case_verdict,core-stopped,$(2)/report.txt,$(CORE_STOPPED_CASE)/known_misses.txt,$(CORE_STOPPED_RUNS))
endef

core-stopped: $(RESET_CASES_DEPS)
	@$(call core_stopped_runs,$(RESET_CASES_RTL),$(RESET_CASES)/core_stopped)

# the core reset flag from an ordinary core_clk flop, so the fabric never sees the reset
CORE_STOPPED_BAD_SEQUENCE := ^FAIL core_clk stopped, core_rst_n falling 100 ps after a fab_clk edge
CORE_STOPPED_BAD_LINE := ^  STATUS\[1\] not set [0-9]+ fab_clk cycles after core_rst_n fell

core-stopped-bad: $(RESET_CASES_DEPS)
	$(call reset_case_bad,core-stopped,$(CORE_STOPPED_CASE)/flag_clocked.patch,$(CORE_STOPPED_BAD_SEQUENCE),$(CORE_STOPPED_BAD_LINE))

# The command-reset sweep, finer and on a copy of the RTL with transport delays on every
# crossing, 0.9 of a core period in one or both directions. The runs of a period go side by side.
COMMAND_RESET_DELAY_CASE := tests/cases/command_reset_delay
COMMAND_RESET_DELAYS := 0.9:0.9 0.9:0 0:0.9

define command_reset_delay_runs
rm -rf $(2) && mkdir -p $(2)/rtl && cp $(1)/*.sv $(2)/rtl/ && \
patch -s -p1 -d $(2) < $(COMMAND_RESET_DELAY_CASE)/crossing_delay.patch || echo "BROKEN $(2): the delay patch failed"; \
for period in $(RESET_CASES_PERIODS); do \
  for delays in $(COMMAND_RESET_DELAYS); do \
    core_to_fabric=$$(echo "$$period $${delays%:*}" | awk '{printf "%.4f", $$1 * $$2}'); \
    fabric_to_core=$$(echo "$$period $${delays#*:}" | awk '{printf "%.4f", $$1 * $$2}'); \
    ( echo "delays core to fabric $$core_to_fabric ns, fabric to core $$fabric_to_core ns, core_clk $$period ns"; \
      $(call reset_case_run,$(2)/rtl,vber_reset_cases_tb,$(RESET_CASES_BENCH),$(2)/command_$${period}_$$delays.log,\
      +case=command +cases=$(COMMAND_RESET_DELAY_CASE)/pulses.txt +core_period=$$period \
      +core_to_fabric=$$core_to_fabric +fabric_to_core=$$fabric_to_core,command) ) \
      > $(2)/report_$${period}_$$delays.txt 2>&1 & \
  done; \
  wait; \
done; \
cat $(2)/report_*.txt > $(2)/report.txt; \
cat $(2)/report.txt; \
$(call reset_case_verdict,command-reset-delay,$(2)/report.txt,$(COMMAND_RESET_DELAY_CASE)/known_misses.txt,\
  $(words $(foreach period,$(RESET_CASES_PERIODS),$(COMMAND_RESET_DELAYS))))
endef

command-reset-delay: $(RESET_CASES_DEPS)
	@$(call command_reset_delay_runs,$(RESET_CASES_RTL),$(RESET_CASES)/command_reset_delay)

# the core's reset window as long as before and the flag set on core_clk alone, so a toggle at
# the crossings' bound comes too late for the window
COMMAND_RESET_DELAY_BAD_SEQUENCE := ^FAIL core_rst_n 100 ps from -[0-9]+ ps after the COMMAND's end: OKAY, ran
COMMAND_RESET_DELAY_BAD_LINE := ^  the write ended on fab_clk edge [0-9]+ and STATUS\[1\] was first seen set after edge [0-9]+, so the core reset must end the command

command-reset-delay-bad: $(RESET_CASES_DEPS)
	$(call reset_case_bad,command-reset-delay,$(COMMAND_RESET_DELAY_CASE)/window_short.patch,$(COMMAND_RESET_DELAY_BAD_SEQUENCE),$(COMMAND_RESET_DELAY_BAD_LINE))

# busy of a command that a core reset ended, with the done toggle four cycles late at the fabric
BUSY_CLEAR_BAD_SEQUENCE := ^FAIL core_rst_n [0-9]+ ps from -?[0-9]+ ps after the COMMAND's end: OKAY, ended by the reset
BUSY_CLEAR_BAD_LINE := ^  busy clear [0-9]+ fab_clk cycles after STATUS\[1\] was set, at most 4

busy-clear-bad: $(RESET_CASES_DEPS)
	$(call reset_case_bad,busy-clear,$(COMMAND_RESET_CASE)/done_late.patch,$(BUSY_CLEAR_BAD_SEQUENCE),$(BUSY_CLEAR_BAD_LINE),command-reset)

# Power-up by the integration rule: both resets low from the start, fab_clk from 40 ns, and
# core_rst_n released after the third fab_clk edge, with fab_rst_n released after the fourth or
# the twelfth. The start values are unknown, random, or those of a fabric with a command waiting.
POWER_UP_RULE_CASE := tests/cases/power_up_rule
POWER_UP_RULE_STARTS := x waiting 1 2 3 4
POWER_UP_RULE_FABRIC := 4 12
POWER_UP_RULE_RUNS := $(words $(foreach period,$(RESET_CASES_PERIODS),$(foreach edge,$(POWER_UP_RULE_FABRIC),$(POWER_UP_RULE_STARTS))))

define power_up_rule_runs
rm -rf $(2) && mkdir -p $(2); \
for period in $(RESET_CASES_PERIODS); do \
  for edge in $(POWER_UP_RULE_FABRIC); do \
    for start in $(POWER_UP_RULE_STARTS); do \
      case $$start in \
        x|waiting) options="+start=$$start";; \
        *) options="+start=random:$$start $(call unit_random_start,vber,$$start)";; \
      esac; \
      $(call reset_case_run,$(1),vber_reset_cases_tb,$(RESET_CASES_BENCH),$(2)/power_up_$${start}_$${edge}_$$period.log,\
        +case=power-up-late +fab_start=40 +core_release=3 +fab_release=$$edge +core_period=$$period $$options,power-up-late); \
    done; \
  done; \
done > $(2)/report.txt 2>&1; \
cat $(2)/report.txt; \
$(call reset_case_verdict,power-up-rule,$(2)/report.txt,$(POWER_UP_RULE_CASE)/known_misses.txt,$(POWER_UP_RULE_RUNS))
endef

power-up-rule: $(RESET_CASES_DEPS)
	@$(call power_up_rule_runs,$(RESET_CASES_RTL),$(RESET_CASES)/power_up_rule)

# the core's reference window cut down to its own reset, so the toggle that the fabric's reset
# moves back is taken for a command
POWER_UP_RULE_BAD_SEQUENCE := ^FAIL power-up, start state waiting, .*fab_rst_n after edge 12
POWER_UP_RULE_BAD_LINE := CORE_STATUS: 0x0080 reads 0x00000003

power-up-rule-bad: $(RESET_CASES_DEPS)
	$(call reset_case_bad,power-up-rule,$(POWER_UP_RULE_CASE)/window_reset_only.patch,$(POWER_UP_RULE_BAD_SEQUENCE),$(POWER_UP_RULE_BAD_LINE))

# Reads after a fabric reset by the fab_clk edge at which they are sampled, with the request
# timing of the fabric side.
READ_EDGE_CASE := tests/cases/read_edge

define read_edge_runs
rm -rf $(2) && mkdir -p $(2); \
for period in $(RESET_CASES_PERIODS); do \
  ( $(call reset_case_run,$(1),vber_reset_cases_tb,$(RESET_CASES_BENCH),$(2)/read_edge_$$period.log,\
    +case=read-edge +core_period=$$period,read-edge) ) > $(2)/report_$$period.txt 2>&1 & \
done; \
wait; \
cat $(foreach period,$(RESET_CASES_PERIODS),$(2)/report_$(period).txt) > $(2)/report.txt; \
cat $(2)/report.txt; \
$(call reset_case_verdict,read-edge,$(2)/report.txt,$(READ_EDGE_CASE)/known_misses.txt,$(words $(RESET_CASES_PERIODS)))
endef

read-edge: $(RESET_CASES_DEPS)
	@$(call read_edge_runs,$(RESET_CASES_RTL),$(RESET_CASES)/read_edge)

# the fabric's reset flag held four cycles longer, so the requests leave later
READ_EDGE_BAD_SEQUENCE := ^FAIL core register read at 0x0080 sampled on fab_clk edge 1 after fab_rst_n rises
READ_EDGE_BAD_LINE := ^  OKAY after [0-9]+ wait states, at most 21

read-edge-bad: $(RESET_CASES_DEPS)
	$(call reset_case_bad,read-edge,$(READ_EDGE_CASE)/flag_long.patch,$(READ_EDGE_BAD_SEQUENCE),$(READ_EDGE_BAD_LINE))
