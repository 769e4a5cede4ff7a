# BOUND CHECK
# Each set_max_delay of a mode is held to that mode's clk period, on the routed database.
.PHONY: bound-check

BOUND_DB ?= $(FLOW_RESULTS)/6_final.odb
BOUND_MODES ?= func150=constraints/mfec_func150.sdc func=constraints/mfec_func.sdc shift=constraints/mfec_shift.sdc
BOUND_REPORT ?= $(FLOW_REPORTS)/bound_check.txt

bound-check:
	@mkdir -p $(dir $(BOUND_REPORT))
	@rm -f $(BOUND_REPORT)
	@for entry in $(BOUND_MODES); do \
	  BOUND_DB=$(BOUND_DB) BOUND_SDC=$${entry#*=} openroad -no_init -threads 4 -exit flow/checks/bound_check.tcl \
	    >> $(BOUND_REPORT) 2>&1 || { grep "^bound check\|^  " $(BOUND_REPORT); \
	    echo "bound-check: mode $${entry%%=*} failed, see $(BOUND_REPORT)"; exit 1; }; \
	done
	@grep "^bound check\|^  " $(BOUND_REPORT)
	@passes=$$(grep -c "^bound check: PASS" $(BOUND_REPORT)); \
	  if [ $$passes -ne $(words $(BOUND_MODES)) ]; then echo "bound-check: failed, $$passes of $(words $(BOUND_MODES)) modes passed"; exit 1; fi
