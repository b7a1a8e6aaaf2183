# the bench's copy of the sources: the RTL and model as they stand, the testbench with the locked
# settings-check patch applied
SRC := build/src
SRC_PATCHES := eco/bench.patch
SRC_RTL_FILES = $(addprefix $(SRC)/,$(RTL_FILES))

.PHONY: sources

$(SRC)/stamps.sum: FORCE
	$(call stamp,$@,$(RTL_FILES) $(wildcard model/*.py tb/*.sv tb/*.svh tb/*.sh tb/models/*) $(SRC_PATCHES) design.json scripts/source_design.py)

$(SRC)/design.json: $(SRC)/stamps.sum
	rm -rf $(SRC)/rtl $(SRC)/model $(SRC)/tb && mkdir -p $(SRC)
	cp -r rtl model tb $(SRC)/
	for patch in $(SRC_PATCHES); do patch -s -p1 -d $(SRC) < $$patch || exit 1; done
	python3 scripts/source_design.py design.json $(SRC) > $@

sources: $(SRC)/design.json
