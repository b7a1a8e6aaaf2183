# the floorplan and scan targets on the low-power layout of release 1.4, which has the base plan in
# the 1.1 footprint
CHECK_FLOORPLAN_LP = env FLOW_RESULTS=$(LP_FLOW) CHECK_LIMITS=$(LP_LIMITS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
LP_LIMITS := signoff/vber_lp.limits.toml

.PHONY: lp-check-floorplan lp-check-floorplan-bad lp-early compact-early g1500-check-floorplan g1500-early

lp-check-floorplan: $(LP_FLOW)/place.odb
	@: > $(LP_FLOW)/check_floorplan.log
	status=0; \
	for stage in floorplan place; do \
	  CHECK_STAGE=$$stage $(CHECK_FLOORPLAN_LP) | tee -a $(LP_FLOW)/check_floorplan.log || status=1; \
	done; \
	exit $$status
	@! grep -q "^FAIL" $(LP_FLOW)/check_floorplan.log
	@grep -q "^check_floorplan: all passed on floorplan" $(LP_FLOW)/check_floorplan.log
	@grep -q "^check_floorplan: all passed on place" $(LP_FLOW)/check_floorplan.log

# the check must fail on a sample SRAM turned R180
lp-check-floorplan-bad: $(LP_FLOW)/place.odb
	@if CHECK_STAGE=place CHECK_CASE=tests/cases/floorplan_r180.tcl $(CHECK_FLOORPLAN_LP) \
	    > $(LP_FLOW)/check_floorplan_bad.log 2>&1; then \
	  echo "lp-check-floorplan passed a macro turned R180"; exit 1; \
	fi
	@grep "^FAIL macro_orientation" $(LP_FLOW)/check_floorplan_bad.log
	@echo "lp-check-floorplan caught the bad case"

# constraints and taps of each layout's placement, before routing
lp-early: $(LP_FLOW)/place.odb
	signoff run signoff/vber_lp.toml --early $(LP_FLOW)/place.def

compact-early: $(COMPACT_FLOW)/place.odb
	signoff run signoff/vber_compact.toml --early $(COMPACT_FLOW)/place.def

g1500-early: $(G_FLOW)/place.odb
	signoff run signoff/vber_1500.toml --early $(G_FLOW)/place.def

# the speed grade has the base plan in the 1.1 footprint as well
g1500-check-floorplan: $(G_FLOW)/place.odb
	@: > $(G_FLOW)/check_floorplan.log
	status=0; \
	for stage in floorplan place; do \
	  CHECK_STAGE=$$stage env FLOW_RESULTS=$(G_FLOW) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
	    | tee -a $(G_FLOW)/check_floorplan.log || status=1; \
	done; \
	exit $$status
	@! grep -q "^FAIL" $(G_FLOW)/check_floorplan.log
	@grep -q "^check_floorplan: all passed on floorplan" $(G_FLOW)/check_floorplan.log
	@grep -q "^check_floorplan: all passed on place" $(G_FLOW)/check_floorplan.log
