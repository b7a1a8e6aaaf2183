# release 1.5: the low-power block of release 1.4 laid out again in a die a tenth smaller
COMPACT := build/compact
COMPACT_FLOW := $(COMPACT)/flow
COMPACT_LIMITS := signoff/vber_compact.limits.toml
# the die area limit of the specification, which the floorplan fills at 2:1
COMPACT_DIE_AREA = $(shell python3 -c 'import tomllib; print([g["max"] for g in tomllib.load(open("$(COMPACT_LIMITS)", "rb"))["goal"] if g["figure"] == "die_area_um2"][0])')
# pins in the order and on the edges of the 1.1 abstract, which the 1.4 layout keeps
COMPACT_FOOTPRINT := $(LP_FOOTPRINT)
COMPACT_FLOORPLAN_SETTINGS ?=

.PHONY: compact-floorplan compact-pdn compact-place compact-cts compact-route compact-final compact-gds compact-views \
  compact-image compact-classes compact-checks compact-checks-bad

# The netlist is the low-power synthesis, unchanged; the settings of the tree stage are those of 1.4.
# The ECO round moves a bank gate farther than 30 um from its registers' centre to that centre.
COMPACT_GATE_REACH := 30
COMPACT_ENV = env FLOW_RESULTS=$(COMPACT_FLOW) FLOW_SDC=constraints/func.sdc FLOW_FOOTPRINT=$(COMPACT_FOOTPRINT) \
  FLOW_GATE_REACH=$(COMPACT_GATE_REACH) \
  FLOW_DIE_AREA=$(COMPACT_DIE_AREA) $(COMPACT_FLOORPLAN_SETTINGS) $(LP_SETTINGS) \
  FLOW_SIGNOFF_PARASITICS=build/signoff/vber_compact/parasitics SYNTH_NETLIST=$(LP)/synth.v

$(COMPACT)/settings.txt: FORCE
	@mkdir -p $(COMPACT)
	@echo $(COMPACT_DIE_AREA) $(COMPACT_FLOORPLAN_SETTINGS) $(LP_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define compact_stage
$(COMPACT)/stamps/$(1).sum: FORCE | $(3)
	$$(call stamp,$$@,flow/$(2).tcl $(4) $(LP_COMMON) $(PNR_OPTIONS))

$(COMPACT_FLOW)/$(1).odb: $(COMPACT)/stamps/$(1).sum
	@mkdir -p $(COMPACT_FLOW)
	$(COMPACT_ENV) $$(pnr_command) -log $(COMPACT_FLOW)/$(1).log flow/$(2).tcl > /dev/null || { tail -20 $(COMPACT_FLOW)/$(1).log; exit 1; }

compact-$(1): $(COMPACT_FLOW)/$(1).odb
endef

$(eval $(call compact_stage,floorplan,floorplan_compact,$(LP)/synth.v $(COMPACT_FOOTPRINT) $(COMPACT)/settings.txt,$(LP)/synth.v $(COMPACT_FOOTPRINT) $(COMPACT)/settings.txt flow/scan.tcl flow/floorplan_procs.tcl))
$(eval $(call compact_stage,pdn,pdn,$(COMPACT_FLOW)/floorplan.odb,$(COMPACT_FLOW)/floorplan.odb))
$(eval $(call compact_stage,place,place,$(COMPACT_FLOW)/pdn.odb,$(COMPACT_FLOW)/pdn.odb flow/scan.tcl))
$(eval $(call compact_stage,cts,cts,$(COMPACT_FLOW)/place.odb,$(COMPACT_FLOW)/place.odb flow/gate_merge.tcl flow/clock_balance.tcl flow/report.tcl))
$(eval $(call compact_stage,route,route,$(COMPACT_FLOW)/cts.odb,$(COMPACT_FLOW)/cts.odb flow/report.tcl flow/grid_v1.tcl))
$(eval $(call compact_stage,final,eco,$(COMPACT_FLOW)/route.odb,$(COMPACT_FLOW)/route.odb flow/clock_balance.tcl flow/report.tcl flow/grid_v1.tcl))

# GDS and hand-off views, one session for each corner
$(COMPACT_FLOW)/final.gds: $(COMPACT_FLOW)/final.odb flow/gds.py
	env PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/gds.py -rd def_file=$(COMPACT_FLOW)/final.def -rd gds=$@ \
	  > $(COMPACT_FLOW)/gds.log 2>&1 || { tail -20 $(COMPACT_FLOW)/gds.log; exit 1; }

compact-gds: $(COMPACT_FLOW)/final.gds

COMPACT_VIEWS := $(COMPACT)/views
$(COMPACT_VIEWS)/vber_ss.lib: $(COMPACT_FLOW)/final.odb $(COMPACT_FLOW)/final.gds flow/views.tcl flow/views_sdc.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(COMPACT_VIEWS)
	grep -v "^set_driving_cell" constraints/func.sdc > $(COMPACT_VIEWS)/vber_views.sdc
	@for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(COMPACT_FLOW) VIEWS=$(COMPACT_VIEWS) VIEW_CORNER=$$corner \
	    $(pnr_command) -log $(COMPACT_VIEWS)/views_$$corner.log flow/views.tcl > /dev/null || \
	    { tail -20 $(COMPACT_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	sed -i -e '1{/^#/d;/^\/\*.*\*\/$$/d}' $(COMPACT_VIEWS)/vber.lef $(COMPACT_VIEWS)/vber_ss.lib $(COMPACT_VIEWS)/vber_tt.lib \
	  $(COMPACT_VIEWS)/vber_ff.lib
	cp $(COMPACT_FLOW)/final.gds $(COMPACT_VIEWS)/vber.gds
	cp $(COMPACT_FLOW)/final.v $(COMPACT_VIEWS)/vber.v
	cp $(COMPACT_FLOW)/final.def $(COMPACT_VIEWS)/vber.def
	cp $(COMPACT_FLOW)/final_slow.spef $(COMPACT_VIEWS)/vber_ss.spef
	cp $(COMPACT_FLOW)/final_typical.spef $(COMPACT_VIEWS)/vber_tt.spef
	cp $(COMPACT_FLOW)/final_fast.spef $(COMPACT_VIEWS)/vber_ff.spef
	@for mode in func shift; do for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(COMPACT_FLOW) VIEWS=$(COMPACT_VIEWS) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    $(pnr_command) -log $(COMPACT_VIEWS)/views_sdc_$${mode}_$$corner.log flow/views_sdc.tcl > /dev/null || \
	    { tail -20 $(COMPACT_VIEWS)/views_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	rm -f $(COMPACT_VIEWS)/vber_views.sdc $(COMPACT_VIEWS)/vber.sdc $(COMPACT_VIEWS)/func.sdc $(COMPACT_VIEWS)/shift.sdc

compact-views: $(COMPACT_VIEWS)/vber_ss.lib

# the project's own checks on the compact layout, its views and the 1.1 RTL
# the abstract's pin plan: the result pins over the east end of the sample row, which the floorplan gives
COMPACT_ROW_END = $(shell sed -n 's/^floorplan: sample SRAM row ends at x = \([0-9.]*\) um$$/\1/p' $(COMPACT_FLOW)/floorplan.log)
COMPACT_CHECK_VARS = CHECK_FLOW=$(COMPACT_FLOW) CHECKS=$(COMPACT)/checks CHECK_VIEWS=$(COMPACT_VIEWS) \
  VIEWS_ROW_END=$(COMPACT_ROW_END) VIEWS_RESULT_MIDDLE=$(COMPACT_ROW_END) \
  SIGNOFF_PARASITICS=build/signoff/vber_compact/parasitics \
  SIGNOFF_SPEF=$(firstword $(wildcard build/signoff/vber_compact/parasitics/SS.spef) $(COMPACT_FLOW)/final_slow.spef) \
  RTL_FILES="$(SRC_RTL_FILES)"

compact-checks: $(COMPACT_VIEWS)/vber_ss.lib
	$(MAKE) --no-print-directory $(COMPACT_CHECK_VARS) own-checks

compact-checks-bad: $(COMPACT_VIEWS)/vber_ss.lib
	$(MAKE) --no-print-directory $(COMPACT_CHECK_VARS) own-checks-bad

# every register that the plain synthesis gates has a gate here too, and every bank gate near its registers
.PHONY: compact-gated compact-gate-distance
compact-gated: $(COMPACT_FLOW)/final.odb $(LP_GATED_REFERENCE)
	python3 scripts/gated_share.py --reference $(LP_GATED_REFERENCE) --candidate $(COMPACT_FLOW)/final.v

compact-gate-distance: $(COMPACT_FLOW)/final.odb
	@mkdir -p $(COMPACT)/checks
	python3 scripts/gate_distance.py --netlist $(COMPACT_FLOW)/final.v --def $(COMPACT_FLOW)/final.def \
	  --limit $(LP_GATE_DISTANCE_UM) --report $(COMPACT)/checks/gate_distance.tsv

# worst paths by class on the latest stage: the sign-off extraction when final, else the router's own or estimates
COMPACT_CLASS_STAGE ?= $(lastword $(foreach stage,place cts route final,$(if $(wildcard $(COMPACT_FLOW)/$(stage).odb),$(stage))))
COMPACT_CLASS_SPEF = $(if $(filter final,$(COMPACT_CLASS_STAGE)),$(firstword $(wildcard build/signoff/vber_compact/parasitics/SS.spef) \
  $(COMPACT_FLOW)/final_slow.spef),$(if $(filter route,$(COMPACT_CLASS_STAGE)),$(COMPACT_FLOW)/route_slow.spef))
COMPACT_CLASS_SPEF_FF = $(if $(filter final,$(COMPACT_CLASS_STAGE)),$(firstword $(wildcard build/signoff/vber_compact/parasitics/FF.spef) \
  $(COMPACT_FLOW)/final_fast.spef),$(if $(filter route,$(COMPACT_CLASS_STAGE)),$(COMPACT_FLOW)/route_fast.spef))

compact-classes:
	env CHECK_DB=$(COMPACT_FLOW)/$(COMPACT_CLASS_STAGE).odb CHECK_SPEF=$(COMPACT_CLASS_SPEF) CHECK_SPEF_FF=$(COMPACT_CLASS_SPEF_FF) \
	  CHECK_SDC=constraints/func.sdc CLASS_REPORT=$(COMPACT_FLOW)/reports/classes_$(COMPACT_CLASS_STAGE).txt \
	  CLASS_TITLE="compact layout, $(COMPACT_CLASS_STAGE) stage" $(check_router) scripts/class_paths.tcl > $(COMPACT_FLOW)/classes.log 2>&1 || \
	  { tail -20 $(COMPACT_FLOW)/classes.log; exit 1; }
	cat $(COMPACT_FLOW)/reports/classes_$(COMPACT_CLASS_STAGE).txt

# layout pictures for the run records
COMPACT_IMAGE_STAGE ?= final
compact-image: $(COMPACT_FLOW)/$(COMPACT_IMAGE_STAGE).odb
	@mkdir -p runs/compact
	env QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(COMPACT_FLOW) IMAGE_STAGE=$(COMPACT_IMAGE_STAGE) IMAGE_RESOLUTION=0.1 \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(COMPACT_FLOW)/image.log 2>&1
	convert $(COMPACT_FLOW)/$(COMPACT_IMAGE_STAGE).png -resize 1100x -colors 64 PNG8:runs/compact/compact_$(COMPACT_IMAGE_STAGE).png
