# release 1.4: the low-power layout, the 1.1 sources laid out again in the 1.1 footprint at 1.35 GHz
LP := build/lp
LP_FLOW := $(LP)/flow
# the die and pins of the 1.1 abstract, which the low-power layout keeps
LP_FOOTPRINT := $(LP)/footprint.def
LP_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
# most flops behind one clock gate, once the gates of one enable are merged, and one more balancing
# pass of the tree after its repairs, which moved the earliest leaves 29 ps earlier (runs/lp.rst)
LP_GATE_GROUP ?= 64
LP_SETTINGS = FLOW_GATE_GROUP=$(LP_GATE_GROUP) FLOW_CLOCK_FINISH=1

.PHONY: lp-activity lp-synth lp-floorplan lp-pdn lp-place lp-cts lp-route lp-final lp-gds lp-views lp-image

# the workload's port activity, for the power weight of synthesis
$(LP)/stamps/activity.sum: FORCE | $(SRC)/design.json
	$(call stamp,$@,$(SRC_RTL_FILES) $(SRC)/tb/vber_tb.sv $(wildcard $(SRC)/tb/*.svh $(SRC)/tb/models/*) lp/activity.sv tools/tools.mk)

$(LP)/activity/workload.vcd: $(LP)/stamps/activity.sum
	rm -rf $(LP)/activity && mkdir -p $(LP)/activity
	$(activity_build_command) -I$(SRC)/tb --top-module activity -Mdir $(LP)/activity -o activity \
	  $(SRC_RTL_FILES) $(SRC)/tb/models/fakeram_256x128.v $(SRC)/tb/models/fakeram7_256x32.v $(LP_CELLS) \
	  $(SRC)/tb/vber_tb.sv lp/activity.sv > $(LP)/activity/build.log 2>&1 || { tail -20 $(LP)/activity/build.log; exit 1; }
	$(LP)/activity/activity +test=workload +seed=1 +activity=$@ > $(LP)/activity/run.log 2>&1 || { tail -20 $(LP)/activity/run.log; exit 1; }
	grep -q "^BENCH PASS" $(LP)/activity/run.log

lp-activity: $(LP)/activity/workload.vcd

# synthesis of the 1.1 sources with a weight of power
$(LP)/stamps/synth.sum: FORCE | $(SRC)/design.json $(LP)/activity/workload.vcd
	$(call stamp,$@,$(SRC_RTL_FILES) $(LP)/activity/workload.vcd constraints/func.sdc tools/synth.tcl tools/tools.mk)

$(LP)/synth.v: $(LP)/stamps/synth.sum
	env TOP=vber RTL_FILES="$(SRC_RTL_FILES)" SDC_FILE=constraints/func.sdc \
	  SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_ACTIVITY=$(LP)/activity/workload.vcd $(LP_SYNTH_SETTINGS) \
	  SYNTH_REPORT=$(LP)/synth_cells.rpt SYNTH_NETLIST=$@ \
	  $(subst $(FLOW)/,$(LP)/,$(synth_command)) > $(LP)/synth.log 2>&1 || { tail -20 $(LP)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(LP)/synth.log

lp-synth: $(LP)/synth.v

$(LP_FOOTPRINT): views/1.1/vber.lef scripts/footprint_def.py
	@mkdir -p $(LP)
	python3 scripts/footprint_def.py views/1.1/vber.lef vber $@

# the settings as a file, so that the tree stage is redone when they change
$(LP)/settings.txt: FORCE
	@mkdir -p $(LP)
	@echo $(LP_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# layout stages in the low-power folder, each from the one before
LP_ENV = env FLOW_RESULTS=$(LP_FLOW) FLOW_SDC=constraints/func.sdc FLOW_FOOTPRINT=$(LP_FOOTPRINT) \
  $(LP_SETTINGS) FLOW_SIGNOFF_PARASITICS=build/signoff/vber_lp/parasitics SYNTH_NETLIST=$(LP)/synth.v
LP_COMMON := flow/setup.tcl flow/port_reset.tcl constraints/func.sdc tools/tools.mk

define lp_stage
$(LP)/stamps/$(1).sum: FORCE | $(3)
	$$(call stamp,$$@,flow/$(2).tcl $(4) $(LP_COMMON) $(PNR_OPTIONS))

$(LP_FLOW)/$(1).odb: $(LP)/stamps/$(1).sum
	@mkdir -p $(LP_FLOW)
	$(LP_ENV) $$(pnr_command) -log $(LP_FLOW)/$(1).log flow/$(2).tcl > /dev/null || { tail -20 $(LP_FLOW)/$(1).log; exit 1; }

lp-$(1): $(LP_FLOW)/$(1).odb
endef

$(eval $(call lp_stage,floorplan,floorplan,$(LP)/synth.v $(LP_FOOTPRINT),$(LP)/synth.v $(LP_FOOTPRINT) flow/scan.tcl flow/floorplan_procs.tcl))
$(eval $(call lp_stage,pdn,pdn,$(LP_FLOW)/floorplan.odb,$(LP_FLOW)/floorplan.odb))
$(eval $(call lp_stage,place,place,$(LP_FLOW)/pdn.odb,$(LP_FLOW)/pdn.odb flow/scan.tcl))
$(eval $(call lp_stage,cts,cts,$(LP_FLOW)/place.odb $(LP)/settings.txt,$(LP_FLOW)/place.odb $(LP)/settings.txt flow/gate_merge.tcl flow/clock_balance.tcl flow/report.tcl))
$(eval $(call lp_stage,route,route,$(LP_FLOW)/cts.odb,$(LP_FLOW)/cts.odb flow/report.tcl flow/grid_v1.tcl))
$(eval $(call lp_stage,final,eco,$(LP_FLOW)/route.odb,$(LP_FLOW)/route.odb flow/clock_balance.tcl flow/report.tcl flow/grid_v1.tcl))

# GDS and hand-off views, one session for each corner
$(LP_FLOW)/final.gds: $(LP_FLOW)/final.odb flow/gds.py
	env PLATFORM_DIR=$(PLATFORM_DIR) klayout -zz -r flow/gds.py -rd def_file=$(LP_FLOW)/final.def -rd gds=$@ \
	  > $(LP_FLOW)/gds.log 2>&1 || { tail -20 $(LP_FLOW)/gds.log; exit 1; }

lp-gds: $(LP_FLOW)/final.gds

LP_VIEWS := $(LP)/views
$(LP_VIEWS)/vber_ss.lib: $(LP_FLOW)/final.odb $(LP_FLOW)/final.gds flow/views.tcl flow/views_sdc.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(LP_VIEWS)
	grep -v "^set_driving_cell" constraints/func.sdc > $(LP_VIEWS)/vber_views.sdc
	@for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(LP_FLOW) VIEWS=$(LP_VIEWS) VIEW_CORNER=$$corner \
	    $(pnr_command) -log $(LP_VIEWS)/views_$$corner.log flow/views.tcl > /dev/null || \
	    { tail -20 $(LP_VIEWS)/views_$$corner.log; exit 1; }; \
	done
	sed -i -e '1{/^#/d;/^\/\*.*\*\/$$/d}' $(LP_VIEWS)/vber.lef $(LP_VIEWS)/vber_ss.lib $(LP_VIEWS)/vber_tt.lib $(LP_VIEWS)/vber_ff.lib
	cp $(LP_FLOW)/final.gds $(LP_VIEWS)/vber.gds
	cp $(LP_FLOW)/final.v $(LP_VIEWS)/vber.v
	cp $(LP_FLOW)/final.def $(LP_VIEWS)/vber.def
	cp $(LP_FLOW)/final_slow.spef $(LP_VIEWS)/vber_ss.spef
	cp $(LP_FLOW)/final_typical.spef $(LP_VIEWS)/vber_tt.spef
	cp $(LP_FLOW)/final_fast.spef $(LP_VIEWS)/vber_ff.spef
	@for mode in func shift; do for corner in fast typical slow; do \
	  env FLOW_RESULTS=$(LP_FLOW) VIEWS=$(LP_VIEWS) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    $(pnr_command) -log $(LP_VIEWS)/views_sdc_$${mode}_$$corner.log flow/views_sdc.tcl > /dev/null || \
	    { tail -20 $(LP_VIEWS)/views_sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	rm -f $(LP_VIEWS)/vber_views.sdc $(LP_VIEWS)/vber.sdc $(LP_VIEWS)/func.sdc $(LP_VIEWS)/shift.sdc

lp-views: $(LP_VIEWS)/vber_ss.lib

# the project's own checks on the low-power layout, its views and the 1.1 RTL
LP_CHECK_VARS = CHECK_FLOW=$(LP_FLOW) CHECKS=$(LP)/checks CHECK_VIEWS=$(LP_VIEWS) \
  SIGNOFF_PARASITICS=build/signoff/vber_lp/parasitics SIGNOFF_SPEF=$(firstword $(wildcard build/signoff/vber_lp/parasitics/SS.spef) \
  $(LP_FLOW)/final_slow.spef) RTL_FILES="$(SRC_RTL_FILES)"

.PHONY: lp-checks lp-checks-bad lp-classes
lp-checks: $(LP_VIEWS)/vber_ss.lib
	$(MAKE) --no-print-directory $(LP_CHECK_VARS) own-checks

lp-checks-bad: $(LP_VIEWS)/vber_ss.lib
	$(MAKE) --no-print-directory $(LP_CHECK_VARS) own-checks-bad

# worst paths by class on the latest stage: the sign-off extraction when final, else the router's own
# or estimates
LP_CLASS_STAGE ?= $(lastword $(foreach stage,place cts route final,$(if $(wildcard $(LP_FLOW)/$(stage).odb),$(stage))))
LP_CLASS_SPEF = $(if $(filter final,$(LP_CLASS_STAGE)),$(firstword $(wildcard build/signoff/vber_lp/parasitics/SS.spef) $(LP_FLOW)/final_slow.spef),$(if $(filter route,$(LP_CLASS_STAGE)),$(LP_FLOW)/route_slow.spef))
LP_CLASS_SPEF_FF = $(if $(filter final,$(LP_CLASS_STAGE)),$(firstword $(wildcard build/signoff/vber_lp/parasitics/FF.spef) $(LP_FLOW)/final_fast.spef),$(if $(filter route,$(LP_CLASS_STAGE)),$(LP_FLOW)/route_fast.spef))

lp-classes:
	env CHECK_DB=$(LP_FLOW)/$(LP_CLASS_STAGE).odb CHECK_SPEF=$(LP_CLASS_SPEF) CHECK_SPEF_FF=$(LP_CLASS_SPEF_FF) \
	  CHECK_SDC=constraints/func.sdc CLASS_REPORT=$(LP_FLOW)/reports/classes_$(LP_CLASS_STAGE).txt \
	  CLASS_TITLE="low-power layout, $(LP_CLASS_STAGE) stage" $(check_router) scripts/class_paths.tcl > $(LP_FLOW)/classes.log 2>&1 || \
	  { tail -20 $(LP_FLOW)/classes.log; exit 1; }
	cat $(LP_FLOW)/reports/classes_$(LP_CLASS_STAGE).txt

# layout picture for the run records
lp-image: $(LP_FLOW)/final.odb
	@mkdir -p runs/lp
	env QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(LP_FLOW) IMAGE_STAGE=final IMAGE_RESOLUTION=0.1 \
	  openroad -no_init -no_splash -exit flow/image.tcl > $(LP_FLOW)/image.log 2>&1
	convert $(LP_FLOW)/final.png -resize 1100x -colors 64 PNG8:runs/lp/lp_routed.png

# every register that the plain synthesis of the same sources gates has a gate here too, and the
# share of flops behind a gate
LP_GATED_REFERENCE := $(FLOW)/synth.v
GATED_FLOP := \g_lane[1].u_lane.u_noise.valid_1$$_DFFE_PP_
.PHONY: lp-gated lp-gated-bad
lp-gated: $(LP_FLOW)/final.odb $(LP_GATED_REFERENCE)
	python3 scripts/gated_share.py --reference $(LP_GATED_REFERENCE) --candidate $(LP_FLOW)/final.v

# the low-power netlist with one noise-source valid register moved to the free clock must fail
lp-gated-bad: $(LP_FLOW)/final.odb $(LP_GATED_REFERENCE)
	@mkdir -p $(LP)/checks
	python3 tests/cases/gated_share/ungate.py $(LP_FLOW)/final.v '$(GATED_FLOP)' $(LP)/checks/ungated.v
	@if python3 scripts/gated_share.py --reference $(LP_GATED_REFERENCE) --candidate $(LP)/checks/ungated.v \
	    > $(LP)/checks/gated_bad.log; then echo "lp-gated-bad: the check passed an ungated register"; exit 1; fi
	@grep "^FAIL gated_share: g_lane\[1\].u_lane.u_noise.valid_1" $(LP)/checks/gated_bad.log
	@echo "lp-gated-bad: the ungated register was caught"

# the abstract is 1.1's: outline, pins, pin shapes and obstructions
lef_same = cmp -s views/1.1/vber.lef $(1) && echo "PASS lef-same: $(1) equals 1.1's LEF" || \
  { echo "FAIL lef-same: $(1) differs from 1.1's LEF"; exit 1; }

.PHONY: lp-lef-same lp-lef-same-bad
lp-lef-same: $(LP_VIEWS)/vber_ss.lib
	@$(call lef_same,$(LP_VIEWS)/vber.lef)

# the same LEF with the irq pin's shape moved by one track must fail
lp-lef-same-bad: $(LP_VIEWS)/vber_ss.lib
	@mkdir -p $(LP)/checks
	python3 tests/cases/lef_same/move_pin.py $(LP_VIEWS)/vber.lef irq $(LP)/checks/moved.lef
	@if ($(call lef_same,$(LP)/checks/moved.lef)) > $(LP)/checks/lef_bad.log 2>&1; then \
	  echo "lp-lef-same-bad: the check passed a moved pin"; exit 1; fi
	@grep "^FAIL lef-same" $(LP)/checks/lef_bad.log
	@echo "lp-lef-same-bad: the moved pin was caught"

# equivalence of the low-power final netlist, whose gates were merged after synthesis, and of its
# synthesis with the RTL; both give no answer (tools/README.rst), a listed miss, so CI does not run them
.PHONY: lp-equiv lp-synth-equiv
lp-equiv: $(LP_FLOW)/final.odb
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LP_FLOW)/final.v EQUIV_HINTS=$(LP)/synth_hints \
	  EQUIV_NAME=lp_final RTL_FILES="$(SRC_RTL_FILES)"

lp-synth-equiv: $(LP)/synth.v
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(LP)/synth.v EQUIV_HINTS=$(LP)/synth_hints \
	  EQUIV_NAME=lp_synth RTL_FILES="$(SRC_RTL_FILES)"

# every bank gate of the final layout near the centre of its registers (review L1): at most 40 um,
# two thirds of the 61 um at which the first merge's gates stood in another lane's region
LP_GATE_DISTANCE_UM := 40
.PHONY: lp-gate-distance lp-gate-distance-bad
lp-gate-distance: $(LP_FLOW)/final.odb
	@mkdir -p $(LP)/checks
	python3 scripts/gate_distance.py --netlist $(LP_FLOW)/final.v --def $(LP_FLOW)/final.def \
	  --limit $(LP_GATE_DISTANCE_UM) --report $(LP)/checks/gate_distance.tsv

# one lane's detector gate moved 100 um must fail the check
lp-gate-distance-bad: $(LP_FLOW)/final.odb
	@mkdir -p $(LP)/checks
	python3 tests/cases/gate_distance/move_gate.py $(LP_FLOW)/final.def $(LP)/checks/gate_moved.def
	@if python3 scripts/gate_distance.py --netlist $(LP_FLOW)/final.v --def $(LP)/checks/gate_moved.def \
	    --limit $(LP_GATE_DISTANCE_UM) > $(LP)/checks/gate_distance_bad.log 2>&1; then \
	  cat $(LP)/checks/gate_distance_bad.log; echo "lp-gate-distance-bad: the check passed a moved gate"; exit 1; fi
	@grep "^FAIL gate_distance" $(LP)/checks/gate_distance_bad.log
	@echo "lp-gate-distance-bad: the moved gate was caught"
