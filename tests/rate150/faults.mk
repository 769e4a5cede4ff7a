# PLANTED FAULTS, 150 MHZ LATENCIES
# Copies of the func150 logs of a sign-off run, one edit each, for rate150-check. The macros
# and folders are those of tests/faults/faults.mk.
.PHONY: rate150-faults-plant check-rate150-faults

rate150-faults-plant:
	@mkdir -p $(FAULTS_DIR)
	python3 tests/rate150/plant_logs.py --run $(RATE150_RUN) --faults $(FAULTS_DIR)

# Case. Besides failing as planted, the check must print none of the case's own lines on the
# clean copy, since that copy may fail for reasons of its own.
define rate150_fault
	$(call faults_fail,$(1),rate150-check,RATE150_RUN=$(FAULTS_DIR)/$(1))
	@printed=0; \
	  while read -r line; do \
	    if [ "$$line" != "rate150 check: FAIL" ] && grep -qF -- "$$line" $(FAULTS_DIR)/rate150_clean/rate150-check.pass.log; then \
	      printed=$$((printed + 1)); echo "  printed on the clean copy: $$line"; fi; \
	  done < $(FAULTS_DIR)/$(1)/expect.txt; \
	  if grep -q "^not planted:" $(FAULTS_DIR)/$(1)/expect.txt; then verdict="MISS, not planted"; \
	  elif [ -s $(FAULTS_DIR)/rate150_clean/rate150-check.pass.log ] && [ $$printed -eq 0 ]; then verdict="not printed on the clean copy"; \
	  else verdict="MISS, $$printed lines also printed on the clean copy, or no clean log"; fi; \
	  echo "$(1) rate150-check: $$verdict" | tee -a $(FAULTS_SUMMARY)
endef

define rate150_faults
	$(call rate150_fault,rate150_nak_missing)
	$(call rate150_fault,rate150_nak_limit)
	$(call rate150_fault,rate150_nak_period)
	$(call rate150_fault,rate150_nak_not_passed)
	$(call rate150_fault,rate150_nak_other_bench)
	$(call rate150_fault,rate150_nak_no_log)
	$(call rate150_fault,rate150_frame_missing)
	$(call rate150_fault,rate150_frame_limit)
	$(call rate150_fault,rate150_frame_period)
	$(call rate150_fault,rate150_vbus)
	$(call rate150_fault,rate150_vbus_missing)
	$(call rate150_fault,rate150_period)
	$(call rate150_fault,rate150_not_passed)
	$(call rate150_fault,rate150_no_log)
endef

# The cases alone, with their own summary
check-rate150-faults: FAULTS_SUMMARY = $(FAULTS_DIR)/rate150_summary.txt
check-rate150-faults: rate150-faults-plant
	@rm -f $(FAULTS_SUMMARY)
	$(call faults_pass,rate150_clean,rate150-check,rate150 check: PASS,RATE150_RUN=$(FAULTS_DIR)/rate150_clean)
	$(rate150_faults)
	@misses=$$(grep -c MISS $(FAULTS_SUMMARY)); results=$$(wc -l < $(FAULTS_SUMMARY)); \
	  if [ $$misses -ne 0 ]; then echo "check-rate150-faults: FAIL, $$misses of $$results results missed, see $(FAULTS_SUMMARY)"; exit 1; fi; \
	  echo "check-rate150-faults: PASS, $$results results, the check failed on every fault and passed on the clean copy"
