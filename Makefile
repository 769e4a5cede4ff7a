# Muskingum-FEC build
.DEFAULT_GOAL := all
SHELL := /bin/bash

.PHONY: model-test unit-bench bench ci signoff

include protocol/model.mk
include flow/flow.mk

# REFERENCE MODEL AND VECTORS
model-test:
	python3 -m unittest discover -s model

# UNIT BENCHES
unit-bench:
	tb/unit/run.sh build/unit

# SIGN-OFF
bench:
	signoff run signoff/mfec.toml --only lock,design,bench --out build/signoff/bench

include tests/scan/scan.mk

# CONTINUOUS INTEGRATION
ci: model-test unit-bench
	signoff run signoff/mfec.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci -j 8
	$(MAKE) place
	signoff run signoff/mfec.toml --early $(FLOW_RESULTS)/3_4_place_detail.odb --out build/signoff/early -j 8
	$(MAKE) flow-check

# FULL SIGN-OFF
# The project's own checks of what the command does not measure follow it. The flow runs to its
# GDS first: the scan simulation takes the newest netlist that it finds and the views read the
# final SPEF, which no rule of its own makes, so neither may start before the flow has ended.
.PHONY: signoff-mfec
signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory signoff-mfec

signoff-mfec: gds scan-sim xprop-sim views pin-check
	$(MAKE) --no-print-directory abstract-check
	signoff run signoff/mfec.toml -j 8
	$(MAKE) reserved-drc compliance power-breakdown bound-check spare-check rate150-check rate-power timing-agreement
	$(MAKE) --no-print-directory -j 3 equiv equiv-controls

include flow/checks/compliance.mk
include flow/checks/reserved_drc.mk
include flow/checks/exception_count.mk
include flow/checks/bound_check.mk
include flow/checks/spare_check.mk
include tests/rate150/rate150.mk
include tests/rate150/faults.mk
include tests/agreement/agreement.mk
include flow/power/rate_power.mk
include flow/views.mk
include tests/mutants/mutants.mk
include tests/faults/faults.mk
include tests/equiv/equiv.mk

# PIN ORDER
.PHONY: pin-order
pin-order: $(FLOW_RESULTS)/6_final.odb flow/checks/pin_order.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	CHECK_DB=$< CHECK_SDC=constraints/mfec_func.sdc PIN_ORDER=$(FLOW_REPORTS)/pin_order.rst $(FLOW_OPENROAD) \
	  flow/checks/pin_order.tcl > $(FLOW_LOGS)/pin_order.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/pin_order.log; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/pin_order.log

# PIN TABLE
# The pin table of the routed database must equal the one committed in the integration notes
.PHONY: pin-check
PIN_CHECK_DOC ?= doc/integration.rst

pin-check: pin-order flow/checks/pin_check.py
	$(PYTHON_EXE) flow/checks/pin_check.py --committed $(PIN_CHECK_DOC) --table $(FLOW_REPORTS)/pin_order.rst \
	  --report $(FLOW_REPORTS)/pin_check.txt

# ABSTRACT
# The abstract's outline and pins must equal release 1.1's, kept as generated text. Obstructions
# are left out, so that Metal5 and TopMetal1 may change.
.PHONY: abstract-check
ABSTRACT_REFERENCE ?= flow/checks/abstract_1.1.txt

abstract-check:
	@mkdir -p $(VIEWS_DIR)
	$(PYTHON_EXE) flow/checks/abstract_check.py --lef $(VIEWS_DIR)/mfec.lef --reference $(ABSTRACT_REFERENCE) \
	  --report $(VIEWS_DIR)/abstract_check.txt

# POWER BREAKDOWN
# The sign-off run's workload power by group, unit, register, clock branch and data buffer
.PHONY: power-breakdown
POWER_RUN ?= build/signoff/mfec

power-breakdown:
	python3 flow/power/breakdown.py --signoff $(POWER_RUN) --netlist $(POWER_RUN)/layout/final.v \
	  --liberty $(FLOW_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib --json $(POWER_RUN)/power_breakdown.json \
	  > $(POWER_RUN)/power_breakdown.txt || { cat $(POWER_RUN)/power_breakdown.txt; exit 1; }
	@head -n 8 $(POWER_RUN)/power_breakdown.txt
