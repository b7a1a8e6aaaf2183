# continuous integration, included by the top Makefile after the flow's targets
include tools/unit.mk

CI := build/ci
CI_PREPARE := eco-src g1500-src m1500-src
CI_FIRST := ci-flow
CI_LANE_1 := ci-model ci-extrap ci-extrap-bad g1500-sdc-check ci-signoff ci-signoff-eco1 ci-signoff-g1500 ci-signoff-m1500 ci-signoff-lp \
  ci-signoff-compact ci-unit-bad
CI_LANE_2 := ci-floorplan route-gate route-gate-eco1 equiv ci-flow-lp route-gate-lp ci-lp-checks ci-flow-compact ci-floorplan-compact \
  route-gate-compact ci-compact-checks
CI_LANE_3 := ci-flow-g1500 ci-flow-s1500 ci-eco-m1500 ci-eco-map route-gate-g1500 route-gate-s1500 route-gate-m1500 route-gate-m1500-bad ci-spares
CI_STEPS := $(CI_FIRST) $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3)

# The sources that every lane reads and the 1.0 and 1.1 layouts, whose final DEF gives the grade its
# footprint, come first. Then three lanes run side by side: the sign-off groups without layout, the
# checks of 1.0 and 1.1 and the low-power layout, and the layouts of the grade and release 1.3. Each step runs in a make of its
# own, so that it sees the files of the steps before it in its lane. CI fails if any step failed. Step
# times go to build/ci/times.txt and each step's output to build/ci/logs.
ci_lane = for step in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI)/logs/$$step.log 2>&1; then verdict=pass; else verdict=FAIL; tail -30 $(CI)/logs/$$step.log; fi; \
	  printf "%-16s %-5s %5d s  %s\n" $$step $$verdict $$(( $$(date +%s) - start )) "$(1)" | tee -a $(CI)/times.txt; \
	done

.PHONY: ci ci-prepare $(CI_STEPS) route-gate-bad
ci:
	@mkdir -p $(CI)/logs && : > $(CI)/times.txt
	@$(call ci_lane,first,ci-prepare $(CI_FIRST))
	@($(call ci_lane,lane 1,$(CI_LANE_1))) & ($(call ci_lane,lane 2,$(CI_LANE_2))) & ($(call ci_lane,lane 3,$(CI_LANE_3))); wait
	@cat $(CI)/times.txt
	@failed=$$(awk '$$2 == "FAIL" { printf " %s", $$1 }' $(CI)/times.txt); \
	test "$$(grep -c . $(CI)/times.txt)" -eq $$(( $(words $(CI_STEPS)) + 1 )) || { echo "CI FAIL: a step left no time"; exit 1; }; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

ci-prepare:
	$(MAKE) --no-print-directory $(CI_PREPARE)

# reference model of 1.0 and of the patched 1.1 and 1.3
ci-model: eco-src m1500-src
	python3 -m unittest discover -s model
	python3 -m unittest discover -s $(ECO_SRC)/model
	python3 -m unittest discover -s $(M_SRC)/model

# extrapolator unit testbench: all 24 vectors pass, and the vector with a wrong expectation fails
EXTRAP_FILES := rtl/vber_pkg.sv rtl/vber_lf16_norm.sv rtl/vber_lf16_add.sv rtl/vber_lf16_scale.sv rtl/vber_extrap.sv \
  tests/unit/vber_extrap_tb.sv

ci-extrap:
	@mkdir -p $(CI)/unit
	$(call unit_simulate,vber_extrap_tb,$(EXTRAP_FILES),+vectors=tests/cases/extrap/vectors.hex) > $(CI)/unit/extrap.log 2>&1 || \
	  { tail -5 $(CI)/unit/extrap.log; exit 1; }
	@grep -q "^EXTRAP PASS" $(CI)/unit/extrap.log
	@test "$$(grep -c '^PASS vector' $(CI)/unit/extrap.log)" -eq 24 || { echo "ci-extrap: not 24 passing vectors"; exit 1; }
	@grep "vectors pass" $(CI)/unit/extrap.log

ci-extrap-bad:
	@mkdir -p $(CI)/unit
	@if $(call unit_simulate,vber_extrap_tb,$(EXTRAP_FILES),+vectors=tests/cases/extrap_bad/vectors.hex) \
	    > $(CI)/unit/extrap_bad.log 2>&1; then \
	  echo "ci-extrap-bad: the testbench passed a wrong expectation"; exit 1; \
	fi
	@grep -q "^FAIL vector 0" $(CI)/unit/extrap_bad.log && grep -q "EXTRAP FAIL" $(CI)/unit/extrap_bad.log
	@echo "ci-extrap-bad: the wrong expectation was caught"

# sign-off groups that need no layout, for each release
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

ci-signoff-eco1: eco-src
	signoff run signoff/vber_eco1.toml --only lock,design,bench,coverage,mutants

ci-signoff-g1500: g1500-src
	signoff run signoff/vber_1500.toml --only lock,design,bench,coverage,mutants

ci-signoff-m1500: m1500-src
	signoff run signoff/vber_1500m.toml --only lock,design,bench,coverage,mutants

# the low-power layout has the 1.1 sources, whose bench runs above, and limits of its own
ci-signoff-lp: eco-src
	signoff run signoff/vber_lp.toml --only lock,design

ci-signoff-compact: eco-src
	signoff run signoff/vber_compact.toml --only lock,design

# the bad cases of the checks that need no layout: the fabric reset test on a late slave, and the
# pin-order check of the compact abstract on faulty copies of 1.4's
ci-unit-bad: eco-src
	$(MAKE) --no-print-directory fab-reset-wait-bad compact-lef-pins-bad

# the ECO mapping's comparison: the grade's layout against its own synthesis, and a changed gate found
ci-eco-map:
	$(MAKE) --no-print-directory m1500-eco-map-same m1500-eco-map-bad

# the flow at full size through the timing ECO round, and the release 1.1 ECO on its result
ci-flow:
	$(MAKE) --no-print-directory eco eco-final

# the speed grade's flow through its timing ECO round, in the 1.1 footprint
ci-flow-g1500:
	$(MAKE) --no-print-directory g1500-final

# release 1.4: the low-power layout through its timing round, in the 1.1 footprint
ci-flow-lp:
	$(MAKE) --no-print-directory lp-final

# the low-power layout's gated registers and abstract against 1.1's, and its gates near their registers, with their bad cases
ci-lp-checks:
	$(MAKE) --no-print-directory lp-gated lp-gated-bad lp-lef-same lp-lef-same-bad lp-gate-distance lp-gate-distance-bad

# release 1.5: the compact layout through its timing round, its gated registers, gates near their
# registers, and the area report with its bad case
ci-flow-compact:
	$(MAKE) --no-print-directory compact-final

ci-compact-checks:
	$(MAKE) --no-print-directory compact-gated compact-gate-distance area-use-bad

# release 1.3: the spare base through its timing round, and the metal-only ECO on it
ci-flow-s1500:
	$(MAKE) --no-print-directory s1500-final

ci-eco-m1500:
	$(MAKE) --no-print-directory m1500-final

# the spare measure on the base, and its bad case
ci-spares:
	$(MAKE) --no-print-directory s1500-spares s1500-spares-bad

ci-floorplan:
	$(MAKE) --no-print-directory -k check-floorplan check-floorplan-bad early

# layout gate on the final databases of each release
ROUTE_GATE_DEF ?= $(FLOW)/final.def
ROUTE_GATE_SPEF ?= $(FLOW)/final
ROUTE_GATE_DRC ?= $(FLOW)/reports/eco_drc.rpt
# the ECO's last detailed route: the timing round's if it added cells, else the patch's
ECO_GATE_DRC = $(firstword $(wildcard $(ECO_FLOW)/reports/eco1_final_drc.rpt) $(ECO_FLOW)/reports/eco1_route_drc.rpt)
ROUTE_GATE_THREADS := 2
route_gate = python3 scripts/route_gate.py --def $(1) --spef-slow $(ROUTE_GATE_SPEF)_slow.spef --spef-fast $(ROUTE_GATE_SPEF)_fast.spef \
  --drc $(ROUTE_GATE_DRC) --pending tb/pending --threads $(ROUTE_GATE_THREADS) --out $(2)

route-gate:
	$(call route_gate,$(ROUTE_GATE_DEF),$(CI)/route_gate)

route-gate-eco1:
	python3 scripts/route_gate.py --def $(ECO_FLOW)/final.def --spef-slow $(ECO_FLOW)/final_slow.spef \
	  --spef-fast $(ECO_FLOW)/final_fast.spef --drc $(ECO_GATE_DRC) --pending tb/pending \
	  --threads $(ROUTE_GATE_THREADS) --out $(CI)/route_gate_eco1

route-gate-g1500:
	python3 scripts/route_gate.py --def $(G_FLOW)/final.def --spef-slow $(G_FLOW)/final_slow.spef \
	  --spef-fast $(G_FLOW)/final_fast.spef --drc $(G_FLOW)/reports/eco_drc.rpt --sdc-func $(G_SDC) --pending tb/pending \
	  --threads $(ROUTE_GATE_THREADS) --out $(CI)/route_gate_g1500

route-gate-lp:
	python3 scripts/route_gate.py --def $(LP_FLOW)/final.def --spef-slow $(LP_FLOW)/final_slow.spef \
	  --spef-fast $(LP_FLOW)/final_fast.spef --drc $(LP_FLOW)/reports/eco_drc.rpt --pending tb/pending \
	  --threads $(ROUTE_GATE_THREADS) --out $(CI)/route_gate_lp

route-gate-compact:
	python3 scripts/route_gate.py --def $(COMPACT_FLOW)/final.def --spef-slow $(COMPACT_FLOW)/final_slow.spef \
	  --spef-fast $(COMPACT_FLOW)/final_fast.spef --drc $(COMPACT_FLOW)/reports/eco_drc.rpt --pending tb/pending \
	  --threads $(ROUTE_GATE_THREADS) --out $(CI)/route_gate_compact

# the routed DEF with the irq net's wiring taken out must fail on that net
route-gate-bad:
	@mkdir -p $(CI)/route_gate_bad
	python3 tests/cases/route_gate_unrouted.py $(ROUTE_GATE_DEF) $(CI)/route_gate_bad/route.def
	@if $(call route_gate,$(CI)/route_gate_bad/route.def,$(CI)/route_gate_bad) > $(CI)/route_gate_bad/gate.log; then \
	  echo "route-gate-bad: the gate passed a net without wire"; exit 1; \
	fi
	@grep "^FAIL *unrouted .*irq" $(CI)/route_gate_bad/route_gate.rpt
	@echo "route-gate-bad: the net without wire was caught"

route-gate-s1500:
	python3 scripts/route_gate.py --def $(S_FLOW)/final.def --spef-slow $(S_FLOW)/final_slow.spef \
	  --spef-fast $(S_FLOW)/final_fast.spef --drc $(S_FLOW)/reports/eco_drc.rpt --sdc-func $(G_SDC) --pending tb/pending \
	  --threads $(ROUTE_GATE_THREADS) --out $(CI)/route_gate_s1500

# The ECO's own stage fails on any fault but the dead ends of kept upper wiring, so the gate takes the
# violations that its route left, less the loops where two parts of one net meet.
route-gate-m1500:
	python3 scripts/route_gate.py --def $(M_FLOW)/final.def --spef-slow $(M_FLOW)/final_slow.spef \
	  --spef-fast $(M_FLOW)/final_fast.spef --drc $(M_FLOW)/reports/metal_eco_violations.rpt --sdc-func $(G_SDC) \
	  --pending tb/pending --threads $(ROUTE_GATE_THREADS) --out $(CI)/route_gate_m1500

# The gate lists drivers whose net reaches nothing as notes; endpoints that a false path leaves
# untimed, a flop's input and an output port, must still fail it.
route-gate-m1500-bad:
	@mkdir -p $(CI)/route_gate_m1500_bad
	cat $(G_SDC) tests/cases/route_gate/untimed_tail.sdc > $(CI)/route_gate_m1500_bad/untimed.sdc
	@if python3 scripts/route_gate.py --def $(M_FLOW)/final.def --spef-slow $(M_FLOW)/final_slow.spef \
	  --spef-fast $(M_FLOW)/final_fast.spef --drc $(M_FLOW)/reports/metal_eco_violations.rpt \
	  --sdc-func $(CI)/route_gate_m1500_bad/untimed.sdc --pending tb/pending --threads $(ROUTE_GATE_THREADS) \
	  --out $(CI)/route_gate_m1500_bad > $(CI)/route_gate_m1500_bad/gate.log; then \
	  echo "route-gate-m1500-bad: the gate passed endpoints left untimed"; exit 1; fi
	@grep "^FAIL *unconstrained-func .*spare_12_ff0/D" $(CI)/route_gate_m1500_bad/route_gate.rpt | grep -q "irq" || \
	  { echo "route-gate-m1500-bad: the untimed flop input and port were not both named"; \
	    grep unconstrained $(CI)/route_gate_m1500_bad/route_gate.rpt; exit 1; }
	@echo "route-gate-m1500-bad: the untimed flop input and output port were caught"
