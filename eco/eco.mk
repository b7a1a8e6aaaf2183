# release 1.1: the settings check, patched into a copy of the sources and laid into the 1.0 layout
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src eco-synth

# patched copy of the RTL, model and testbench
$(ECO)/stamps/src.sum: FORCE
	$(call stamp,$@,$(RTL_FILES) $(wildcard model/*.py tb/*.sv tb/*.svh tb/*.sh tb/models/*) $(ECO_PATCHES) design.json eco/design.py)

$(ECO_SRC)/design.json: $(ECO)/stamps/src.sum
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py design.json $(ECO_SRC) > $@

eco-src: $(ECO_SRC)/design.json

# synthesis of the patched RTL, with the 1.0 settings
$(ECO)/stamps/synth.sum: FORCE | $(ECO_SRC)/design.json
	$(call stamp,$@,$(ECO_RTL_FILES) constraints/func.sdc tools/synth.tcl tools/tools.mk)

$(ECO)/synth.v: $(ECO)/stamps/synth.sum
	env TOP=vber RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=constraints/func.sdc \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	  SYNTH_REPORT=$(ECO)/synth_cells.rpt SYNTH_NETLIST=$@ \
	  $(subst $(FLOW)/,$(ECO)/,$(synth_command)) > $(ECO)/synth.log 2>&1 || { tail -20 $(ECO)/synth.log; exit 1; }

eco-synth: $(ECO)/synth.v

# the patched netlist in the 1.0 layout's terms: its chains, scan enable and register cells
ECO_FLOW := $(ECO)/flow
eco_pnr = env FLOW_RESULTS=$(1) ECO_RESULTS=$(ECO_FLOW) ECO_THREADS=$(PNR_THREADS) ECO_CHAINS=$(ECO)/chains.txt \
  ECO_NETLIST=$(ECO)/netlist.v SYNTH_NETLIST=$(ECO)/synth.v $(pnr_command)

.PHONY: eco-netlist eco-patch eco-final eco-gds eco-views eco-checks eco-checks-bad

$(ECO)/stamps/chains.sum: FORCE | $(FLOW)/final.odb
	$(call stamp,$@,flow/eco1_chains.tcl $(FLOW)/final.odb $(FLOW_COMMON))

$(ECO)/chains.txt: $(ECO)/stamps/chains.sum
	$(call eco_pnr,$(FLOW)) -log $(ECO)/chains.log flow/eco1_chains.tcl > /dev/null || { rm -f $@; tail -20 $(ECO)/chains.log; exit 1; }

$(ECO)/stamps/netlist.sum: FORCE | $(ECO)/synth.v $(ECO)/chains.txt
	$(call stamp,$@,flow/eco1_netlist.tcl flow/scan.tcl $(ECO)/synth.v $(ECO)/chains.txt $(FLOW_COMMON))

$(ECO)/netlist.v: $(ECO)/stamps/netlist.sum
	$(call eco_pnr,$(FLOW)) -log $(ECO)/netlist.log flow/eco1_netlist.tcl > /dev/null || { rm -f $@; tail -20 $(ECO)/netlist.log; exit 1; }

eco-netlist: $(ECO)/netlist.v

# the patch laid into the 1.0 final database and routed
$(ECO)/stamps/patch.sum: FORCE | $(ECO)/netlist.v
	@mkdir -p $(ECO_FLOW)
	$(call stamp,$@,flow/eco1_patch.tcl flow/eco1_place.tcl flow/scan.tcl flow/grid_v1.tcl $(ECO)/netlist.v $(ECO)/chains.txt $(FLOW)/final.odb $(PNR_OPTIONS) $(FLOW_COMMON))

$(ECO_FLOW)/eco_route.odb: $(ECO)/stamps/patch.sum
	$(call eco_pnr,$(FLOW)) -log $(ECO_FLOW)/patch.log flow/eco1_patch.tcl > /dev/null || { tail -20 $(ECO_FLOW)/patch.log; exit 1; }

eco-patch: $(ECO_FLOW)/eco_route.odb

# timing ECO round, fill and the final database of 1.1
$(ECO)/stamps/final.sum: FORCE | $(ECO_FLOW)/eco_route.odb
	$(call stamp,$@,flow/eco1_final.tcl flow/eco1_place.tcl flow/report.tcl $(ECO_FLOW)/eco_route.odb $(PNR_OPTIONS) $(FLOW_COMMON))

$(ECO_FLOW)/final.odb: $(ECO)/stamps/final.sum
	$(call eco_pnr,$(ECO_FLOW)) -log $(ECO_FLOW)/final.log flow/eco1_final.tcl > /dev/null || { tail -20 $(ECO_FLOW)/final.log; exit 1; }

eco-final: $(ECO_FLOW)/final.odb

# the final stage writes its DEF beside its database, which the grade's floorplan reads
$(ECO_FLOW)/final.def: $(ECO_FLOW)/final.odb
	@test -f $@ || { echo "$@ was not written by the final stage"; exit 1; }

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/gds.py
	env PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/gds.py -rd def_file=$(ECO_FLOW)/final.def -rd gds=$@ \
	  > $(ECO_FLOW)/gds.log 2>&1 || { tail -20 $(ECO_FLOW)/gds.log; exit 1; }

eco-gds: $(ECO_FLOW)/final.gds

# hand-off views of 1.1, one session for each corner, as for 1.0
ECO_VIEWS := $(ECO)/views
$(ECO_VIEWS)/vber_ss.lib: $(ECO_FLOW)/final.odb $(ECO_FLOW)/final.gds flow/views.tcl constraints/func.sdc
	@mkdir -p $(ECO_VIEWS)
	grep -v "^set_driving_cell" constraints/func.sdc > $(ECO_VIEWS)/vber_views.sdc
	@for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(ECO_FLOW) VIEWS=$(ECO_VIEWS) VIEW_CORNER=$$corner \
	    $(pnr_command) -log $(ECO_VIEWS)/views_$$corner.log flow/views.tcl > /dev/null || \
	    { tail -20 $(ECO_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	sed -i -e '1{/^#/d;/^\/\*.*\*\/$$/d}' $(ECO_VIEWS)/vber.lef $(ECO_VIEWS)/vber_ss.lib $(ECO_VIEWS)/vber_tt.lib $(ECO_VIEWS)/vber_ff.lib $(ECO_VIEWS)/vber.sdc
	cp $(ECO_FLOW)/final.gds $(ECO_VIEWS)/vber.gds
	cp $(ECO_FLOW)/final.v $(ECO_VIEWS)/vber.v
	cp $(ECO_FLOW)/final.def $(ECO_VIEWS)/vber.def
	cp $(ECO_FLOW)/final_slow.spef $(ECO_VIEWS)/vber_ss.spef
	cp $(ECO_FLOW)/final_typical.spef $(ECO_VIEWS)/vber_tt.spef
	cp $(ECO_FLOW)/final_fast.spef $(ECO_VIEWS)/vber_ff.spef
	cp constraints/func.sdc constraints/shift.sdc $(ECO_VIEWS)/

eco-views: $(ECO_VIEWS)/vber_ss.lib

# the project's own checks on the 1.1 layout, its views and its patched RTL
ECO_CHECK_VARS = CHECK_FLOW=$(ECO_FLOW) CHECKS=$(ECO)/checks CHECK_VIEWS=$(ECO_VIEWS) \
  SIGNOFF_PARASITICS=build/signoff/vber_eco1/parasitics SIGNOFF_SPEF=$(firstword $(wildcard build/signoff/vber_eco1/parasitics/SS.spef) \
  $(ECO_FLOW)/final_slow.spef) RTL_FILES="$(ECO_RTL_FILES)"

eco-checks: $(ECO_VIEWS)/vber_ss.lib
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) own-checks

eco-checks-bad: $(ECO_VIEWS)/vber_ss.lib
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) own-checks-bad

# the register block before and after the ECO, around the new cells, for the run records
.PHONY: eco-images
eco_image_area = $(shell awk 'NR == 1 { x1 = x2 = $$3; y1 = y2 = $$4 } { if ($$3 < x1) x1 = $$3; if ($$3 > x2) x2 = $$3; \
  if ($$4 < y1) y1 = $$4; if ($$4 > y2) y2 = $$4 } END { print x1 - 4, y1 - 4, x2 + 6, y2 + 4 }' $(ECO_FLOW)/reports/eco1_new_cells.txt)
eco_image = env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(1) IMAGE_PNG=$(2) IMAGE_AREA="$(eco_image_area)" $(3) \
  openroad -gui -no_init -no_splash -exit flow/eco1_image.tcl > $(2).log 2>&1

eco-images: $(ECO_FLOW)/final.odb
	$(call eco_image,$(FLOW)/final.def,$(ECO)/regs_before.png,)
	$(call eco_image,$(ECO_FLOW)/final.def,$(ECO)/regs_after.png,IMAGE_NEW_CELLS=$(ECO_FLOW)/reports/eco1_new_cells.txt)
	convert $(ECO)/regs_before.png -resize 700x -colors 64 PNG8:runs/eco1_regs_before.png
	convert $(ECO)/regs_after.png -resize 700x -colors 64 PNG8:runs/eco1_regs_after.png

# worst paths through the ECO's cells, on the sign-off extraction after a whole run, else the flow's
.PHONY: eco-paths
ECO_PARASITICS = $(if $(wildcard build/signoff/vber_eco1/parasitics/SS.spef),build/signoff/vber_eco1/parasitics/SS.spef,$(ECO_FLOW)/final_slow.spef)
ECO_PARASITICS_FF = $(if $(wildcard build/signoff/vber_eco1/parasitics/FF.spef),build/signoff/vber_eco1/parasitics/FF.spef,$(ECO_FLOW)/final_fast.spef)

eco-paths: $(ECO_FLOW)/final.odb
	@mkdir -p $(ECO)/checks
	env CHECK_DB=$(ECO_FLOW)/final.odb CHECK_SPEF=$(ECO_PARASITICS) CHECK_SPEF_FF=$(ECO_PARASITICS_FF) \
	  CHECK_TIMER_SETTINGS=$(PATH_TIMER_SETTINGS) ECO_NEW_CELLS=$(ECO_FLOW)/reports/eco1_new_cells.txt \
	  ECO_PATHS_REPORT=$(ECO)/checks/eco_paths.rpt $(check_router) scripts/eco_paths.tcl
	cat $(ECO)/checks/eco_paths.rpt
