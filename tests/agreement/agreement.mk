# TIMING AGREEMENT
# The flow's final report against a sign-off run, for the mode that the flow repairs. The flow
# report rounds to 1 ps, and the margin is stated in doc/integration.rst, section Known weaknesses.
.PHONY: timing-agreement check-agreement-faults
AGREEMENT_RUN ?= build/signoff/mfec
AGREEMENT_FLOW_REPORT ?= $(FLOW_REPORTS)/6_final_timing.txt
AGREEMENT_MODE := $(patsubst constraints/mfec_%.sdc,%,$(FLOW_SDC))
AGREEMENT_MARGIN := 0.005

timing-agreement:
	python3 flow/checks/timing_agreement.py --flow-report $(AGREEMENT_FLOW_REPORT) \
	  --signoff-report $(AGREEMENT_RUN)/report.json --mode $(AGREEMENT_MODE) --margin $(AGREEMENT_MARGIN)

# Each case must fail with its lines, and the clean copy must pass
check-agreement-faults:
	@mkdir -p $(FAULTS_DIR)
	python3 tests/agreement/plant.py --flow-report $(AGREEMENT_FLOW_REPORT) --signoff-report $(AGREEMENT_RUN)/report.json \
	  --faults $(FAULTS_DIR)
	@misses=0; \
	  for case in $(FAULTS_DIR)/agreement_*; do \
	    name=$$(basename $$case); \
	    $(MAKE) --no-print-directory timing-agreement AGREEMENT_RUN=$$case AGREEMENT_FLOW_REPORT=$$case/6_final_timing.txt \
	      > $$case/check.log 2>&1; status=$$?; \
	    if [ $$name = agreement_clean ]; then \
	      if [ $$status -eq 0 ] && grep -qx "timing agreement: PASS" $$case/check.log; then echo "$$name: passes"; \
	      else echo "$$name: MISS, status $$status"; misses=$$((misses + 1)); fi; \
	      continue; \
	    fi; \
	    missing=0; \
	    while read -r line; do grep -qF -- "$$line" $$case/check.log || { echo "  not printed: $$line"; missing=$$((missing + 1)); }; \
	    done < $$case/expect.txt; \
	    if [ $$status -ne 0 ] && [ $$missing -eq 0 ]; then echo "$$name: fails as planted"; \
	    else echo "$$name: MISS, status $$status, $$missing lines not printed"; misses=$$((misses + 1)); fi; \
	  done; \
	  if [ $$misses -ne 0 ]; then echo "check-agreement-faults: FAIL, $$misses misses"; exit 1; fi; \
	  echo "check-agreement-faults: PASS"
