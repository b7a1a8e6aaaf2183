# the power estimate of each release's final layout on the workload at two bench seeds

POWER_SEEDS_RELEASES ?= 1.4 1.5
POWER_SEEDS ?= 1 2
POWER_SEEDS_OUT ?= build/power/seeds
# with 1, a finished estimate of the same DEF and SPEF is kept rather than run again
POWER_SEEDS_KEEP ?=

# final layouts by release
POWER_SEEDS_LAYOUT_1.4 ?= build/lp/flow
POWER_SEEDS_LAYOUT_1.5 ?= build/compact/flow

power_seeds_layouts = $(foreach release,$(POWER_SEEDS_RELEASES),$(release):$(or $(POWER_SEEDS_LAYOUT_$(release)),none))

# one row of the table from an estimate's summary, bench log and activity file
define power_seeds_row
awk -v release=$$release -v seed=$$seed -v minutes=$$minutes \
  -v run="$$(grep -h '^FIGURE pass_cycles' $$out/bench.log | cut -d' ' -f3)" \
  -v turn="$$(grep -h '^FIGURE turnaround_cycles' $$out/bench.log | cut -d' ' -f3)" \
  -v verdict="$$(grep -h '^BENCH ' $$out/bench.log | tail -1)" \
  -v duration="$$(head -20 $$out/activity.saif | sed -n 's/^(DURATION \([0-9]*\))/\1/p')" \
  '$$1 == "total_mw" { total = $$2 } $$1 == "cells_mw" { cells = $$2 } \
   $$1 == "sram_liberty_mw" { liberty = $$2 } $$1 == "sram_estimate_mw" { fixed = $$2 } \
   $$1 == "signoff_comparable_mw" { comparable = $$2 } \
   END { \
     if (comparable == "" || cells == "" || liberty == "" || fixed == "" || run == "" || duration == "") exit 1; \
     printf "%-8s %-5s %9.3f %9.3f %10.3f  %-10s %-8s %-11s %-11.1f %7.1f\n", release, seed, comparable, cells, \
       liberty + fixed, run, turn, verdict, duration / 1000, minutes }' $$out/summary.txt
endef

.PHONY: power-seeds power-seeds-bad
power-seeds:
	@case "$(POWER_SEEDS_OUT)" in build/power/?*) ;; *) echo "FAIL power-seeds: POWER_SEEDS_OUT must lie under build/power/"; exit 1 ;; esac
	@mkdir -p $(POWER_SEEDS_OUT)
	@table=$(POWER_SEEDS_OUT)/table.txt; status=0; \
	printf "%-8s %-5s %9s %9s %10s  %-10s %-8s %-11s %-11s %7s\n" release seed total_mW cells_mW macros_mW \
	  pass_cyc turnarnd bench traced_ns minutes > $$table.new; \
	for entry in $(power_seeds_layouts); do \
	  release=$${entry%%:*}; layout=$${entry#*:}; \
	  for seed in $(POWER_SEEDS); do \
	    out=$(POWER_SEEDS_OUT)/$${release}_s$$seed; \
	    if [ ! -r $$layout/final.def ]; then \
	      printf "%-8s %-5s not built (no %s/final.def)\n" $$release $$seed $$layout >> $$table.new; \
	      echo "FAIL power-seeds: release $$release is not built, no $$layout/final.def"; status=1; continue; \
	    fi; \
	    if [ ! -r $$layout/final_typical.spef ]; then \
	      printf "%-8s %-5s no typical SPEF beside %s/final.def\n" $$release $$seed $$layout >> $$table.new; \
	      echo "FAIL power-seeds: release $$release has no $$layout/final_typical.spef"; status=1; continue; \
	    fi; \
	    inputs="$$(md5sum $$layout/final.def $$layout/final_typical.spef)"; \
	    if [ "$(POWER_SEEDS_KEEP)" = 1 ] && [ -r $$out/summary.txt ] && [ -r $$out.minutes ] && \
	        [ "$$(cat $$out.inputs 2>/dev/null)" = "$$inputs" ]; then \
	      echo "power-seeds: release $$release, seed $$seed kept from $$out"; \
	      estimate=0; minutes=$$(cat $$out.minutes); \
	    else \
	      echo "power-seeds: release $$release, seed $$seed, $$layout/final.def into $$out"; \
	      echo "$$inputs" > $$out.inputs; rm -f $$out.minutes; \
	      start=$$(date +%s); \
	      $(MAKE) --no-print-directory power-estimate POWER_DEF=$$layout/final.def POWER_SPEF=$$layout/final_typical.spef \
	        POWER_SEED=$$seed POWER_OUT=$$out > $$out.log 2>&1; estimate=$$?; \
	      minutes=$$(awk -v seconds=$$(( $$(date +%s) - start )) 'BEGIN { printf "%.1f", seconds / 60 }'); \
	      test $$estimate -ne 0 || echo $$minutes > $$out.minutes; \
	    fi; \
	    if [ $$estimate -ne 0 ]; then \
	      printf "%-8s %-5s estimate failed (exit %d), see %s.log\n" $$release $$seed $$estimate $$out >> $$table.new; \
	      tail -5 $$out.log; echo "FAIL power-seeds: the estimate of release $$release at seed $$seed failed"; status=1; continue; \
	    fi; \
	    if ! $(power_seeds_row) >> $$table.new; then \
	      printf "%-8s %-5s figures not found in %s\n" $$release $$seed $$out >> $$table.new; \
	      echo "FAIL power-seeds: no figures in $$out/summary.txt or $$out/bench.log"; status=1; continue; \
	    fi; \
	    tail -1 $$table.new; \
	  done; \
	done; \
	mv $$table.new $$table; \
	cat $$table; \
	exit $$status

# a release whose layout has no DEF must give a row that says so, and fail the target
POWER_SEEDS_BAD := build/power/seeds_bad
power-seeds-bad:
	rm -rf $(POWER_SEEDS_BAD)
	mkdir -p $(POWER_SEEDS_BAD)
	@if $(MAKE) --no-print-directory power-seeds POWER_SEEDS_RELEASES=1.5 POWER_SEEDS_LAYOUT_1.5=$(POWER_SEEDS_BAD)/no_layout \
	    POWER_SEEDS_OUT=$(POWER_SEEDS_BAD) > $(POWER_SEEDS_BAD)/run.log 2>&1; then \
	  cat $(POWER_SEEDS_BAD)/run.log; echo "FAIL power-seeds-bad: the target passed a release with no layout"; exit 1; \
	fi
	@grep -c "^1.5 .* not built" $(POWER_SEEDS_BAD)/table.txt | grep -qx 2 || \
	  { cat $(POWER_SEEDS_BAD)/run.log; echo "FAIL power-seeds-bad: no 'not built' row for each seed"; exit 1; }
	@echo "power-seeds-bad: the release with no layout got 'not built' rows and failed the target, as it must"
