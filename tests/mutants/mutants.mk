# MUTANT OF THE HEAD TYPE RESET
# The sign-off mutant run leaves one survivor (26 in release 1.1's draw, 25 in 1.2's), the head register of the message FIFO without the
# reset of msg_type. Both proofs run on copies that tests/mutants/make_copies.py makes from the
# RTL, and each has a negative control that must fail.
.PHONY: mutant-proof

MUTANTS_DIR ?= build/mutants
MUTANTS_RTL ?= rtl
MUTANTS_TIMEOUT ?= 300
MUTANTS_COPIES = $(MUTANTS_DIR)/copies
MUTANTS_TOOLS := python3 timeout sby yosys yosys-smtbmc yices-smt2

# Task, the status SBY must end with, and the start of the one result line of its summary
define mutants_sby
	@log=$(MUTANTS_DIR)/head_$(1).log; \
	  MUTANTS_COPIES=$(abspath $(MUTANTS_COPIES)) timeout $(MUTANTS_TIMEOUT) \
	    sby -f -d $(MUTANTS_DIR)/head_$(1) tests/mutants/head.sby $(1) > $$log 2>&1; status=$$?; \
	  results=$$(grep -E 'summary: +(successful proof|failed assertion|reached cover|unreached cover)' $$log | sed 's/.*summary: *//'); \
	  if [ $$status -eq 124 ]; then echo "mutant-proof: FAIL: head $(1) timed out after $(MUTANTS_TIMEOUT) s"; exit 1; fi; \
	  if [ $$status -eq 0 ] && grep -q 'DONE ($(2), rc=0)$$' $$log && [ $$(echo "$$results" | grep -c .) -eq 1 ] \
	    && echo "$$results" | grep -q '^$(3)'; then echo "mutant-proof: head $(1), $(2) as required: $$results"; \
	  else tail -n 12 $$log; echo "mutant-proof: FAIL: head $(1) ended with status $$status, expected $(2) and '$(3)'"; exit 1; fi
endef

# Copy of replay_ctrl to use
define mutants_equiv
	@log=$(MUTANTS_DIR)/$(1).log; \
	  MUTANTS_COPIES=$(abspath $(MUTANTS_COPIES)) READERS_CTRL=$(abspath $(MUTANTS_COPIES)/$(1)) timeout $(MUTANTS_TIMEOUT) \
	    yosys -q -l $$log -c tests/mutants/readers_equiv.tcl > /dev/null 2>&1; echo $$? > $(MUTANTS_DIR)/$(1).status
	@if [ $$(cat $(MUTANTS_DIR)/$(1).status) -eq 124 ]; then echo "mutant-proof: FAIL: $(1) timed out after $(MUTANTS_TIMEOUT) s"; exit 1; fi
endef

mutant-proof:
	@for tool in $(MUTANTS_TOOLS); do command -v $$tool > /dev/null || { echo "mutant-proof: FAIL: $$tool not found"; exit 1; }; done
	@rm -rf $(MUTANTS_COPIES) && mkdir -p $(MUTANTS_DIR)
	python3 tests/mutants/make_copies.py --rtl $(MUTANTS_RTL) --checks tests/mutants/head_checks.svh --out $(MUTANTS_COPIES)

# Head register beside the mutant's
	$(call mutants_sby,prove,PASS,successful proof by k-induction)
	$(call mutants_sby,control,FAIL,failed assertion bc_msg_fifo.type_equal )
	$(call mutants_sby,cover,PASS,reached cover statement bc_msg_fifo.message_after_difference )

# Readers of the head, with the type as held and with the type masked
	$(call mutants_equiv,readers)
	@log=$(MUTANTS_DIR)/readers.log; \
	  points=$$(sed -n 's/^ *Of those cells \([0-9]*\) are proven and 0 are unproven\.$$/\1/p' $$log); \
	  if [ $$(cat $(MUTANTS_DIR)/readers.status) -eq 0 ] && grep -q '^ *Equivalence successfully proven!$$' $$log && [ "$${points:-0}" -gt 0 ]; \
	  then echo "mutant-proof: readers: PASS, $$points equivalence points proven"; \
	  else grep -E '^ERROR|Unproven' $$log | tail -n 12; echo "mutant-proof: FAIL: readers not proven equivalent"; exit 1; fi
	$(call mutants_equiv,readers_control)
	@log=$(MUTANTS_DIR)/readers_control.log; \
	  if [ $$(cat $(MUTANTS_DIR)/readers_control.status) -ne 0 ] \
	    && grep -qF "ERROR: Found 1 unproven \$$equiv cells in 'equiv_status -assert'." $$log \
	    && grep -qE '^ *Unproven \$$equiv .*: \\u_ctrl\.is_ack_gold \\u_ctrl\.is_ack_gate$$' $$log; \
	  then echo "mutant-proof: readers_control: FAIL, as required, unproven at u_ctrl.is_ack alone"; \
	  else grep -E '^ERROR|Unproven|successfully' $$log | tail -n 12; echo "mutant-proof: FAIL: readers_control did not fail at is_ack alone"; exit 1; fi

	@echo "mutant-proof: PASS, the msg_type reset mutant cannot show at a port of the RTL"
