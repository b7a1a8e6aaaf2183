# release 1.5 abstract against 1.4's: pins, edges, order, layers and shapes, in the smaller die
LEF_PINS := build/lefpins
LEF_PINS_REFERENCE := views/1.4/vber.lef
LEF_PINS_CANDIDATE := build/compact/views/vber.lef
# the die's area and aspect goals of the specification
lef_pins_goal = $(shell python3 -c 'import tomllib; goal = [g for g in tomllib.load(open("signoff/vber_compact.limits.toml", "rb"))["goal"] if g["figure"] == "$(1)"][0]; print(*[goal[key] for key in "$(2)".split()])')
LEF_PINS_MAX_AREA_UM2 = $(call lef_pins_goal,die_area_um2,max)
LEF_PINS_ASPECT = $(call lef_pins_goal,die_aspect,min max)

lef_pins = python3 scripts/lef_pins.py --reference $(LEF_PINS_REFERENCE) \
  --max-area $(LEF_PINS_MAX_AREA_UM2) --aspect $(LEF_PINS_ASPECT) --candidate

.PHONY: compact-lef-pins compact-lef-pins-bad

# no prerequisite on the layout, so that a missing abstract fails as a file not read
compact-lef-pins:
	$(lef_pins) $(LEF_PINS_CANDIDATE)

# one faulty candidate must fail with exactly one FAIL line, the one given
define lef_pins_bad
log=$(LEF_PINS)/$(1).log; \
if $(lef_pins) $(LEF_PINS)/cases/$(1).lef > $$log 2>&1; then \
  cat $$log; echo "compact-lef-pins-bad: the check passed $(1).lef"; exit 1; \
elif ! grep -q "^FAIL lef-pins: $(2)" $$log || [ "$$(grep -c '^FAIL' $$log)" -ne 1 ]; then \
  cat $$log; echo "compact-lef-pins-bad: $(1).lef did not fail on its own fault alone"; exit 1; \
fi; \
sed 's/^/$(1): /' $$log
endef

# the faulty candidates are made from one that fits, which must pass first
compact-lef-pins-bad:
	@mkdir -p $(LEF_PINS)
	python3 tests/cases/lef_pins/bad_candidates.py $(LEF_PINS_REFERENCE) $(LEF_PINS)/cases
	$(lef_pins) $(LEF_PINS)/cases/compact.lef
	@$(call lef_pins_bad,north_swap,north edge order: res_valid comes before res_ready in the reference)
	@$(call lef_pins_bad,north_to_east,irq on the east edge in the candidate)
	@$(call lef_pins_bad,layer,ahb_hreadyout on M7 in the candidate)
	@$(call lef_pins_bad,over_area,outline [0-9.]* by [0-9.]* um is [0-9.]* um2)
	@$(call lef_pins_bad,truncated,candidate .*truncated.lef: file ends inside)
	@$(call lef_pins_bad,no_size,candidate .*no_size.lef: macro vber has no SIZE)
	@$(call lef_pins_bad,no_pins,candidate .*no_pins.lef: macro vber has no pins)
	@echo "compact-lef-pins-bad: every faulty candidate was caught"
