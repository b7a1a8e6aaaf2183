# release 1.3: the 1.5 GHz speed grade, the sources with the settings interrupt (g1500/*.patch) laid
# out in the 1.1 footprint
G := build/g1500
G_FLOW := $(G)/flow
G_SDC := constraints/func_1500.sdc
G_FOOTPRINT := $(LP_FOOTPRINT)
G_PATCHES := $(sort $(wildcard g1500/*.patch))
G_SRC := $(G)/src
G_RTL_FILES = $(addprefix $(G_SRC)/,$(RTL_FILES))

.PHONY: g1500-equiv g1500-sdc g1500-sdc-check g1500-src g1500-synth g1500-floorplan g1500-pdn g1500-place g1500-cts \
  g1500-route g1500-final g1500-gds g1500-views g1500-checks g1500-checks-bad g1500-image g1500-classes

# the grade's constraints: the 1.35 GHz block's, but the core period
g1500_sdc = { echo "\# The 1.5 GHz speed grade: written by g1500/g1500.mk from constraints/func.sdc, whose core period it"; \
  echo "\# replaces (666.6 ps for 740.7); every other line is the 1.35 GHz block's."; \
  sed 's/^set core_period 740.7$$/set core_period 666.6/' constraints/func.sdc; }

g1500-sdc:
	$(g1500_sdc) > $(G_SDC)

g1500-sdc-check:
	@mkdir -p $(G)
	@$(g1500_sdc) > $(G)/func_1500.sdc
	@grep -q "^set core_period 666.6$$" $(G)/func_1500.sdc || { echo "FAIL g1500-sdc-check: no core period of 666.6 ps"; exit 1; }
	@cmp -s $(G)/func_1500.sdc $(G_SDC) || { echo "FAIL g1500-sdc-check: $(G_SDC) is not written from constraints/func.sdc"; exit 1; }
	@echo "PASS g1500-sdc-check: $(G_SDC) is constraints/func.sdc at 666.6 ps"

# the bench's sources with the grade's patches: the settings interrupt in the RTL, model and bench
$(G)/stamps/src.sum: FORCE | $(SRC)/design.json
	$(call stamp,$@,$(SRC)/design.json $(SRC_RTL_FILES) \
	  $(wildcard $(SRC)/model/*.py $(SRC)/tb/*.sv $(SRC)/tb/*.svh $(SRC)/tb/*.sh $(SRC)/tb/models/*) $(G_PATCHES) g1500/design.py)

$(G_SRC)/design.json: $(G)/stamps/src.sum
	rm -rf $(G_SRC) && mkdir -p $(G_SRC)
	cp -r $(SRC)/rtl $(SRC)/model $(SRC)/tb $(G_SRC)/
	for patch in $(G_PATCHES); do patch -s -p1 -d $(G_SRC) < $$patch || exit 1; done
	python3 g1500/design.py $(SRC)/design.json $(SRC) $(G_SRC) $(G_SDC) > $@

g1500-src: $(G_SRC)/design.json

# synthesis against the grade's constraints
$(G)/stamps/synth.sum: FORCE | $(G_SRC)/design.json
	$(call stamp,$@,$(G_RTL_FILES) $(G_SDC) tools/synth.tcl tools/tools.mk)

$(G)/synth.v: $(G)/stamps/synth.sum
	env TOP=vber RTL_FILES="$(G_RTL_FILES)" SDC_FILE=$(G_SDC) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(G1500_SYNTH_SETTINGS) \
	  SYNTH_REPORT=$(G)/synth_cells.rpt SYNTH_NETLIST=$@ \
	  $(subst $(FLOW)/,$(G)/,$(synth_command)) > $(G)/synth.log 2>&1 || { tail -20 $(G)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(G)/synth.log

g1500-synth: $(G)/synth.v

# layout stages in the grade's folder, each from the one before
G_ENV = env FLOW_RESULTS=$(G_FLOW) FLOW_SDC=$(G_SDC) FLOW_FOOTPRINT=$(G_FOOTPRINT) FLOW_CLOCK_FINISH=1 \
  FLOW_SIGNOFF_PARASITICS=build/signoff/vber_1500/parasitics SYNTH_NETLIST=$(G)/synth.v
G_COMMON := flow/setup.tcl flow/port_reset.tcl $(G_SDC) tools/tools.mk

define g1500_stage
$(G)/stamps/$(1).sum: FORCE | $(3)
	$$(call stamp,$$@,flow/$(2).tcl $(4) $(G_COMMON) $(PNR_OPTIONS) $(G1500_PNR_OPTIONS))

$(G_FLOW)/$(1).odb: $(G)/stamps/$(1).sum
	@mkdir -p $(G_FLOW)
	$(G_ENV) $$(g1500_pnr_command) -log $(G_FLOW)/$(1).log flow/$(2).tcl > /dev/null || { tail -20 $(G_FLOW)/$(1).log; exit 1; }

g1500-$(1): $(G_FLOW)/$(1).odb
endef

$(eval $(call g1500_stage,floorplan,floorplan,$(G)/synth.v $(G_FOOTPRINT),$(G)/synth.v $(G_FOOTPRINT) flow/scan.tcl flow/floorplan_procs.tcl))
$(eval $(call g1500_stage,pdn,pdn,$(G_FLOW)/floorplan.odb,$(G_FLOW)/floorplan.odb))
$(eval $(call g1500_stage,place,place,$(G_FLOW)/pdn.odb,$(G_FLOW)/pdn.odb flow/scan.tcl))
$(eval $(call g1500_stage,cts,cts,$(G_FLOW)/place.odb,$(G_FLOW)/place.odb flow/clock_balance.tcl flow/report.tcl $(PNR_OPTIONS)))
$(eval $(call g1500_stage,route,route,$(G_FLOW)/cts.odb,$(G_FLOW)/cts.odb flow/report.tcl flow/grid_v1.tcl $(PNR_OPTIONS)))
$(eval $(call g1500_stage,final,eco,$(G_FLOW)/route.odb,$(G_FLOW)/route.odb flow/clock_balance.tcl flow/report.tcl flow/grid_v1.tcl $(PNR_OPTIONS)))

# GDS and hand-off views, one session for each corner
$(G_FLOW)/final.gds: $(G_FLOW)/final.odb flow/gds.py
	env PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/gds.py -rd def_file=$(G_FLOW)/final.def -rd gds=$@ \
	  > $(G_FLOW)/gds.log 2>&1 || { tail -20 $(G_FLOW)/gds.log; exit 1; }

g1500-gds: $(G_FLOW)/final.gds

G_VIEWS := $(G)/views
$(G_VIEWS)/vber_ss.lib: $(G_FLOW)/final.odb $(G_FLOW)/final.gds flow/views.tcl flow/views_sdc.tcl $(G_SDC) constraints/shift.sdc
	@mkdir -p $(G_VIEWS)
	grep -v "^set_driving_cell" $(G_SDC) > $(G_VIEWS)/vber_views.sdc
	@for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(G_FLOW) FLOW_SDC=$(G_SDC) VIEWS=$(G_VIEWS) VIEW_CORNER=$$corner \
	    $(g1500_pnr_command) -log $(G_VIEWS)/views_$$corner.log flow/views.tcl > /dev/null || \
	    { tail -20 $(G_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	sed -i -e '1{/^#/d;/^\/\*.*\*\/$$/d}' $(G_VIEWS)/vber.lef $(G_VIEWS)/vber_ss.lib $(G_VIEWS)/vber_tt.lib $(G_VIEWS)/vber_ff.lib
	cp $(G_FLOW)/final.gds $(G_VIEWS)/vber.gds
	cp $(G_FLOW)/final.v $(G_VIEWS)/vber.v
	cp $(G_FLOW)/final.def $(G_VIEWS)/vber.def
	cp $(G_FLOW)/final_slow.spef $(G_VIEWS)/vber_ss.spef
	cp $(G_FLOW)/final_typical.spef $(G_VIEWS)/vber_tt.spef
	cp $(G_FLOW)/final_fast.spef $(G_VIEWS)/vber_ff.spef
	@for mode in func shift; do for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(G_FLOW) FLOW_SDC=$(G_SDC) VIEWS=$(G_VIEWS) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    $(g1500_pnr_command) -log $(G_VIEWS)/views_sdc_$${mode}_$$corner.log flow/views_sdc.tcl > /dev/null || \
	    { tail -20 $(G_VIEWS)/views_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	rm -f $(G_VIEWS)/vber_views.sdc

g1500-views: $(G_VIEWS)/vber_ss.lib

# worst paths by class on the grade's latest stage: its sign-off extraction when final, else the
# router's own or estimates
G_CLASS_STAGE ?= $(lastword $(foreach stage,place cts route final,$(if $(wildcard $(G_FLOW)/$(stage).odb),$(stage))))
G_CLASS_SPEF = $(if $(filter final,$(G_CLASS_STAGE)),$(firstword $(wildcard build/signoff/vber_1500/parasitics/SS.spef) $(G_FLOW)/final_slow.spef),$(if $(filter route,$(G_CLASS_STAGE)),$(G_FLOW)/route_slow.spef))
G_CLASS_SPEF_FF = $(if $(filter final,$(G_CLASS_STAGE)),$(firstword $(wildcard build/signoff/vber_1500/parasitics/FF.spef) $(G_FLOW)/final_fast.spef),$(if $(filter route,$(G_CLASS_STAGE)),$(G_FLOW)/route_fast.spef))

g1500-classes:
	env CHECK_DB=$(G_FLOW)/$(G_CLASS_STAGE).odb CHECK_SPEF=$(G_CLASS_SPEF) CHECK_SPEF_FF=$(G_CLASS_SPEF_FF) \
	  CHECK_SDC=$(G_SDC) CLASS_REPORT=$(G_FLOW)/reports/classes_$(G_CLASS_STAGE).txt \
	  CLASS_TITLE="speed grade, $(G_CLASS_STAGE) stage" $(check_router) scripts/class_paths.tcl > $(G_FLOW)/classes.log 2>&1 || \
	  { tail -20 $(G_FLOW)/classes.log; exit 1; }
	cat $(G_FLOW)/reports/classes_$(G_CLASS_STAGE).txt

# layout picture for the run records
g1500-image: $(G_FLOW)/final.odb
	env QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(G_FLOW) IMAGE_STAGE=final IMAGE_RESOLUTION=0.1 \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(G_FLOW)/image.log 2>&1
	convert $(G_FLOW)/final.png -resize 1100x -colors 64 PNG8:runs/g1500/grade_routed.png

# the project's own checks on the grade's layout, views and sources
G_CHECK_VARS = CHECK_FLOW=$(G_FLOW) CHECKS=$(G)/checks CHECK_VIEWS=$(G_VIEWS) CHECK_SDC=$(G_SDC) CHECK_TOP_SDC=$(G)/vber_views_top.sdc \
  SIGNOFF_PARASITICS=build/signoff/vber_1500/parasitics SIGNOFF_SPEF=$(firstword $(wildcard build/signoff/vber_1500/parasitics/SS.spef) \
  $(G_FLOW)/final_slow.spef) RTL_FILES="$(G_RTL_FILES)"

# the test top of the views' timing check, at the grade's core period
$(G)/vber_views_top.sdc: tests/cases/views/vber_views_top.sdc
	@mkdir -p $(G)
	sed 's/^set core_period 740.7$$/set core_period 666.6/' $< > $@
	grep -q "^set core_period 666.6$$" $@

g1500-checks: $(G_VIEWS)/vber_ss.lib $(G)/vber_views_top.sdc
	$(MAKE) --no-print-directory $(G_CHECK_VARS) own-checks

g1500-checks-bad: $(G_VIEWS)/vber_ss.lib $(G)/vber_views_top.sdc
	$(MAKE) --no-print-directory $(G_CHECK_VARS) own-checks-bad

# equivalence of the grade's final netlist with its RTL, whose repairs rebuilt cones of logic
g1500-equiv:
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(G_FLOW)/final.v EQUIV_HINTS=$(G)/synth_hints \
	  EQUIV_NAME=g1500_final RTL_FILES="$(G_RTL_FILES)"

# the grade's abstract is 1.1's, and its resolved SDC read in a plain timer session
.PHONY: g1500-lef-same g1500-views-sdc
g1500-lef-same: $(G_VIEWS)/vber_ss.lib
	@$(call lef_same,$(G_VIEWS)/vber.lef)

g1500-views-sdc: $(G_VIEWS)/vber_ss.lib
	@$(MAKE) --no-print-directory views-sdc VIEWS_SDC_DIR=$(G_VIEWS)
