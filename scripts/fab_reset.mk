# fabric reset in each cycle of a COMMAND wait, on the release 1.1 sources
FAB_RESET := build/fabreset
FAB_RESET_CASE := tests/cases/fab_reset_wait
FAB_RESET_BENCH := tests/unit/vber_fabreset_tb.sv
FAB_RESET_MODELS = $(SRC)/tb/models/fakeram_256x128.v $(SRC)/tb/models/fakeram7_256x32.v \
  $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
fab_reset_lines = grep -E "^(PASS|FAIL)|^  " $(1)
# failing sequences of a log, and those of them that no known miss describes
fab_reset_failed = $$(grep -cE "^FAIL (end )?k=" $(1))
fab_reset_unknown = $$(grep -E "^FAIL (end )?k=" $(1) | grep -cvEf $(FAB_RESET_CASE)/known_misses.txt)

.PHONY: fab-reset-wait fab-reset-wait-bad

# Every k of the wait with each kind of interconnect, then a campaign COMMAND at several k whose
# wait ends on the edge where the internal reset asserts or one edge before it. The target fails on
# every failing sequence, and says when the known misses describe all of them. The list is empty,
# because every sequence passes.
fab-reset-wait: $(SRC)/design.json
	@mkdir -p $(FAB_RESET)
	@status=0; \
	$(call unit_simulate,vber_fabreset_tb,$(SRC_RTL_FILES) $(FAB_RESET_MODELS) $(FAB_RESET_BENCH),) \
	  > $(FAB_RESET)/wait.log 2>&1 || status=$$?; \
	$(call fab_reset_lines,$(FAB_RESET)/wait.log); \
	if [ $$status -ne 0 ]; then tail -5 $(FAB_RESET)/wait.log; echo "fab-reset-wait: the simulator exited with $$status"; exit 1; fi; \
	if grep -q "^PASS fab-reset-wait$$" $(FAB_RESET)/wait.log && ! grep -q "^FAIL" $(FAB_RESET)/wait.log; then exit 0; fi; \
	if grep -q "^FAIL fab-reset-wait" $(FAB_RESET)/wait.log && [ $(call fab_reset_failed,$(FAB_RESET)/wait.log) -gt 0 ] && \
	    [ $(call fab_reset_unknown,$(FAB_RESET)/wait.log) -eq 0 ]; then \
	  echo "fab-reset-wait: FAIL, known misses only ($(FAB_RESET_CASE)/known_misses.txt)"; \
	else \
	  echo "fab-reset-wait: FAIL"; \
	fi; \
	exit 1

# The same bench on a copy of the RTL whose slave ignores its internal reset while it waits, so
# that ahb_hreadyout rises one cycle late. The sequences with the transfer held must fail on it.
FAB_RESET_BAD := $(FAB_RESET)/bad

fab-reset-wait-bad: $(SRC)/design.json
	rm -rf $(FAB_RESET_BAD) && mkdir -p $(FAB_RESET_BAD)
	cp -r $(SRC)/rtl $(FAB_RESET_BAD)/
	patch -s -p1 -d $(FAB_RESET_BAD) < $(FAB_RESET_CASE)/slave_late_ready.patch
	@$(call unit_simulate,vber_fabreset_tb,$(subst $(SRC)/,$(FAB_RESET_BAD)/,$(SRC_RTL_FILES)) $(FAB_RESET_MODELS) \
	  $(FAB_RESET_BENCH),) > $(FAB_RESET_BAD)/wait.log 2>&1 || \
	  { tail -5 $(FAB_RESET_BAD)/wait.log; echo "fab-reset-wait-bad: the simulator failed"; exit 1; }
	@if grep -q "^PASS fab-reset-wait$$" $(FAB_RESET_BAD)/wait.log; then \
	  echo "fab-reset-wait-bad: the bench passed a slave that ignores its internal reset"; exit 1; fi
	@grep -A1 "^FAIL k=0 bus=hold: transfer FAIL" $(FAB_RESET_BAD)/wait.log | grep "^  cycle 2: ahb_hreadyout 0, expected 1"
	@grep "^FAIL fab-reset-wait" $(FAB_RESET_BAD)/wait.log
	@test $(call fab_reset_unknown,$(FAB_RESET_BAD)/wait.log) -gt 0 || \
	  { echo "fab-reset-wait-bad: the late ahb_hreadyout was taken for a known miss"; exit 1; }
	@echo "fab-reset-wait-bad: the late ahb_hreadyout was caught"
