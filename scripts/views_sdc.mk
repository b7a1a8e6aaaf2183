# every SDC of a views folder in a plain session of the timer, with the views' netlist and the
# Liberty of the file's corner, and without the sign-off installation
VIEWS_SDC_DIR ?= $(LP_VIEWS)
VIEWS_SDC_LOGS = $(dir $(patsubst %/,%,$(VIEWS_SDC_DIR)))checks/views_sdc
VIEWS_SDC_CASES := tests/cases/views_sdc

# $(1) SDC file, $(2) corner, $(3) log
views_sdc_run = env VIEWS_SDC=$(1) VIEWS_NETLIST=$(VIEWS_SDC_DIR)/vber.v VIEW_CORNER=$(2) \
  openroad -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/check_views_sdc.tcl > $(3) 2>&1

.PHONY: views-sdc views-sdc-bad lp-views-sdc compact-views-sdc

views-sdc:
	@mkdir -p $(VIEWS_SDC_LOGS)
	@failed=0; \
	for mode in func shift; do \
	  for tag in ss tt ff; do \
	    test -s $(VIEWS_SDC_DIR)/vber_$${mode}_$$tag.sdc || { echo "FAIL views_sdc: no $(VIEWS_SDC_DIR)/vber_$${mode}_$$tag.sdc"; failed=1; }; \
	  done; \
	done; \
	for file in $(VIEWS_SDC_DIR)/*.sdc; do \
	  name=$$(basename $$file .sdc); \
	  case $$name in *_tt) corner=typical ;; *_ff) corner=fast ;; *) corner=slow ;; esac; \
	  $(call views_sdc_run,$$file,$$corner,$(VIEWS_SDC_LOGS)/$$name.log) || failed=1; \
	  grep "^PASS\|^FAIL" $(VIEWS_SDC_LOGS)/$$name.log || { echo "FAIL views_sdc: $$file gave no verdict, see $(VIEWS_SDC_LOGS)/$$name.log"; failed=1; }; \
	done; \
	exit $$failed

# the sign-off constraints as they stand, a resolved SDC with one delay against a pin, and one with
# a port that the block does not have
VIEWS_SDC_BAD = $(VIEWS_SDC_LOGS)/bad

views-sdc-bad:
	@rm -rf $(VIEWS_SDC_BAD) && mkdir -p $(VIEWS_SDC_BAD)
	@$(call views_sdc_run,constraints/func.sdc,slow,$(VIEWS_SDC_BAD)/func.log) || true
	$(call expect_failure,$(VIEWS_SDC_BAD)/func.log,sources /opt/signoff/sdc.tcl,views_sdc on constraints/func.sdc)
	@sed -f $(VIEWS_SDC_CASES)/reference_pin.sed $(VIEWS_SDC_DIR)/vber_func_ss.sdc > $(VIEWS_SDC_BAD)/reference_pin.sdc
	@$(call views_sdc_run,$(VIEWS_SDC_BAD)/reference_pin.sdc,slow,$(VIEWS_SDC_BAD)/reference_pin.log) || true
	$(call expect_failure,$(VIEWS_SDC_BAD)/reference_pin.log,no number against a clock edge,views_sdc on a delay against a reference pin)
	@cat $(VIEWS_SDC_DIR)/vber_func_ss.sdc $(VIEWS_SDC_CASES)/unmatched.sdc > $(VIEWS_SDC_BAD)/unmatched.sdc
	@$(call views_sdc_run,$(VIEWS_SDC_BAD)/unmatched.sdc,slow,$(VIEWS_SDC_BAD)/unmatched.log) || true
	$(call expect_failure,$(VIEWS_SDC_BAD)/unmatched.log,port 'scan_enable' not found,views_sdc on an unmatched port)

lp-views-sdc: $(LP_VIEWS)/vber_ss.lib
	@$(MAKE) --no-print-directory views-sdc VIEWS_SDC_DIR=$(LP_VIEWS)

compact-views-sdc: $(COMPACT_VIEWS)/vber_ss.lib
	@$(MAKE) --no-print-directory views-sdc VIEWS_SDC_DIR=$(COMPACT_VIEWS)
