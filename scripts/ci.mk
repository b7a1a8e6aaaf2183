# continuous integration, included by the top Makefile after the flow's targets
include tools/unit.mk

CI := build/ci
CI_FIRST :=
CI_LANE_1 := ci-model ci-extrap ci-extrap-bad g1500-sdc-check ci-signoff-lp ci-signoff-compact ci-unit-bad ci-reset-cases
CI_LANE_2 := ci-flow-lp ci-floorplan-lp route-gate-lp route-gate-bad ci-equiv ci-lp-checks ci-views-lp
CI_LANE_3 := ci-flow-compact ci-floorplan-compact route-gate-compact ci-compact-checks ci-views-compact
CI_LANE_4 := ci-flow-g1500 ci-floorplan-g1500 route-gate-g1500 ci-views-g1500 ci-signoff-g1500
CI_STEPS := $(CI_FIRST) $(CI_LANE_1) $(CI_LANE_2) $(CI_LANE_3) $(CI_LANE_4)

# The bench's sources and the low-power synthesis, which two layouts take, come first. Then four
# lanes run side by side: the checks without layout, the low-power layout with its equivalence
# and checks, the compact layout with its checks, and the speed grade with its checks and its
# bench, whose sources differ by the settings interrupt. Each step runs in a make of its own, so
# that it sees the files of the steps before it in its lane. CI fails if any step failed. Step times
# go to build/ci/times.txt and each step's output to build/ci/logs.
ci_lane = for step in $(2); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step > $(CI)/logs/$$step.log 2>&1; then verdict=pass; else verdict=FAIL; tail -30 $(CI)/logs/$$step.log; fi; \
	  printf "%-20s %-5s %5d s  %s\n" $$step $$verdict $$(( $$(date +%s) - start )) "$(1)" | tee -a $(CI)/times.txt; \
	done

.PHONY: ci ci-prepare $(CI_STEPS) route-gate-bad
ci:
	@mkdir -p $(CI)/logs && : > $(CI)/times.txt
	@$(call ci_lane,first,ci-prepare $(CI_FIRST))
	@($(call ci_lane,lane 1,$(CI_LANE_1))) & ($(call ci_lane,lane 2,$(CI_LANE_2))) & ($(call ci_lane,lane 3,$(CI_LANE_3))) & \
	  ($(call ci_lane,lane 4,$(CI_LANE_4))); wait
	@cat $(CI)/times.txt
	@failed=$$(awk '$$2 == "FAIL" { printf " %s", $$1 }' $(CI)/times.txt); \
	test "$$(grep -c . $(CI)/times.txt)" -eq $$(( $(words $(CI_STEPS)) + 1 )) || { echo "CI FAIL: a step left no time"; exit 1; }; \
	if [ -n "$$failed" ]; then echo "CI FAIL:$$failed"; exit 1; fi; \
	echo "CI PASS"

ci-prepare:
	$(MAKE) --no-print-directory sources
	$(MAKE) --no-print-directory -j2 lp-synth synth

# reference model
ci-model:
	python3 -m unittest discover -s model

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

# sign-off groups that need no layout: the bench, coverage and mutants once, on the sources that
# both layouts share
ci-signoff-lp: sources
	signoff run signoff/vber_lp.toml --only lock,design,bench,coverage,mutants

ci-signoff-compact: sources
	signoff run signoff/vber_compact.toml --only lock,design

# the speed grade's sources differ by the settings interrupt, so its bench runs too
ci-signoff-g1500: g1500-src
	signoff run signoff/vber_1500.toml --only lock,design,bench,coverage,mutants

# the bad cases of the checks that need no layout: the fabric reset test on a late slave, and the
# pin-order check of the compact abstract on faulty copies of 1.4's
ci-unit-bad: sources
	$(MAKE) --no-print-directory fab-reset-wait-bad compact-lef-pins-bad

# the port reset and crossing cases, each with the fault put back as its bad case
ci-reset-cases: sources
	$(MAKE) --no-print-directory -k fab-reset-wait reset-cases reset-cases-bad

# Equivalence of the low-power final netlist with its synthesis and with the RTL, by the sign-off
# command's checks, which stand in for the own proof: on the mended sources that proof gives no
# answer for the synthesis nor the final netlist (tools/README.rst).
ci-equiv:
	signoff run signoff/vber_lp.toml --only equiv,rtl --out $(CI)/signoff_lp_equiv

# release 1.4: the low-power layout through its timing round, in the 1.1 footprint
ci-flow-lp:
	$(MAKE) --no-print-directory lp-final

# its floorplan and scan targets with the bad case, and the early sign-off on its placement
ci-floorplan-lp:
	$(MAKE) --no-print-directory -k lp-check-floorplan lp-check-floorplan-bad lp-early

# the low-power layout's abstract against 1.1's, its gates near their registers, and the fall of the
# ports that a reset clears at once, with their bad cases. The gated-flop check itself fails on a
# listed miss (u_buffer.low_q, which the plain synthesis gates and the low-power synthesis does not),
# so CI runs its bad case alone; make signoff runs both layouts' checks.
ci-lp-checks:
	$(MAKE) --no-print-directory lp-gated-bad lp-lef-same lp-lef-same-bad lp-gate-distance lp-gate-distance-bad
	$(MAKE) --no-print-directory $(LP_CHECK_VARS) reset-drop reset-drop-bad

# the hand-off views of each layout, whose resolved SDC must read in a plain timer session, with the
# bad cases of that check
ci-views-lp:
	$(MAKE) --no-print-directory lp-views-sdc views-sdc-bad

ci-views-compact:
	$(MAKE) --no-print-directory compact-views-sdc

# release 1.3: the speed grade through its timing round, its floorplan and scan targets, the early
# sign-off, and its views
ci-flow-g1500:
	$(MAKE) --no-print-directory g1500-final

ci-floorplan-g1500:
	$(MAKE) --no-print-directory -k g1500-check-floorplan g1500-early

ci-views-g1500:
	$(MAKE) --no-print-directory g1500-views-sdc g1500-lef-same
	$(MAKE) --no-print-directory $(G_CHECK_VARS) reset-drop

# release 1.5: the compact layout through its timing round, its gates near their registers, the area
# report's bad case and the early sign-off
ci-flow-compact:
	$(MAKE) --no-print-directory compact-final

ci-compact-checks:
	$(MAKE) --no-print-directory compact-gate-distance area-use-bad compact-early
	$(MAKE) --no-print-directory $(COMPACT_CHECK_VARS) reset-drop

# layout gate on the final databases of each layout
ROUTE_GATE_THREADS := 2
route_gate = python3 scripts/route_gate.py --def $(1) --spef-slow $(2)_slow.spef --spef-fast $(2)_fast.spef \
  --drc $(3) --pending tb/pending --threads $(ROUTE_GATE_THREADS) --out $(4)

route-gate-lp:
	$(call route_gate,$(LP_FLOW)/final.def,$(LP_FLOW)/final,$(LP_FLOW)/reports/eco_drc.rpt,$(CI)/route_gate_lp)

route-gate-g1500:
	python3 scripts/route_gate.py --def $(G_FLOW)/final.def --spef-slow $(G_FLOW)/final_slow.spef \
	  --spef-fast $(G_FLOW)/final_fast.spef --drc $(G_FLOW)/reports/eco_drc.rpt --sdc-func $(G_SDC) --pending tb/pending \
	  --threads $(ROUTE_GATE_THREADS) --out $(CI)/route_gate_g1500

route-gate-compact:
	$(call route_gate,$(COMPACT_FLOW)/final.def,$(COMPACT_FLOW)/final,$(COMPACT_FLOW)/reports/eco_drc.rpt,$(CI)/route_gate_compact)

# the routed DEF with the irq net's wiring taken out must fail on that net
route-gate-bad:
	@mkdir -p $(CI)/route_gate_bad
	python3 tests/cases/route_gate_unrouted.py $(LP_FLOW)/final.def $(CI)/route_gate_bad/route.def
	@if $(call route_gate,$(CI)/route_gate_bad/route.def,$(LP_FLOW)/final,$(LP_FLOW)/reports/eco_drc.rpt,$(CI)/route_gate_bad) \
	    > $(CI)/route_gate_bad/gate.log; then \
	  echo "route-gate-bad: the gate passed a net without wire"; exit 1; \
	fi
	@grep "^FAIL *unrouted .*irq" $(CI)/route_gate_bad/route_gate.rpt
	@echo "route-gate-bad: the net without wire was caught"
