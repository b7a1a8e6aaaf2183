# Selenga-VBER block flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := all

include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

FLOW := build/flow
STAMPS := $(FLOW)/stamps
SIGNOFF_CONFIG := signoff/vber.toml

# RTL files in the order that design.json gives, else the package first
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
  echo rtl/vber_pkg.sv $(filter-out rtl/vber_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# A stamp holds the checksum of a stage's inputs and is rewritten only when that changes,
# so a stage is redone when its inputs' content changes, not their dates.
define stamp
	@mkdir -p $(dir $(1))
	@sum=$$(cat $(2) | sha256sum | cut -c1-64); \
	  if [ "$$sum" != "$$(cat $(1) 2>/dev/null)" ]; then echo "$$sum" > $(1); fi
endef

.PHONY: all synth floorplan pdn place cts route eco gds views signoff early check-floorplan check-floorplan-bad image image-routed bench clean FORCE
all: lp-views compact-views

# synthesis
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$@,$(SYNTH_INPUTS))

$(FLOW)/synth.v: $(STAMPS)/synth.sum
	@mkdir -p $(FLOW)
	env TOP=vber RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_REPORT=$(FLOW)/synth_cells.rpt SYNTH_NETLIST=$@ \
	  $(synth_command) > $(FLOW)/synth.log 2>&1 || { tail -20 $(FLOW)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(FLOW)/synth.log

synth: $(FLOW)/synth.v

# layout stages: each reads the one before and writes its .odb and DEF
FLOW_COMMON := flow/setup.tcl flow/port_reset.tcl constraints/func.sdc tools/tools.mk

define layout_stage
$(STAMPS)/$(1).sum: FORCE
	$$(call stamp,$$@,flow/$(1).tcl $(2) $(FLOW_COMMON))

$(FLOW)/$(1).odb: $(STAMPS)/$(1).sum
	env FLOW_RESULTS=$(FLOW) SYNTH_NETLIST=$(FLOW)/synth.v \
	  $$(pnr_command) -log $(FLOW)/$(1).log flow/$(1).tcl > /dev/null || { tail -20 $(FLOW)/$(1).log; exit 1; }

$(1): $(FLOW)/$(1).odb
endef

$(STAMPS)/floorplan.sum $(STAMPS)/pdn.sum $(STAMPS)/place.sum $(STAMPS)/cts.sum $(STAMPS)/route.sum: | $(FLOW)/synth.v
$(eval $(call layout_stage,floorplan,$(FLOW)/synth.v flow/scan.tcl flow/floorplan_procs.tcl))
$(STAMPS)/pdn.sum: | $(FLOW)/floorplan.odb
$(eval $(call layout_stage,pdn,$(FLOW)/floorplan.odb))
$(STAMPS)/place.sum: | $(FLOW)/pdn.odb
$(eval $(call layout_stage,place,$(FLOW)/pdn.odb flow/scan.tcl))
$(STAMPS)/cts.sum: | $(FLOW)/place.odb
$(eval $(call layout_stage,cts,$(FLOW)/place.odb flow/clock_balance.tcl flow/report.tcl $(PNR_OPTIONS)))
$(STAMPS)/route.sum: | $(FLOW)/cts.odb
$(eval $(call layout_stage,route,$(FLOW)/cts.odb flow/report.tcl flow/grid_v1.tcl $(PNR_OPTIONS)))

# ECO round on the routed database, written as the final layout
$(STAMPS)/eco.sum: FORCE | $(FLOW)/route.odb
	$(call stamp,$@,flow/eco.tcl $(FLOW)/route.odb flow/clock_balance.tcl flow/report.tcl flow/grid_v1.tcl $(PNR_OPTIONS) $(FLOW_COMMON))

$(FLOW)/final.odb: $(STAMPS)/eco.sum
	env FLOW_RESULTS=$(FLOW) $(pnr_command) -log $(FLOW)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(FLOW)/eco.log; exit 1; }

eco: $(FLOW)/final.odb

# GDS: the final DEF merged with the cells' drawn views
$(FLOW)/final.gds: $(FLOW)/final.odb flow/gds.py
	env PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/gds.py -rd def_file=$(FLOW)/final.def -rd gds=$@ \
	  > $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; exit 1; }

gds: $(FLOW)/final.gds

# hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each corner, and the
# resolved SDC of each mode at each corner
VIEWS := build/views
$(VIEWS)/vber_ss.lib: $(FLOW)/final.odb $(FLOW)/final.gds flow/views.tcl flow/views_sdc.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" constraints/func.sdc > $(VIEWS)/vber_views.sdc
	@for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(FLOW) VIEWS=$(VIEWS) VIEW_CORNER=$$corner \
	    $(pnr_command) -log $(VIEWS)/views_$$corner.log flow/views.tcl > /dev/null || \
	    { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done
	sed -i -e '1{/^#/d;/^\/\*.*\*\/$$/d}' $(VIEWS)/vber.lef $(VIEWS)/vber_ss.lib $(VIEWS)/vber_tt.lib $(VIEWS)/vber_ff.lib
	cp $(FLOW)/final.gds $(VIEWS)/vber.gds
	cp $(FLOW)/final.v $(VIEWS)/vber.v
	cp $(FLOW)/final.def $(VIEWS)/vber.def
	cp $(FLOW)/final_slow.spef $(VIEWS)/vber_ss.spef
	cp $(FLOW)/final_typical.spef $(VIEWS)/vber_tt.spef
	cp $(FLOW)/final_fast.spef $(VIEWS)/vber_ff.spef
	@for mode in func shift; do for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(FLOW) VIEWS=$(VIEWS) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    $(pnr_command) -log $(VIEWS)/views_sdc_$${mode}_$$corner.log flow/views_sdc.tcl > /dev/null || \
	    { tail -20 $(VIEWS)/views_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	rm -f $(VIEWS)/vber_views.sdc

views: $(VIEWS)/vber_ss.lib

# sign-off of constraints and taps on the placed design
early: $(FLOW)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/place.def

# the project's floorplan and scan targets, on the floorplan and on the placed design
CHECK_FLOORPLAN = env FLOW_RESULTS=$(FLOW) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan: $(FLOW)/place.odb
	CHECK_STAGE=floorplan $(CHECK_FLOORPLAN) | tee $(FLOW)/check_floorplan.log
	CHECK_STAGE=place $(CHECK_FLOORPLAN) | tee -a $(FLOW)/check_floorplan.log
	@! grep -q "^FAIL" $(FLOW)/check_floorplan.log

# the check must fail on a sample SRAM turned R180
check-floorplan-bad: $(FLOW)/place.odb
	@if CHECK_STAGE=place CHECK_CASE=tests/cases/floorplan_r180.tcl $(CHECK_FLOORPLAN) \
	    > $(FLOW)/check_floorplan_bad.log 2>&1; then \
	  echo "check-floorplan passed a macro turned R180"; exit 1; \
	fi
	@grep "^FAIL macro_orientation" $(FLOW)/check_floorplan_bad.log
	@echo "check-floorplan caught the bad case"

# layout picture for the run records, drawn fine and then reduced
image: $(FLOW)/place.odb
	env QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW) IMAGE_RESOLUTION=0.1 \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW)/image.log 2>&1
	convert $(FLOW)/place.png -resize 1100x -colors 64 PNG8:runs/vber_placed.png

image-routed: $(FLOW)/final.odb
	env QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(FLOW) IMAGE_STAGE=final IMAGE_RESOLUTION=0.1 \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(FLOW)/image_routed.log 2>&1
	convert $(FLOW)/final.png -resize 1100x -colors 64 PNG8:runs/vber_routed.png

# the whole sign-off: every stage rebuilt from a clean start, the sign-off command, then the
# project's own checks, whose target the checks' include provides
OWN_CHECKS ?= own-checks
# --record renews runs/signoff.csv after a change that moves the figures
SIGNOFF_FLAGS ?=

# The layouts that an integrator is offered: the low-power layout of release 1.4 in the 1.1
# footprint, the compact layout of release 1.5, and the speed grade of release 1.3. The earlier
# layouts and ECOs (eco/, s1500/, m1500/) build from the tree of commit cee8242 and are outside this run.
signoff:
	rm -rf $(SRC) $(FLOW) $(VIEWS) build/lp build/signoff/vber_lp build/compact build/signoff/vber_compact \
	  build/g1500 build/signoff/vber_1500 build/resetcases
	$(MAKE) lp-views
	status=0; \
	signoff run signoff/vber_lp.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) lp-checks || status=1; \
	$(MAKE) -k lp-gated lp-lef-same lp-gate-distance lp-views-sdc lp-check-floorplan || status=1; \
	$(MAKE) compact-views || status=1; \
	signoff run signoff/vber_compact.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) -k compact-gated compact-gate-distance compact-lef-pins compact-check-floorplan compact-views-sdc || status=1; \
	$(MAKE) g1500-views || status=1; \
	signoff run signoff/vber_1500.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) g1500-checks || status=1; \
	$(MAKE) -k g1500-lef-same g1500-views-sdc g1500-check-floorplan || status=1; \
	$(MAKE) -k fab-reset-wait reset-cases || status=1; \
	exit $$status

# the testbench on the RTL
bench: sources
	signoff run signoff/vber_lp.toml --only design,bench

clean:
	rm -rf $(SRC) $(FLOW) $(VIEWS) build/model build/signoff build/lp build/compact build/g1500 build/resetcases

include scripts/sources.mk
include scripts/checks.mk
include tools/power.mk
include scripts/power.mk
include tools/equiv.mk
include scripts/ci.mk
include lp/lp.mk
include g1500/g1500.mk
include scripts/power_seeds.mk
include compact/compact.mk
include scripts/lef_pins.mk
include scripts/fab_reset.mk
include scripts/area.mk
include scripts/congestion.mk
include scripts/check_floorplan_compact.mk
include scripts/check_floorplan_lp.mk
include scripts/reset_cases.mk
include scripts/views_sdc.mk
