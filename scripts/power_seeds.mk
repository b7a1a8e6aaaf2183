# the power estimate of each release's final layout on two bench stimuli

POWER_STIMULI_RELEASES ?= 1.3 1.4 1.5
POWER_STIMULI ?= workload backpressure
POWER_STIMULI_OUT ?= build/power/stimuli
# with 1, a finished estimate of the same inputs is kept rather than run again; with only, nothing
# is run and an estimate that is not kept gets a row that says so
POWER_STIMULI_KEEP ?=

# bench plusargs by stimulus
POWER_STIMULUS_workload ?= +test=workload
POWER_STIMULUS_backpressure ?= +test=backpressure +seed=1

# final layouts, bench sources and constraints by release
POWER_LAYOUT_1.3 ?= build/g1500/flow
POWER_LAYOUT_1.4 ?= build/lp/flow
POWER_LAYOUT_1.5 ?= build/compact/flow
POWER_SOURCES_1.3 ?= build/g1500/src
POWER_SOURCES_1.4 ?= build/src
POWER_SOURCES_1.5 ?= build/src
POWER_SDC_1.3 ?= constraints/func_1500.sdc
POWER_SDC_1.4 ?= constraints/func.sdc
POWER_SDC_1.5 ?= constraints/func.sdc

power_stimuli_rows = $(foreach release,$(POWER_STIMULI_RELEASES),$(foreach stimulus,$(POWER_STIMULI),\
  $(POWER_STIMULI_OUT)/$(release)_$(stimulus).row))
power_stimuli_format = %-8s %-13s %9s %9s %10s %10s %10s %-11s %-9s %-9s %7s\n

# toggles of the netlist's own nets, the NET block right below the design instance; the cells'
# pins below it would count every net again at each load
power_stimuli_toggles = '$$0 ~ /^ *\(INSTANCE dut *$$/ && !inside { inside = 1; base = depth } \
  inside == 1 && depth == base + 2 && match($$0, /\(TC [0-9]+\)/) { sum += substr($$0, RSTART + 4, RLENGTH - 5) } \
  { line = $$0; depth += gsub(/\(/, "", line) - gsub(/\)/, "", line); if (inside == 1 && depth <= base) inside = 2 } \
  END { printf "%.0f", sum }'

# One estimate and its row. A failed or missing input gives a row that says so and a .fail file,
# and the recipe itself passes, so that the other estimates still run under -j.
$(POWER_STIMULI_OUT)/%.row: FORCE
	@release=$(word 1,$(subst _, ,$*)); stimulus=$(word 2,$(subst _, ,$*)); \
	layout=$(POWER_LAYOUT_$(word 1,$(subst _, ,$*))); source=$(POWER_SOURCES_$(word 1,$(subst _, ,$*))); \
	sdc=$(POWER_SDC_$(word 1,$(subst _, ,$*))); bench="$(POWER_STIMULUS_$(word 2,$(subst _, ,$*)))"; \
	out=$(POWER_STIMULI_OUT)/$*; row=$@; rm -f $$row $$out.fail; \
	failed() { printf "%-8s %-13s %s\n" $$release $$stimulus "$$1" > $$row; echo "FAIL power-stimuli: $$2" | tee $$out.fail; exit 0; }; \
	test -n "$$layout" || failed "no layout folder" "release $$release has no POWER_LAYOUT_$$release"; \
	test -n "$$bench" || failed "no plusargs" "stimulus $$stimulus has no POWER_STIMULUS_$$stimulus"; \
	test -r $$layout/final.def || failed "not built (no $$layout/final.def)" "release $$release is not built, no $$layout/final.def"; \
	test -r $$layout/final_typical.spef || failed "no typical SPEF in $$layout" "release $$release has no $$layout/final_typical.spef"; \
	test -r $$source/design.json || failed "no sources at $$source" "release $$release has no $$source/design.json"; \
	inputs="$$(md5sum $$layout/final.def $$layout/final_typical.spef $$source/design.json $$sdc; echo "bench $$bench")"; \
	if [ -n "$(POWER_STIMULI_KEEP)" ] && [ -r $$out/summary.txt ] && [ -r $$out.minutes ] && \
	    [ "$$(cat $$out.inputs 2>/dev/null)" = "$$inputs" ]; then \
	  echo "power-stimuli: release $$release, $$stimulus kept from $$out"; minutes=$$(cat $$out.minutes); \
	elif [ "$(POWER_STIMULI_KEEP)" = only ]; then \
	  failed "not run" "no finished estimate of release $$release on $$stimulus in $$out"; \
	else \
	  echo "power-stimuli: release $$release, $$stimulus ($$bench) on $$layout/final.def into $$out"; \
	  echo "$$inputs" > $$out.inputs; rm -f $$out.minutes; start=$$(date +%s); \
	  $(MAKE) --no-print-directory power-estimate POWER_DEF=$$layout/final.def POWER_SPEF=$$layout/final_typical.spef \
	    POWER_SRC=$$source POWER_SDC=$$sdc POWER_BENCH="$$bench" POWER_OUT=$$out > $$out.log 2>&1 || \
	    { tail -5 $$out.log; failed "estimate failed, see $$out.log" "the estimate of release $$release on $$stimulus failed"; }; \
	  minutes=$$(awk -v seconds=$$(( $$(date +%s) - start )) 'BEGIN { printf "%.1f", seconds / 60 }'); \
	  echo $$minutes > $$out.minutes; \
	fi; \
	toggles=$$(awk $(power_stimuli_toggles) $$out/activity.saif); \
	duration=$$(head -20 $$out/activity.saif | sed -n 's/^(DURATION \([0-9]*\))/\1/p'); \
	verdict=$$(grep -h '^BENCH ' $$out/bench.log | tail -1); \
	cycles=$$(grep -h '^FIGURE pass_cycles' $$out/bench.log | cut -d' ' -f3); \
	refused=$$(sed -n 's/^NOTE .* \([0-9]*\) refused cycles.*/\1/p' $$out/bench.log | tail -1); \
	awk -v release=$$release -v stimulus=$$stimulus -v minutes=$$minutes -v toggles=$$toggles -v duration=$$duration \
	  -v verdict="$$verdict" -v cycles="$${cycles:--}" -v refused="$${refused:-0}" -v format="$(power_stimuli_format)" \
	  '$$1 == "cells_mw" { cells = $$2 } $$1 == "sram_liberty_mw" { liberty = $$2 } \
	   $$1 == "sram_estimate_mw" { fixed = $$2 } $$1 == "signoff_comparable_mw" { comparable = $$2 } \
	   END { \
	     if (comparable == "" || cells == "" || liberty == "" || fixed == "" || duration == "" || toggles == 0) exit 1; \
	     printf format, release, stimulus, sprintf("%.3f", comparable), sprintf("%.3f", cells), \
	       sprintf("%.3f", liberty + fixed), sprintf("%.1f", duration / 1000), sprintf("%.1f", toggles / 1e6), \
	       verdict, cycles, refused, minutes }' $$out/summary.txt > $$row || \
	  failed "figures not found in $$out" "no figures in $$out/summary.txt, bench.log or activity.saif"; \
	cat $$row

.PHONY: power-stimuli power-stimuli-out power-stimuli-bad
power-stimuli: $(power_stimuli_rows)
	@table=$(POWER_STIMULI_OUT)/table.txt; \
	printf "$(power_stimuli_format)" release stimulus total_mW cells_mW macros_mW traced_ns toggles_M \
	  bench pass_cyc refused minutes > $$table; \
	cat $(power_stimuli_rows) >> $$table; \
	cat $$table; \
	failures=$$(cat $(power_stimuli_rows:.row=.fail) 2>/dev/null | wc -l); \
	test $$failures -eq 0 || { echo "FAIL power-stimuli: $$failures of $(words $(power_stimuli_rows)) estimates have no figures"; exit 1; }

$(power_stimuli_rows): | power-stimuli-out
power-stimuli-out:
	@case "$(POWER_STIMULI_OUT)" in build/power/?*) ;; *) echo "FAIL power-stimuli: POWER_STIMULI_OUT must lie under build/power/"; exit 1 ;; esac
	@mkdir -p $(POWER_STIMULI_OUT)

# a release whose layout has no DEF must give a row that says so, and fail the target
POWER_STIMULI_BAD := build/power/stimuli_bad
power-stimuli-bad:
	rm -rf $(POWER_STIMULI_BAD)
	mkdir -p build/power
	@if $(MAKE) --no-print-directory power-stimuli POWER_STIMULI_RELEASES=1.5 POWER_LAYOUT_1.5=$(POWER_STIMULI_BAD)/no_layout \
	    POWER_STIMULI_OUT=$(POWER_STIMULI_BAD) > $(POWER_STIMULI_BAD).log 2>&1; then \
	  cat $(POWER_STIMULI_BAD).log; echo "FAIL power-stimuli-bad: the target passed a release with no layout"; exit 1; \
	fi
	@grep -c "^1.5 .* not built" $(POWER_STIMULI_BAD)/table.txt | grep -qx 2 || \
	  { cat $(POWER_STIMULI_BAD).log; echo "FAIL power-stimuli-bad: no 'not built' row for each stimulus"; exit 1; }
	@echo "power-stimuli-bad: the release with no layout got 'not built' rows and failed the target, as it must"
