# EXCEPTION COUNT
# The endpoints that each timing exception covers in each mode, on a routed database and its SPEF.
# The target only reads them and never builds them, so it fails when either is missing. Each mode
# is counted in its own session, and the last session writes the table from the counts.
.PHONY: exception-count

EXCEPTION_DB ?= $(FLOW_RESULTS)/6_final.odb
EXCEPTION_SPEF ?= $(FLOW_RESULTS)/6_final.spef
EXCEPTION_MODES ?= func=constraints/mfec_func.sdc shift=constraints/mfec_shift.sdc func150=constraints/mfec_func150.sdc
EXCEPTION_DIR ?= $(FLOW_REPORTS)/exception_count
EXCEPTION_REPORT ?= $(FLOW_REPORTS)/exception_count.txt
EXCEPTION_THREADS := 4
EXCEPTION_OPENROAD := openroad -no_init -threads $(EXCEPTION_THREADS) -exit
export EXCEPTION_DB EXCEPTION_SPEF EXCEPTION_MODES EXCEPTION_DIR EXCEPTION_REPORT

exception-count:
	@mkdir -p $(EXCEPTION_DIR) $(dir $(EXCEPTION_REPORT))
	@rm -f $(EXCEPTION_REPORT) $(EXCEPTION_DIR)/*.tsv $(EXCEPTION_DIR)/*.log
	@echo "flow: exception-count"
	@for entry in $(EXCEPTION_MODES); do \
	  mode=$${entry%%=*}; \
	  EXCEPTION_MODE=$$mode EXCEPTION_SDC=$${entry#*=} $(EXCEPTION_OPENROAD) flow/checks/exception_count.tcl \
	    > $(EXCEPTION_DIR)/$$mode.log 2>&1 || { tail -n 20 $(EXCEPTION_DIR)/$$mode.log; \
	    echo "exception-count: mode $$mode failed, see $(EXCEPTION_DIR)/$$mode.log"; exit 1; }; \
	  grep "^exception count:" $(EXCEPTION_DIR)/$$mode.log; \
	done
	@$(EXCEPTION_OPENROAD) flow/checks/exception_count.tcl > $(EXCEPTION_DIR)/table.log 2>&1; status=$$?; \
	  touch $(EXCEPTION_REPORT); \
	  grep -h "^mode .* excepted\|^exceptions \|^excepted_endpoints\|^timed_endpoints\|^FAIL\|^exception count:" $(EXCEPTION_REPORT); \
	  if [ $$status -ne 0 ] || ! grep -q "^exception count: done" $(EXCEPTION_REPORT); then \
	    tail -n 20 $(EXCEPTION_DIR)/table.log; echo "exception-count: failed, see $(EXCEPTION_REPORT)"; exit 1; fi
