# SPARE CELLS
# The spare groups of the routed database against the settings' count and mix, with the group list
# for the integration notes. The target only reads the database and never builds it, so it fails
# when the database is missing. A database that stops the tool, as a truncated one does, leaves
# no verdict and fails too.
.PHONY: spare-check

SPARE_DB ?= $(FLOW_RESULTS)/6_final.odb
SPARE_LIST ?= $(FLOW_REPORTS)/spare_groups.rst
SPARE_THREADS := 4

spare-check:
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	@rm -f $(SPARE_LIST) $(FLOW_REPORTS)/spare_check.txt
	@echo "flow: spare-check"
	@CHECK_DB=$(SPARE_DB) SPARE_LIST=$(SPARE_LIST) openroad -no_init -threads $(SPARE_THREADS) -exit flow/checks/spare_check.tcl \
	  > $(FLOW_LOGS)/spare_check.log 2>&1; status=$$?; \
	  sed -n '/^group /,$$p' $(FLOW_LOGS)/spare_check.log > $(FLOW_REPORTS)/spare_check.txt; \
	  grep "^FAIL\|^spare check:" $(FLOW_LOGS)/spare_check.log; \
	  if ! grep -q "^spare check: \(PASS\|FAIL\)" $(FLOW_LOGS)/spare_check.log; then \
	    tail -n 20 $(FLOW_LOGS)/spare_check.log; echo "spare check: FAIL, no verdict on $(SPARE_DB), status $$status"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "^spare check: PASS" $(FLOW_LOGS)/spare_check.log; then \
	    echo "spare-check: failed, see $(FLOW_LOGS)/spare_check.log"; exit 1; fi
