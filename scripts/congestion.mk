# routing congestion pictures for the run records
# OpenROAD can't read the router's databases, so it routes the DEF of the clock tree stage again
# with the routing stage's layers and adjustments.
CONGESTION := build/congestion
CONGESTION_FLOW ?= $(FLOW)
CONGESTION_STAGE ?= cts
CONGESTION_PNG ?= runs/vber_congestion.png
CONGESTION_THREADS := 4
congestion_name = $(basename $(notdir $(CONGESTION_PNG)))
congestion_raw = $(CONGESTION)/$(congestion_name)

.PHONY: congestion-image congestion-image-bad

# The DEF is not a prerequisite, so that a missing one fails in the script with its own line.
congestion-image:
	@mkdir -p $(CONGESTION) $(dir $(CONGESTION_PNG))
	@rm -f $(congestion_raw).png $(congestion_raw).txt
	@env QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(CONGESTION_FLOW) IMAGE_STAGE=$(CONGESTION_STAGE) \
	  CONGESTION_IMAGE=$(congestion_raw).png \
	  openroad -no_init -no_splash -threads $(CONGESTION_THREADS) -exit flow/congestion_image.tcl \
	  > $(congestion_raw).log 2>&1 || \
	  { grep "^FAIL" $(congestion_raw).log || tail -20 $(congestion_raw).log; \
	    echo "FAIL congestion-image: OpenROAD stopped, see $(congestion_raw).log"; exit 1; }
	@test -s $(congestion_raw).png || { echo "FAIL congestion-image: no picture in $(congestion_raw).png"; exit 1; }
	@grep -q "GRT-0096" $(congestion_raw).txt && grep -q "^Total " $(congestion_raw).txt || \
	  { echo "FAIL congestion-image: no congestion report in $(congestion_raw).txt"; exit 1; }
	convert $(congestion_raw).png -resize 1100x -colors 64 PNG8:$(CONGESTION_PNG)
	@echo "$(congestion_name): $$(grep '^Total ' $(congestion_raw).txt)"

# a flow folder without a DEF must stop the picture with a FAIL line, and leave no picture
CONGESTION_BAD_PNG := $(CONGESTION)/bad/missing_def.png
congestion-image-bad:
	@mkdir -p $(CONGESTION)/bad
	@rm -f $(CONGESTION_BAD_PNG)
	@if $(MAKE) --no-print-directory congestion-image CONGESTION_FLOW=build/nonexistent \
	    CONGESTION_PNG=$(CONGESTION_BAD_PNG) > $(CONGESTION)/bad/missing_def.out 2>&1; then \
	  echo "FAIL congestion-image-bad: a flow folder without a DEF gave a picture"; exit 1; \
	fi
	@grep -q "^FAIL congestion: no DEF at build/nonexistent/$(CONGESTION_STAGE).def" $(CONGESTION)/bad/missing_def.out || \
	  { cat $(CONGESTION)/bad/missing_def.out; echo "FAIL congestion-image-bad: not stopped for the missing DEF"; exit 1; }
	@test ! -e $(CONGESTION_BAD_PNG) || { echo "FAIL congestion-image-bad: a picture was left in $(CONGESTION_BAD_PNG)"; exit 1; }
	@grep "^FAIL" $(CONGESTION)/bad/missing_def.out
	@echo "PASS congestion-image-bad: the missing DEF stopped the picture"
