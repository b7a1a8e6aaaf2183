# release 1.3 layout: the mapped edit on the base's final layout, routed on M1 to M5 alone
M_FLOW := $(M)/flow

.PHONY: m1500-route m1500-final m1500-gds m1500-views m1500-image m1500-checks m1500-checks-bad m1500-paths

M_ENV = env FLOW_RESULTS=$(M_FLOW) FLOW_SDC=$(G_SDC) ECO_RESULTS=$(M_FLOW) ECO_THREADS=$(PNR_THREADS)

$(M)/stamps/route.sum: FORCE | $(M_ECO)/edit.tcl $(S_FLOW)/final.odb
	$(call stamp,$@,flow/metal_eco.tcl scripts/def_splice.py $(M_ECO)/edit.tcl $(S_FLOW)/final.def tools/tools.mk)

$(M_FLOW)/final.odb: $(M)/stamps/route.sum
	@mkdir -p $(M_FLOW)
	$(M_ENV) ECO_BASE_DEF=$(S_FLOW)/final.def ECO_EDIT=$(M_ECO)/edit.tcl \
	  $(g1500_pnr_command) -log $(M_FLOW)/metal_eco.log flow/metal_eco.tcl > /dev/null || { tail -20 $(M_FLOW)/metal_eco.log; exit 1; }
	@head -11 $(M_FLOW)/reports/metal_eco.rpt

m1500-route: $(M_FLOW)/final.odb

$(M_FLOW)/final.v: $(M_FLOW)/final.odb flow/metal_eco_time.tcl flow/report.tcl
	$(M_ENV) $(g1500_pnr_command) -log $(M_FLOW)/time.log flow/metal_eco_time.tcl > /dev/null || { tail -20 $(M_FLOW)/time.log; exit 1; }
	@head -6 $(M_FLOW)/reports/final_summary.rpt

m1500-final: $(M_FLOW)/final.v

$(M_FLOW)/final.gds: $(M_FLOW)/final.odb flow/gds.py
	env PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/gds.py -rd def_file=$(M_FLOW)/final.def -rd gds=$@ \
	  > $(M_FLOW)/gds.log 2>&1 || { tail -20 $(M_FLOW)/gds.log; exit 1; }

m1500-gds: $(M_FLOW)/final.gds

# hand-off views of 1.3, one session for each corner
M_VIEWS := $(M)/views
$(M_VIEWS)/vber_ss.lib: $(M_FLOW)/final.v $(M_FLOW)/final.gds flow/views.tcl $(G_SDC)
	@mkdir -p $(M_VIEWS)
	grep -v "^set_driving_cell" $(G_SDC) > $(M_VIEWS)/vber_views.sdc
	@for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(M_FLOW) FLOW_SDC=$(G_SDC) VIEWS=$(M_VIEWS) VIEW_CORNER=$$corner \
	    $(g1500_pnr_command) -log $(M_VIEWS)/views_$$corner.log flow/views.tcl > /dev/null || \
	    { tail -20 $(M_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	sed -i -e '1{/^#/d;/^\/\*.*\*\/$$/d}' $(M_VIEWS)/vber.lef $(M_VIEWS)/vber_ss.lib $(M_VIEWS)/vber_tt.lib $(M_VIEWS)/vber_ff.lib $(M_VIEWS)/vber.sdc
	cp $(M_FLOW)/final.gds $(M_VIEWS)/vber.gds
	cp $(M_FLOW)/final.v $(M_VIEWS)/vber.v
	cp $(M_FLOW)/final.def $(M_VIEWS)/vber.def
	cp $(M_FLOW)/final_slow.spef $(M_VIEWS)/vber_ss.spef
	cp $(M_FLOW)/final_typical.spef $(M_VIEWS)/vber_tt.spef
	cp $(M_FLOW)/final_fast.spef $(M_VIEWS)/vber_ff.spef
	cp $(G_SDC) constraints/shift.sdc $(M_VIEWS)/

m1500-views: $(M_VIEWS)/vber_ss.lib

# the cells that the ECO took: the mapped gates and the spare flops of the new registers
$(M_ECO)/taken.txt: $(M_ECO)/edit.tcl
	awk '/^  g[0-9]+ / { print $$3, $$2 } /^  u_.* spare_[0-9]+_ff[01] / { print $$2, "SDFHx1_ASAP7_75t_L" }' $(M_ECO)/plan.txt > $@
	@test -s $@ || { echo "m1500: no taken cell in $(M_ECO)/plan.txt"; exit 1; }

# the worst paths into, out of and through the taken cells, on the sign-off extraction after a whole run
M_PARASITICS = $(firstword $(wildcard build/signoff/vber_1500m/parasitics/SS.spef) $(M_FLOW)/final_slow.spef)
M_PARASITICS_FF = $(firstword $(wildcard build/signoff/vber_1500m/parasitics/FF.spef) $(M_FLOW)/final_fast.spef)

m1500-paths: $(M_FLOW)/final.v $(M_ECO)/taken.txt
	@mkdir -p $(M)/checks
	env CHECK_DB=$(M_FLOW)/final.odb CHECK_SPEF=$(M_PARASITICS) CHECK_SPEF_FF=$(M_PARASITICS_FF) CHECK_SDC=$(G_SDC) \
	  CHECK_TIMER_SETTINGS=$(PATH_TIMER_SETTINGS) ECO_NEW_CELLS=$(M_ECO)/taken.txt \
	  ECO_PATHS_REPORT=$(M)/checks/eco_paths.rpt $(check_router) scripts/eco_paths.tcl
	cat $(M)/checks/eco_paths.rpt

# the base's own checks on the ECO's layout, views and 1.3 sources
M_CHECK_VARS = CHECK_FLOW=$(M_FLOW) CHECKS=$(M)/checks CHECK_VIEWS=$(M_VIEWS) CHECK_SDC=$(G_SDC) CHECK_TOP_SDC=$(G)/vber_views_top.sdc \
  SIGNOFF_PARASITICS=build/signoff/vber_1500m/parasitics SIGNOFF_SPEF=$(M_PARASITICS) RTL_FILES="$(M_RTL_FILES)"

m1500-checks: $(M_VIEWS)/vber_ss.lib $(G)/vber_views_top.sdc
	$(MAKE) --no-print-directory $(M_CHECK_VARS) own-checks

m1500-checks-bad: $(M_VIEWS)/vber_ss.lib $(G)/vber_views_top.sdc
	$(MAKE) --no-print-directory $(M_CHECK_VARS) own-checks-bad

# the whole block with the spare cells highlighted and those that the ECO took in a second colour
m1500-image: $(M_FLOW)/final.odb $(M_ECO)/taken.txt
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(M_FLOW)/final.def IMAGE_SPARES=$(S_FLOW)/reports/spares.txt \
	  IMAGE_TAKEN=$(M_ECO)/taken.txt IMAGE_PNG=$(abspath $(M_FLOW))/spares_taken.png \
	  openroad -gui -no_init -no_splash -exit flow/spare_image.tcl > $(M_FLOW)/image.log 2>&1 || { tail -20 $(M_FLOW)/image.log; exit 1; }
	@mkdir -p runs/m1500
	convert $(M_FLOW)/spares_taken.png -resize 1100x -colors 64 PNG8:runs/m1500/spares_taken.png
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(M_FLOW)/final.def IMAGE_SPARES=$(S_FLOW)/reports/spares.txt \
	  IMAGE_TAKEN=$(M_ECO)/taken.txt IMAGE_AREA="226 52 287.6 145" IMAGE_RESOLUTION=0.04 IMAGE_PNG=$(abspath $(M_FLOW))/east_taken.png \
	  openroad -gui -no_init -no_splash -exit flow/spare_image.tcl > $(M_FLOW)/image_east.log 2>&1 || { tail -20 $(M_FLOW)/image_east.log; exit 1; }
	convert $(M_FLOW)/east_taken.png -resize 800x -colors 64 PNG8:runs/m1500/east_taken.png
