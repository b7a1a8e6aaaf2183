# equivalence of the flow's last netlist with the RTL, by eqcheck; included by the top Makefile after FLOW and RTL_FILES

EQUIV_THREADS := 4
EQUIV_WALL_S := 1800

# The checker refuses a path through a symbolic link, and build/ may be one, so it runs under the real path.
EQUIV_ROOT = $(shell mkdir -p build/equiv && readlink -f build/equiv)

# the last stage's netlist, and the hints that synthesis wrote with it
EQUIV_NETLIST ?= $(lastword $(wildcard $(FLOW)/place.v $(FLOW)/cts.v $(FLOW)/route.v $(FLOW)/final.v))
EQUIV_HINTS ?= $(FLOW)/synth_hints
EQUIV_NAME ?= $(basename $(notdir $(EQUIV_NETLIST)))

EQUIV_LIB_DIR = $(shell readlink -f $(PLATFORM_DIR)/lib/NLDM)
EQUIV_LIBS = $(foreach vt,LVT SLVT RVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(EQUIV_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(EQUIV_LIB_DIR)/fakeram_256x128.lib $(EQUIV_LIB_DIR)/fakeram7_256x32.lib

# taps, fill and decap cells have no function and no Liberty view
EQUIV_PHYSICAL = $(foreach vt,L SL R,$(foreach cell,TAPCELL FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

equiv_comma := ,
equiv_space := $(subst x, ,x)
equiv_quoted = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(foreach item,$(1),'$(item)'))

# scan outputs are no ports of the reference, so the netlist copy keeps them as wires
EQUIV_DROP_SCAN_OUT = sed -e '1,/);/{/^ *scan_out,$$/d;s/, scan_out)/)/;s/scan_out, //}' \
  -e 's/^\( *\)output \(\[15:0\] \)\?scan_out;/\1wire \2scan_out;/'

# reference, hints, netlist copy and job in one run folder
# $(1) run folder, $(2) netlist, $(3) a filter that changes the netlist copy, or cat
define equiv_prepare
	@test -n "$(2)" -a -f "$(2)" || { echo "equiv: no netlist ($(2))"; exit 1; }
	@test -f $(EQUIV_HINTS)/hints.lec || { echo "equiv: no synthesis hints in $(EQUIV_HINTS)"; exit 1; }
	@echo "equiv: $(2) against the RTL in $(1)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(GATESYN) ref --top vber $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out --threads $(EQUIV_THREADS) \
	  -o $(1)/in/ref.v --findings $(1)/in/ref.findings $(RTL_FILES) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	@! grep "^stop" $(1)/in/ref.findings
	@cp -al $(EQUIV_HINTS) $(1)/in/hints 2>/dev/null || { rm -rf $(1)/in/hints; cp -r $(EQUIV_HINTS) $(1)/in/hints; }
	@$(EQUIV_DROP_SCAN_OUT) $(2) | $(3) > $(1)/in/net.v
	@! sed -n '1,/);/p' $(1)/in/net.v | grep -qw scan_out || { echo "equiv: scan_out is still a port of the netlist copy"; exit 1; }
	@sed -e "s|@LIBERTY@|$(call equiv_quoted,$(EQUIV_LIBS))|" -e "s|@IGNORED@|$(call equiv_quoted,$(EQUIV_PHYSICAL))|" \
	  -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" tools/equiv/job.yaml > $(1)/job.yaml
endef

# the proof in the run folder, which leaves its exit code in status; 0 is equivalent, 1 a difference, 2 no answer
equiv_prove = cd $(1) && start=$$(date +%s); $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
  grep "Verdict" eqcheck.out | tail -1 | sed 's/^.*\] //'; \
  echo "equiv: eqcheck exit $$status after $$(( $$(date +%s) - start )) s" | tee -a eqcheck.out

.PHONY: equiv equiv-bad
equiv:
	$(call equiv_prepare,$(EQUIV_ROOT)/$(EQUIV_NAME),$(EQUIV_NETLIST),cat)
	@$(call equiv_prove,$(EQUIV_ROOT)/$(EQUIV_NAME)); test $$status -eq 0

# The buffer on irq turned into an inverter must end in a difference (exit 1), not a pass or no answer.
# A changed gate deep in the registers' logic gave no answer after 15 minutes instead, so the case changes a port's driver.
equiv-bad:
	$(call equiv_prepare,$(EQUIV_ROOT)/$(EQUIV_NAME)_bad,$(EQUIV_NETLIST),awk -f tests/cases/equiv_irq_inverted.awk)
	@$(call equiv_prove,$(EQUIV_ROOT)/$(EQUIV_NAME)_bad); \
	  if [ $$status -ne 1 ]; then echo "equiv-bad: the inverted irq buffer was not found"; exit 1; fi; \
	  echo "equiv-bad: the inverted irq buffer was found"
