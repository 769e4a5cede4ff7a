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
	$(MAKE) eco1-model-test eco1-unit-bench eco1-synth
	signoff run signoff/mfec_eco1.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-eco1 -j 8
	signoff run signoff/mfec_eco1.toml --early $(ECO1_RESULTS)/1_synth.v --out build/signoff/early-eco1 -j 8

# FULL SIGN-OFF
# The project's own checks of what the command does not measure follow it
# Both levels, each with its own checks. The frozen flow runs to its GDS first: the scan
# simulation takes the newest netlist that it finds and the views read the final SPEF, which no
# rule of its own makes, so neither may start before the flow has ended. The ECO level starts
# from the frozen level's final database and is then built while the frozen level is signed off.
.PHONY: signoff-mfec signoff-eco1
signoff:
	$(MAKE) --no-print-directory gds
	$(MAKE) --no-print-directory -j 2 signoff-mfec signoff-eco1

signoff-mfec: gds scan-sim xprop-sim views pin-order
	signoff run signoff/mfec.toml -j 8
	$(MAKE) reserved-drc compliance

# The ECO level's own checks, their planted faults and the sign-off command all run, and the
# target fails at the end if any of them failed, so that one run shows every open item
signoff-eco1: eco1 build/views/views_check.txt pin-order
	@status=0; \
	  $(MAKE) --no-print-directory eco1-checks || { status=1; echo "signoff-eco1: the ECO's own checks FAIL"; }; \
	  $(MAKE) --no-print-directory eco1-check-faults || { status=1; echo "signoff-eco1: eco1-check-faults FAIL"; }; \
	  signoff run signoff/mfec_eco1.toml -j 8 || { status=1; echo "signoff-eco1: the sign-off of mfec_eco1 FAIL"; }; \
	  exit $$status
include flow/checks/compliance.mk
include flow/checks/reserved_drc.mk
include flow/checks/exception_count.mk
include flow/views.mk
include tests/mutants/mutants.mk
include tests/faults/faults.mk
include eco/eco1/eco1.mk

# PIN ORDER
.PHONY: pin-order
pin-order: $(FLOW_RESULTS)/6_final.odb flow/checks/pin_order.tcl $(FLOW_CONSTRAINTS)
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	CHECK_DB=$< CHECK_SDC=constraints/mfec_func.sdc PIN_ORDER=$(FLOW_REPORTS)/pin_order.rst $(FLOW_OPENROAD) \
	  flow/checks/pin_order.tcl > $(FLOW_LOGS)/pin_order.log 2>&1 || { tail -n 20 $(FLOW_LOGS)/pin_order.log; exit 1; }
	@tail -n 1 $(FLOW_LOGS)/pin_order.log
