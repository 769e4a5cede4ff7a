# EQUIVALENCE WITH RELEASE 1.1
# Each unit that changed for release 1.2 is compared at its ports with its own copy at EQUIV_BASE,
# the commit that holds the 1.1 function in the sources, in SymbiYosys. Clock gates are modelled
# as enables. The bounded check (abc bmc3) runs from reset over the unit's depth; the proof
# (abc pdr) covers every reachable state. A unit runs on two cores.
.PHONY: equiv equiv-controls

EQUIV_DIR ?= build/equiv
EQUIV_BASE ?= 6dae94e
EQUIV_RTL ?= rtl
EQUIV_TIMEOUT ?= 1800
EQUIV_TOOLS := python3 git timeout sby yosys yosys-abc

# The units whose sources changed since the base. The top, mfec, changed only in the wiring of
# scan_en to the new ports of csr and replay_ctrl, and has a second clock, which the miter does
# not support; it is not checked here.
EQUIV_UNITS ?= replay_ring csr replay_ctrl

# DEPTHS IN CYCLES OF CLK
# replay_ring: a write and a read of one row from the ports reach read_word in 7 cycles, and 16
# leave room for a second access and a reset between.
EQUIV_DEPTH_replay_ring ?= 16
# csr: every register is written from the ports in one cycle and read out two later, so 12 cover
# a write, a count to the next value and the read of both.
EQUIV_DEPTH_csr ?= 12
# replay_ctrl: the first frame decision comes 1,280 cycles after reset, beyond any depth that ends
# in reasonable time, so this unit passes only on the proof.
EQUIV_DEPTH_replay_ctrl ?= 16
EQUIV_PROOF_replay_ctrl ?= required

# PROOF ENGINES
# abc pdr finds its own invariant. For replay_ctrl it had not closed after 30 minutes, so that unit
# is proved by k-induction over its depth in smtbmc, with every register of one name in both
# copies compared as well, since the gate changes none of them.
EQUIV_PROOF_ENGINE_replay_ctrl ?= induction

# Unit, folder, RTL folder, file in place of the unit's own, edits of both copies, expected outcome,
# depth
define equiv_check
	@for tool in $(EQUIV_TOOLS); do command -v $$tool > /dev/null || { echo "$@: FAIL: $$tool not found"; exit 1; }; done
	@test -n "$(7)" || { echo "$@: FAIL: no depth for $(1)"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@python3 tests/equiv/equiv_miter.py --unit $(1) --depth $(7) --out $(2) --base $(EQUIV_BASE) \
	  --rtl $(3) $(if $(4),--new $(4)) $(foreach edit,$(5),--edit '$(edit)') --timeout $(EQUIV_TIMEOUT) \
	  --proof-engine $(or $(EQUIV_PROOF_ENGINE_$(1)),pdr) \
	  > $(2)/miter.log 2>&1 || { cat $(2)/miter.log; echo "$@: FAIL: no miter"; exit 1; }
	@sed 's/^equiv_miter: /  /' $(2)/miter.log
	@start=$$(date +%s); cd $(2) && timeout $$(( $(EQUIV_TIMEOUT) + 120 )) sby -f equiv_$(1).sby > sby.log 2>&1; \
	  echo "  sby exit status $$?, $$(( $$(date +%s) - start )) s"
	@python3 tests/equiv/equiv_verdict.py --dir $(2) --unit $(1) --depth $(7) \
	  --proof $(or $(EQUIV_PROOF_$(1)),reported) --expect $(6) --name $@
endef

equiv: $(addprefix equiv-,$(EQUIV_UNITS))

.PHONY: $(addprefix equiv-,$(EQUIV_UNITS))
$(addprefix equiv-,$(EQUIV_UNITS)):
	$(call equiv_check,$(@:equiv-%=%),$(EQUIV_DIR)/$(@:equiv-%=%),$(EQUIV_RTL),,,PASS,$(EQUIV_DEPTH_$(@:equiv-%=%)))

# NEGATIVE CONTROLS
# Each changed unit with one clock gate's enable narrowed must differ from the same base. This
# shows that the gate, modelled as an enable, reaches the comparison. replay_ctrl's change shows
# only after a frame decision, so its control runs both copies with one quiet frame before the
# first decision instead of 20, which brings that decision to cycle 64, and to a depth of 80.
EQUIV_CONTROLS := $(EQUIV_DIR)/controls
EQUIV_CONTROL_UNITS := replay_ring csr replay_ctrl
EQUIV_PLANT_replay_ring := s/\.enable    (holding || |read_select),/.enable    (|read_select),/
EQUIV_PLANT_csr := s/\.enable    (write_counter || events\[index\]),/.enable    (events[index]),/
EQUIV_PLANT_replay_ctrl := s/\.enable    (decide || msg_valid),/.enable    (decide),/
EQUIV_CONTROL_DEPTH_replay_ctrl := 80
EQUIV_EDITS_replay_ctrl := (QUIET_FRAMES\s=\s)20;=>\g<1>1;

.PHONY: $(addprefix equiv-control-,$(EQUIV_CONTROL_UNITS))
equiv-controls: $(addprefix equiv-control-,$(EQUIV_CONTROL_UNITS))

$(addprefix equiv-control-,$(EQUIV_CONTROL_UNITS)):
	@unit=$(@:equiv-control-%=%); rm -rf $(EQUIV_CONTROLS)/$$unit && mkdir -p $(EQUIV_CONTROLS)/$$unit; \
	  sed '$(EQUIV_PLANT_$(@:equiv-control-%=%))' $(EQUIV_RTL)/$$unit.sv > $(EQUIV_CONTROLS)/$$unit/$$unit.sv; \
	  ! cmp -s $(EQUIV_RTL)/$$unit.sv $(EQUIV_CONTROLS)/$$unit/$$unit.sv \
	    || { echo "$@: FAIL: the plant does not change $$unit.sv"; exit 1; }
	$(call equiv_check,$(@:equiv-control-%=%),$(EQUIV_CONTROLS)/$(@:equiv-control-%=%)/run,$(EQUIV_RTL),$(EQUIV_CONTROLS)/$(@:equiv-control-%=%)/$(@:equiv-control-%=%).sv,$(EQUIV_EDITS_$(@:equiv-control-%=%)),DIFFER,$(or $(EQUIV_CONTROL_DEPTH_$(@:equiv-control-%=%)),$(EQUIV_DEPTH_$(@:equiv-control-%=%))))
