# PLANTED FAULTS
# Each check of the project's own runs on a clean copy of the flow's results and on copies that
# carry one planted fault each. A case counts only when the check passes on the clean copy and
# fails on its fault with every line that the planting expects (expect.txt of the case).
.PHONY: check-faults faults-plant

FAULTS_DIR ?= /var/cache/mfec-build/faults
FAULTS_SUMMARY = $(FAULTS_DIR)/summary.txt
FAULTS_THREADS := 4

# The case folders are laid out like the flow's. Their inputs are marked old (-o), so that make
# never tries to rebuild them there.
faults_make = $(MAKE) --no-print-directory FLOW_DIR=$(FAULTS_DIR)/$(1) FLOW_THREADS=$(FAULTS_THREADS) \
  $(foreach file,results/6_final.odb results/6_final.gds results/3_4_place_detail.odb \
    $(addprefix rules/,reserved.tcl tracks.tcl padding.tcl layers.tcl),-o $(FAULTS_DIR)/$(1)/$(file)) \
  SCAN_DIR=$(FAULTS_DIR)/$(1)/scan XPROP_DIR=$(FAULTS_DIR)/$(1)/xprop RESERVED_DRC_DIR=$(FAULTS_DIR)/$(1)/reserved_drc

# Case, check, the line its passing run prints and any make arguments. The log is kept apart
# from the failing run's, which may be on the same case.
define faults_pass
	@echo "check-faults: $(2) on $(1)"
	@$(call faults_make,$(1)) $(2) $(4) > $(FAULTS_DIR)/$(1)/$(2).pass.log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && grep -qF -- '$(3)' $(FAULTS_DIR)/$(1)/$(2).pass.log; then verdict="passes"; \
	  else verdict="MISS, status $$status, no line '$(3)'"; fi; \
	  echo "$(1) $(2): $$verdict" | tee -a $(FAULTS_SUMMARY)
endef

# Case and check. The check must fail and print every expected line, in its log or its reports.
define faults_fail
	@echo "check-faults: $(2) on $(1)"
	@$(call faults_make,$(1)) $(2) $(3) > $(FAULTS_DIR)/$(1)/$(2).log 2>&1; status=$$?; found=0; missing=0; \
	  while read -r line; do \
	    if grep -qF -- "$$line" $(FAULTS_DIR)/$(1)/$(2).log $(FAULTS_DIR)/$(1)/reports/*.txt 2>/dev/null; then found=$$((found + 1)); \
	    else missing=$$((missing + 1)); echo "  not printed: $$line"; fi; \
	  done < $(FAULTS_DIR)/$(1)/expect.txt; \
	  if [ $$status -ne 0 ] && [ $$found -gt 0 ] && [ $$missing -eq 0 ]; then verdict="fails as planted ($$found lines)"; \
	  else verdict="MISS, status $$status, $$found expected lines printed, $$missing not"; fi; \
	  echo "$(1) $(2): $$verdict" | tee -a $(FAULTS_SUMMARY)
endef

# Compliance rule: passed on the clean copy, and only this rule changes its verdict on the fault
define faults_rule
	@grep -qx "rule $(2): PASS" $(FAULTS_DIR)/clean/reports/compliance.txt && verdict="passes" || verdict="MISS, not passed"; \
	  echo "clean compliance rule $(2): $$verdict" | tee -a $(FAULTS_SUMMARY)
	$(call faults_fail,$(1),compliance)
	@grep "^rule [0-9]*:" $(FAULTS_DIR)/clean/reports/compliance.txt | grep -v "^rule $(2):" > $(FAULTS_DIR)/$(1)/other_rules.clean; \
	  grep "^rule [0-9]*:" $(FAULTS_DIR)/$(1)/reports/compliance.txt | grep -v "^rule $(2):" > $(FAULTS_DIR)/$(1)/other_rules.fault; \
	  cmp -s $(FAULTS_DIR)/$(1)/other_rules.clean $(FAULTS_DIR)/$(1)/other_rules.fault && [ -s $(FAULTS_DIR)/$(1)/other_rules.clean ] \
	    && verdict="other rules as on the clean copy" || verdict="MISS, other rules changed"; \
	  echo "$(1) compliance: $$verdict" | tee -a $(FAULTS_SUMMARY)
endef

faults-plant:
	tests/faults/plant_faults.sh $(FLOW_DIR) $(FAULTS_DIR) $(VIEWS_DIR)
	tests/faults/plant_rate_power.sh $(FLOW_DIR) $(FAULTS_DIR)
	tests/faults/plant_spares.sh $(FAULTS_DIR)

# Rate power cases run at 7.5 ns on the verdict and window of their own workload log
rate_power_case = RATE_POWER_PERIOD=7.5 RATE_POWER_SDC=constraints/mfec_func.sdc \
  RATE_POWER_RUN_LOG=$(FAULTS_DIR)/$(1)/workload.log RATE_POWER_DIR=$(FAULTS_DIR)/$(1)/rate_power

check-faults: faults-plant rate150-faults-plant check-agreement-faults
	@rm -f $(FAULTS_SUMMARY)

# Clean copy
	@echo "check-faults: compliance on clean"
	@$(call faults_make,clean) compliance > $(FAULTS_DIR)/clean/compliance.log 2>&1; \
	  grep -q "^compliance:" $(FAULTS_DIR)/clean/reports/compliance.txt \
	    || { echo "clean compliance: MISS, no verdict" | tee -a $(FAULTS_SUMMARY); }
	$(call faults_pass,clean,flow-check,floorplan check: passed)
	$(call faults_pass,clean,scan-sim,SCAN PASS)
	$(call faults_pass,clean,xprop-sim,synth: XPROP PASS)
	$(call faults_pass,clean,xprop-sim,final: XPROP PASS,XPROP_RUNS=final)
	$(call faults_pass,clean,pin-check,pin check: PASS)
	$(call faults_pass,clean,reserved-drc,reserved drc: PASS)
	$(call faults_pass,clean,bound-check,bound check: PASS)
	$(call faults_pass,clean,spare-check,spare check: PASS)
	$(call faults_pass,clean,rate-power,power at 7.5 ns:,$(call rate_power_case,clean))
	$(call faults_pass,rate150_clean,rate150-check,rate150 check: PASS,RATE150_RUN=$(FAULTS_DIR)/rate150_clean)
	$(call faults_pass,views_clean,views-check,views check: PASS,VIEWS_DIR=$(FAULTS_DIR)/views_clean/views)
	$(call faults_pass,views_clean,abstract-check,abstract check: PASS,VIEWS_DIR=$(FAULTS_DIR)/views_clean/views)

# Faults
	$(call faults_rule,compliance_rule1,1)
	$(call faults_rule,compliance_rule2,2)
	$(call faults_rule,compliance_rule3,3)
	$(call faults_rule,compliance_rule4,4)
	$(call faults_fail,floorplan_macro,flow-check)
	$(call faults_fail,floorplan_pin,flow-check)
	$(call faults_fail,pin_moved,pin-check)
	$(call faults_fail,scan_chain,scan-sim)
	$(call faults_fail,xprop_rtl,xprop-sim,RTL_FILES="$(sort $(wildcard $(FAULTS_DIR)/xprop_rtl/rtl/*.sv))")
	$(call faults_fail,xprop_rtl_proc,xprop-sim,RTL_FILES="$(sort $(wildcard $(FAULTS_DIR)/xprop_rtl_proc/rtl/*.sv))" XPROP_RUNS=rtl_proc)
	$(call faults_pass,xprop_proc,xprop-sim,rtl: XPROP PASS,RTL_FILES="$(sort $(wildcard $(FAULTS_DIR)/xprop_proc/rtl/*.sv))" XPROP_RUNS=rtl)
	$(call faults_fail,xprop_proc,xprop-sim,RTL_FILES="$(sort $(wildcard $(FAULTS_DIR)/xprop_proc/rtl/*.sv))" XPROP_RUNS=rtl_proc)
	$(call faults_fail,xprop_synth,xprop-sim)
	$(call faults_fail,xprop_final,xprop-sim,XPROP_RUNS=final)
	$(call faults_fail,reserved_drc_spacing,reserved-drc)
	$(call faults_fail,reserved_drc_short,reserved-drc)
	$(call faults_fail,views_lef_track,views-check,VIEWS_DIR=$(FAULTS_DIR)/views_lef_track/views VIEWS_CHECK_PARTS=lef)
	$(call faults_fail,views_lef_pin,views-check,VIEWS_DIR=$(FAULTS_DIR)/views_lef_pin/views VIEWS_CHECK_PARTS=lef)
	$(call faults_fail,views_lef_pin_moved,abstract-check,VIEWS_DIR=$(FAULTS_DIR)/views_lef_pin_moved/views)
	$(call faults_fail,views_gds_metal5,views-check,VIEWS_DIR=$(FAULTS_DIR)/views_gds_metal5/views VIEWS_CHECK_PARTS=gds)
	$(call faults_fail,views_gds_topmetal2,views-check,VIEWS_DIR=$(FAULTS_DIR)/views_gds_topmetal2/views VIEWS_CHECK_PARTS=gds)
	$(call faults_fail,views_sdc_budget,views-check,VIEWS_DIR=$(FAULTS_DIR)/views_sdc_budget/views VIEWS_CHECK_PARTS=sdc)
	$(call faults_fail,views_model_early,views-check,VIEWS_DIR=$(FAULTS_DIR)/views_model_early/views VIEWS_CHECK_PARTS=models)
	$(call faults_fail,bound_func150,bound-check,BOUND_DB=$(FAULTS_DIR)/clean/results/6_final.odb \
	  BOUND_MODES=func150=$(FAULTS_DIR)/bound_func150/constraints/mfec_func150.sdc)
	$(rate150_faults)
	$(call faults_fail,spare_group,spare-check)
	$(call faults_fail,spare_truncated,spare-check)
	$(call faults_fail,rate_power_figures,rate-power,$(call rate_power_case,rate_power_figures))
	$(call faults_fail,rate_power_verdict,rate-power,$(call rate_power_case,rate_power_verdict))
	$(call faults_fail,rate_power_window,rate-power,$(call rate_power_case,rate_power_window))

# Verdict
	@misses=$$(grep -c MISS $(FAULTS_SUMMARY)); cases=$$(wc -l < $(FAULTS_SUMMARY)); \
	  if [ $$misses -ne 0 ]; then echo "check-faults: FAIL, $$misses of $$cases results missed, see $(FAULTS_SUMMARY)"; exit 1; fi; \
	  echo "check-faults: PASS, $$cases results, every check failed on its fault and passed on the clean copy"
