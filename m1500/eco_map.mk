# release 1.3, metal-only change: the changed cones of the 1.3 netlist mapped onto the base's free spares
M_ECO := build/m1500/eco
EMAP_BASE_NETLIST ?= build/s1500/flow/final.v
EMAP_BASE_DEF ?= build/s1500/flow/final.def
EMAP_SPARES ?= build/s1500/flow/reports/spares.txt
EMAP_NEW_NETLIST ?= build/m1500/synth.v

# the same function laid out and synthesized, for the mapper's own comparison
EMAP_SAME_LAYOUT ?= build/g1500/flow/final.v
EMAP_SAME_SYNTH ?= build/g1500/synth.v

.PHONY: m1500-eco-map m1500-eco-map-same m1500-eco-map-bad

$(M_ECO)/edit.tcl: $(EMAP_BASE_NETLIST) $(EMAP_BASE_DEF) $(EMAP_SPARES) $(EMAP_NEW_NETLIST) scripts/eco_map.py
	@mkdir -p $(M_ECO)
	python3 scripts/eco_map.py --attempts 20 map --combine --base $(EMAP_BASE_NETLIST) --base-def $(EMAP_BASE_DEF) --spares $(EMAP_SPARES) \
	  --new $(EMAP_NEW_NETLIST) --tcl $@.part --report $(M_ECO)/plan.txt > $(M_ECO)/eco_map.log 2>&1 || \
	  { tail -20 $(M_ECO)/eco_map.log; exit 1; }
	mv $@.part $@
	@grep -E "^(Changed points|Patch|Spares taken|Nets touched|Check)" $(M_ECO)/plan.txt

m1500-eco-map: $(M_ECO)/edit.tcl

# The grade's layout and its synthesized netlist hold one function, so no point may differ.
m1500-eco-map-same:
	@mkdir -p $(M_ECO)
	python3 scripts/eco_map.py compare $(EMAP_SAME_LAYOUT) $(EMAP_SAME_SYNTH) --report $(M_ECO)/same.txt > $(M_ECO)/same.log 2>&1 || \
	  { tail -20 $(M_ECO)/same.log; exit 1; }
	@tail -1 $(M_ECO)/same.txt

# One gate of the register block changed from NAND to NOR must show as changed points.
m1500-eco-map-bad:
	@mkdir -p $(M_ECO)
	awk -f tests/cases/eco_map/gate_swapped.awk $(EMAP_SAME_LAYOUT) > $(M_ECO)/gate_swapped.v
	@if python3 scripts/eco_map.py compare $(M_ECO)/gate_swapped.v $(EMAP_SAME_SYNTH) --report $(M_ECO)/bad.txt \
	  > $(M_ECO)/bad.log 2>&1; then echo "m1500-eco-map-bad: the swapped gate was not found"; exit 1; fi
	@grep -q "^  changed " $(M_ECO)/bad.txt || { tail -20 $(M_ECO)/bad.log; exit 1; }
	@echo "m1500-eco-map-bad: the swapped gate was found, $$(grep -c '^  changed ' $(M_ECO)/bad.txt) points changed"
	rm -f $(M_ECO)/gate_swapped.v
