# RATE POWER
# Workload power of the final netlist with clk at RATE_POWER_PERIOD, over the traffic window that
# the same run prints, at the typical corner with the extracted parasitics. The bench takes the
# period as written. The 150 MHz rate runs at 6.664 ns, as in the 150 MHz extra bench: the bench's
# 1 ps precision would round the half period of 6.667 ns, and at 6.666 ns its workload run fails
# its own floating-point compare of 64 cycles a frame. RATE_POWER_RUN_LOG takes the verdict and
# window from an earlier log of the run instead.
.PHONY: rate-power

RATE_POWER_PERIOD ?= 6.664
RATE_POWER_SDC ?= constraints/mfec_func150.sdc
RATE_POWER_DIR ?= build/rate_power/$(RATE_POWER_PERIOD)
RATE_POWER_THREADS ?= 4
RATE_POWER_RUN_LOG ?=

rate-power:
	@mkdir -p $(RATE_POWER_DIR)
	set -o pipefail; python3 flow/power/rate_power.py --netlist $(FLOW_RESULTS)/6_final.v \
	  --db $(FLOW_RESULTS)/6_final.odb --spef $(FLOW_RESULTS)/6_final.spef --sdc $(RATE_POWER_SDC) \
	  --period-ns $(RATE_POWER_PERIOD) --work $(RATE_POWER_DIR) --json $(RATE_POWER_DIR)/rate_power.json \
	  --threads $(RATE_POWER_THREADS) $(if $(RATE_POWER_RUN_LOG),--run-log $(RATE_POWER_RUN_LOG)) \
	  2>&1 | tee $(RATE_POWER_DIR)/rate_power.txt
