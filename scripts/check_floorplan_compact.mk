# the floorplan and scan targets on the compact layout of release 1.5
COMPACT_CHECK_FLOW ?= $(COMPACT_FLOW)
COMPACT_CHECK_LOGS ?= $(COMPACT_CHECK_FLOW)
CHECK_FLOORPLAN_COMPACT = env FLOW_RESULTS=$(COMPACT_CHECK_FLOW) CHECK_PLAN=compact CHECK_LIMITS=$(COMPACT_LIMITS) \
  openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

.PHONY: compact-check-floorplan compact-check-floorplan-bad ci-floorplan-compact

# Both stages run before the verdict, and each must end with its own pass line, so that a check
# that stopped early fails as well.
compact-check-floorplan: $(COMPACT_CHECK_FLOW)/place.odb
	@mkdir -p $(COMPACT_CHECK_LOGS)
	@: > $(COMPACT_CHECK_LOGS)/check_floorplan.log
	status=0; \
	for stage in floorplan place; do \
	  CHECK_STAGE=$$stage $(CHECK_FLOORPLAN_COMPACT) | tee -a $(COMPACT_CHECK_LOGS)/check_floorplan.log || status=1; \
	done; \
	exit $$status
	@! grep -q "^FAIL" $(COMPACT_CHECK_LOGS)/check_floorplan.log
	@grep -q "^check_floorplan: all passed on floorplan" $(COMPACT_CHECK_LOGS)/check_floorplan.log
	@grep -q "^check_floorplan: all passed on place" $(COMPACT_CHECK_LOGS)/check_floorplan.log

# the check must fail on lane 0's histogram SRAM moved to the band's middle
compact-check-floorplan-bad: $(COMPACT_CHECK_FLOW)/place.odb
	@mkdir -p $(COMPACT_CHECK_LOGS)
	@if CHECK_STAGE=place CHECK_CASE=tests/cases/floorplan_compact_moved.tcl $(CHECK_FLOORPLAN_COMPACT) \
	    > $(COMPACT_CHECK_LOGS)/check_floorplan_bad.log 2>&1; then \
	  echo "compact-check-floorplan passed lane 0's histogram SRAM in the band's middle"; exit 1; \
	fi
	@grep "^FAIL lane_rams: .*g_lane\[0\]\.u_lane\.u_hist\.u_ram at " $(COMPACT_CHECK_LOGS)/check_floorplan_bad.log
	@echo "compact-check-floorplan caught the bad case"

ci-floorplan-compact:
	$(MAKE) --no-print-directory -k compact-check-floorplan compact-check-floorplan-bad
