# area of a layout database by use: die, SRAMs, blockages, rows and cells by region, straps and wire use

AREA_DB ?= build/lp/flow/final.odb
AREA_DIR := build/area
AREA_OUT ?= $(AREA_DIR)/$(subst /,_,$(patsubst build/%,%,$(basename $(AREA_DB)))).txt
AREA_TITLE ?= $(AREA_DB)
AREA_DENSITY ?= 0.63
AREA_THREADS := 4

# $(1) database or DEF, $(2) report, $(3) title
area_run = env AREA_DB=$(1) AREA_OUT=$(2) AREA_TITLE="$(3)" AREA_DENSITY=$(AREA_DENSITY) \
  openroad -no_init -no_splash -threads $(AREA_THREADS) -exit scripts/area_use.tcl

.PHONY: area-use area-use-bad
area-use:
	@mkdir -p $(dir $(AREA_OUT))
	@$(call area_run,$(AREA_DB),$(AREA_OUT),$(AREA_TITLE)) > $(basename $(AREA_OUT)).log 2>&1 || \
	  { grep "^FAIL" $(basename $(AREA_OUT)).log || echo "FAIL area_use: the script stopped, see $(basename $(AREA_OUT)).log"; exit 1; }
	@cat $(AREA_OUT)
	@grep "^PASS area_use" $(basename $(AREA_OUT)).log

# The floorplan DEF of the same layout passes, and two copies of it must fail: one without rows, and
# one whose lane_0 region is widened 10 um into lane_1, which the core partition counts twice.
AREA_BAD := $(AREA_DIR)/bad
AREA_BAD_SOURCE ?= $(dir $(AREA_DB))floorplan.def

area-use-bad:
	@rm -rf $(AREA_BAD) && mkdir -p $(AREA_BAD)
	@$(call area_run,$(AREA_BAD_SOURCE),$(AREA_BAD)/source.txt,uncut) > $(AREA_BAD)/source.log 2>&1 || \
	  { echo "FAIL area-use-bad: the uncut $(AREA_BAD_SOURCE) did not pass, see $(AREA_BAD)/source.log"; exit 1; }
	python3 tests/cases/area_use/cut_def.py --drop-rows $(AREA_BAD_SOURCE) $(AREA_BAD)/no_rows.def
	@if $(call area_run,$(AREA_BAD)/no_rows.def,$(AREA_BAD)/no_rows.txt,no rows) > $(AREA_BAD)/no_rows.log 2>&1; then \
	  echo "FAIL area-use-bad: the report passed a layout without rows"; exit 1; fi
	@grep "^FAIL area_use: no rows" $(AREA_BAD)/no_rows.log
	python3 tests/cases/area_use/cut_def.py --widen-region lane_0 10 $(AREA_BAD_SOURCE) $(AREA_BAD)/overlap.def
	@if $(call area_run,$(AREA_BAD)/overlap.def,$(AREA_BAD)/overlap.txt,overlapping regions) > $(AREA_BAD)/overlap.log 2>&1; then \
	  echo "FAIL area-use-bad: the report passed overlapping regions"; exit 1; fi
	@grep "^FAIL area_use: the core partition" $(AREA_BAD)/overlap.log
	@echo "PASS area-use-bad: both cut layouts failed as they must"
