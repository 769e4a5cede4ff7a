# BOUND CHECK
# Each set_max_delay of the 150 MHz mode is held to its clk period, on the routed database.
.PHONY: bound-check

BOUND_DB ?= $(FLOW_RESULTS)/6_final.odb
BOUND_SDC ?= constraints/mfec_func150.sdc
BOUND_REPORT ?= $(FLOW_REPORTS)/bound_check.txt

bound-check:
	@mkdir -p $(dir $(BOUND_REPORT))
	@BOUND_DB=$(BOUND_DB) BOUND_SDC=$(BOUND_SDC) openroad -no_init -threads 4 -exit flow/checks/bound_check.tcl \
	  > $(BOUND_REPORT) 2>&1; status=$$?; grep "^bound check\|^  " $(BOUND_REPORT); \
	  if [ $$status -ne 0 ] || ! grep -q "^bound check: PASS" $(BOUND_REPORT); then \
	    echo "bound-check: failed, see $(BOUND_REPORT)"; exit 1; fi
