# release 1.3 base: the 1.5 GHz grade again from its floorplan, with spare modules over the placed logic
S := build/s1500
S_FLOW := $(S)/flow
S_SPARES := 48

.PHONY: s1500-place s1500-cts s1500-route s1500-final s1500-gds s1500-views s1500-image s1500-classes \
  s1500-checks s1500-checks-bad s1500-spares s1500-spares-bad

# The grade's netlist, floorplan and grid serve unchanged: spares come after the first placement.
$(S_FLOW)/pdn.odb: $(G_FLOW)/pdn.odb
	@mkdir -p $(S_FLOW)
	cp $< $@

S_ENV = env FLOW_RESULTS=$(S_FLOW) FLOW_SDC=$(G_SDC) FLOW_CLOCK_FINISH=1 FLOW_SPARES=$(S_SPARES) \
  FLOW_SIGNOFF_PARASITICS=build/signoff/vber_1500s/parasitics SYNTH_NETLIST=$(G)/synth.v

define s1500_stage
$(S)/stamps/$(1).sum: FORCE | $(3)
	$$(call stamp,$$@,flow/$(2).tcl $(4) $(G_COMMON) $(PNR_OPTIONS) $(G1500_PNR_OPTIONS))

$(S_FLOW)/$(1).odb: $(S)/stamps/$(1).sum
	@mkdir -p $(S_FLOW)
	$(S_ENV) $$(g1500_pnr_command) -log $(S_FLOW)/$(1).log flow/$(2).tcl > /dev/null || { tail -20 $(S_FLOW)/$(1).log; exit 1; }

s1500-$(1): $(S_FLOW)/$(1).odb
endef

$(eval $(call s1500_stage,place,place,$(S_FLOW)/pdn.odb,$(S_FLOW)/pdn.odb flow/scan.tcl flow/spares.tcl flow/spare_sites.py))
$(eval $(call s1500_stage,cts,cts,$(S_FLOW)/place.odb,$(S_FLOW)/place.odb flow/clock_balance.tcl flow/report.tcl))
$(eval $(call s1500_stage,route,route,$(S_FLOW)/cts.odb,$(S_FLOW)/cts.odb flow/report.tcl flow/grid_v1.tcl))
$(eval $(call s1500_stage,final,eco,$(S_FLOW)/route.odb,$(S_FLOW)/route.odb flow/clock_balance.tcl flow/report.tcl flow/grid_v1.tcl))

# The last stage writes its netlist, DEF and spare list beside its database; these rules let a target
# of release 1.3 start from a clean build folder.
$(S_FLOW)/final.v $(S_FLOW)/final.def: $(S_FLOW)/final.odb
	@test -f $@ || { echo "$@ was not written by the final stage"; exit 1; }

$(S_FLOW)/reports/spares.txt: $(S_FLOW)/place.odb
	@test -f $@ || { echo "$@ was not written by the placement stage"; exit 1; }

$(S_FLOW)/final.gds: $(S_FLOW)/final.odb flow/gds.py
	env PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/gds.py -rd def_file=$(S_FLOW)/final.def -rd gds=$@ \
	  > $(S_FLOW)/gds.log 2>&1 || { tail -20 $(S_FLOW)/gds.log; exit 1; }

s1500-gds: $(S_FLOW)/final.gds

# worst paths by class on the base's latest stage
S_CLASS_STAGE ?= $(lastword $(foreach stage,place cts route final,$(if $(wildcard $(S_FLOW)/$(stage).odb),$(stage))))
S_CLASS_SPEF = $(if $(filter final,$(S_CLASS_STAGE)),$(firstword $(wildcard build/signoff/vber_1500s/parasitics/SS.spef) $(S_FLOW)/final_slow.spef),$(if $(filter route,$(S_CLASS_STAGE)),$(S_FLOW)/route_slow.spef))
S_CLASS_SPEF_FF = $(if $(filter final,$(S_CLASS_STAGE)),$(firstword $(wildcard build/signoff/vber_1500s/parasitics/FF.spef) $(S_FLOW)/final_fast.spef),$(if $(filter route,$(S_CLASS_STAGE)),$(S_FLOW)/route_fast.spef))

s1500-classes:
	env CHECK_DB=$(S_FLOW)/$(S_CLASS_STAGE).odb CHECK_SPEF=$(S_CLASS_SPEF) CHECK_SPEF_FF=$(S_CLASS_SPEF_FF) \
	  CHECK_SDC=$(G_SDC) CLASS_REPORT=$(S_FLOW)/reports/classes_$(S_CLASS_STAGE).txt \
	  CLASS_TITLE="spare base, $(S_CLASS_STAGE) stage" $(check_router) scripts/class_paths.tcl > $(S_FLOW)/classes.log 2>&1 || \
	  { tail -20 $(S_FLOW)/classes.log; exit 1; }
	cat $(S_FLOW)/reports/classes_$(S_CLASS_STAGE).txt

# the spare measure: every placed logic cell within 30 um of a module; the bad case leaves out lane 1's modules
S_REACH = python3 scripts/spare_reach.py --def $(S_FLOW)/final.def --spares $(S_FLOW)/reports/spares.txt \
  --lef-dir $(PLATFORM_DIR)/lef --limit 30

s1500-spares: $(S_FLOW)/final.odb
	$(S_REACH) --report $(S_FLOW)/reports/spare_reach.txt

s1500-spares-bad: $(S_FLOW)/final.odb
	@if $(S_REACH) --drop-region lane_1 --report $(S_FLOW)/reports/spare_reach_bad.txt > $(S_FLOW)/reports/spare_reach_bad.log; then \
	  echo "FAIL s1500-spares-bad: the measure passed without lane 1's modules"; exit 1; fi
	@tail -1 $(S_FLOW)/reports/spare_reach_bad.log
	@echo "PASS s1500-spares-bad: the measure fails without lane 1's modules"

# the placed base with its spare cells highlighted, for the run records
S_IMAGE_STAGE ?= final
s1500-image: $(S_FLOW)/$(S_IMAGE_STAGE).odb
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(S_FLOW)/$(S_IMAGE_STAGE).def IMAGE_SPARES=$(S_FLOW)/reports/spares.txt \
	  IMAGE_PNG=$(abspath $(S_FLOW))/spares_$(S_IMAGE_STAGE).png openroad -gui -no_init -no_splash -exit flow/spare_image.tcl \
	  > $(S_FLOW)/image.log 2>&1 || { tail -20 $(S_FLOW)/image.log; exit 1; }
	@mkdir -p runs/s1500
	convert $(S_FLOW)/spares_$(S_IMAGE_STAGE).png -resize 1100x -colors 64 PNG8:runs/s1500/spares_$(S_IMAGE_STAGE).png

# hand-off views of the base, one session for each corner, for the own checks
S_VIEWS := $(S)/views
$(S_VIEWS)/vber_ss.lib: $(S_FLOW)/final.odb $(S_FLOW)/final.gds flow/views.tcl $(G_SDC)
	@mkdir -p $(S_VIEWS)
	grep -v "^set_driving_cell" $(G_SDC) > $(S_VIEWS)/vber_views.sdc
	@for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(S_FLOW) FLOW_SDC=$(G_SDC) VIEWS=$(S_VIEWS) VIEW_CORNER=$$corner \
	    $(g1500_pnr_command) -log $(S_VIEWS)/views_$$corner.log flow/views.tcl > /dev/null || \
	    { tail -20 $(S_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	sed -i -e '1{/^#/d;/^\/\*.*\*\/$$/d}' $(S_VIEWS)/vber.lef $(S_VIEWS)/vber_ss.lib $(S_VIEWS)/vber_tt.lib $(S_VIEWS)/vber_ff.lib $(S_VIEWS)/vber.sdc
	cp $(S_FLOW)/final.gds $(S_VIEWS)/vber.gds
	cp $(S_FLOW)/final.v $(S_VIEWS)/vber.v
	cp $(S_FLOW)/final.def $(S_VIEWS)/vber.def
	cp $(S_FLOW)/final_slow.spef $(S_VIEWS)/vber_ss.spef
	cp $(S_FLOW)/final_typical.spef $(S_VIEWS)/vber_tt.spef
	cp $(S_FLOW)/final_fast.spef $(S_VIEWS)/vber_ff.spef
	cp $(G_SDC) constraints/shift.sdc $(S_VIEWS)/

s1500-views: $(S_VIEWS)/vber_ss.lib

# the project's own checks on the base's layout, views and sources, and the spare measure
S_CHECK_VARS = CHECK_FLOW=$(S_FLOW) CHECKS=$(S)/checks CHECK_VIEWS=$(S_VIEWS) CHECK_SDC=$(G_SDC) CHECK_TOP_SDC=$(G)/vber_views_top.sdc \
  SIGNOFF_PARASITICS=build/signoff/vber_1500s/parasitics SIGNOFF_SPEF=$(firstword $(wildcard build/signoff/vber_1500s/parasitics/SS.spef) \
  $(S_FLOW)/final_slow.spef) RTL_FILES="$(G_RTL_FILES)"

s1500-checks: $(S_VIEWS)/vber_ss.lib $(G)/vber_views_top.sdc
	status=0; $(MAKE) --no-print-directory $(S_CHECK_VARS) own-checks || status=1; \
	$(MAKE) --no-print-directory s1500-spares || status=1; exit $$status

s1500-checks-bad: $(S_VIEWS)/vber_ss.lib $(G)/vber_views_top.sdc
	status=0; $(MAKE) --no-print-directory $(S_CHECK_VARS) own-checks-bad || status=1; \
	$(MAKE) --no-print-directory s1500-spares-bad || status=1; exit $$status
