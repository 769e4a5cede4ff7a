.PHONY: scan-sim xprop-sim

FLOW_DIR ?= build/flow
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
SCAN_DIR := build/scan
XPROP_DIR := build/xprop
SCAN_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_SRAM_MODELS := $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
  $(SCAN_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SCAN_CELL_MODELS := $(SCAN_DIR)/sg13g2_stdcell_qdelay.v $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SCAN_IVERILOG := iverilog -g2012 -DFUNCTIONAL
SCAN_TIMEOUT ?= 600
XPROP_TIMEOUT ?= 300

# CELL MODELS
# Flops get 100 ps from clock to Q. The kit's models have no delay, and a flop behind a clock
# gate or a clock buffer would otherwise sample its data after the flop ahead of it has changed.
$(SCAN_DIR)/sg13g2_stdcell_qdelay.v: $(SCAN_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(@D)
	sed 's/buf (Q, int_fwire_IQ);/buf #(0.1) (Q, int_fwire_IQ);/' $< > $@.new
	@grep -q 'buf #(0.1) (Q, int_fwire_IQ);' $@.new || { echo "scan: FAIL: no flop output found in $<"; exit 1; }
	mv $@.new $@

# SCAN SHIFT
# The netlist is the last one that the flow wrote after stitching
SCAN_CHAINS ?= $(FLOW_DIR)/reports/scan_chains.txt
SCAN_NETLIST ?= $(firstword $(foreach stage,6_final 5_2_route_detail 4_cts 3_4_place_detail,$(wildcard $(FLOW_DIR)/results/$(stage).v)))

scan-sim: $(SCAN_CELL_MODELS)
	@test -n "$(SCAN_NETLIST)" && test -f "$(SCAN_NETLIST)" || { echo "scan-sim: FAIL: no stitched netlist in $(FLOW_DIR)/results (run the flow through placement)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-sim: FAIL: no chain report $(SCAN_CHAINS)"; exit 1; }
	@echo "scan-sim: $(SCAN_NETLIST) with $(SCAN_CHAINS)"
	SYNC_LIST=$(SCAN_DIR)/synchronizers.txt RTL_FILES="$(RTL_FILES)" yosys -q -l $(SCAN_DIR)/synchronizers.log -c tests/scan/synchronizers.tcl
	python3 tests/scan/scan_chains.py --chains $(SCAN_CHAINS) --netlist $(SCAN_NETLIST) \
	  --synchronizers $(SCAN_DIR)/synchronizers.txt --include $(SCAN_DIR)/scan_chains.svh --summary $(SCAN_DIR)/chains.txt \
	  --spare-prefix spare_
	$(SCAN_IVERILOG) -s scan_tb -I $(SCAN_DIR) -o $(SCAN_DIR)/scan.vvp tests/scan/scan_tb.sv $(SCAN_NETLIST) \
	  $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) > $(SCAN_DIR)/compile.log 2>&1 \
	  || { grep -v "sorry: ifnone" $(SCAN_DIR)/compile.log | tail -n 20; echo "scan-sim: FAIL: the bench does not compile"; exit 1; }
	timeout $(SCAN_TIMEOUT) vvp -n $(SCAN_DIR)/scan.vvp > $(SCAN_DIR)/scan.log 2>&1 \
	  || { status=$$?; tail -n 20 $(SCAN_DIR)/scan.log; echo "scan-sim: FAIL: simulation stopped with status $$status"; exit 1; }
	@grep -v '^\S*: \$$finish' $(SCAN_DIR)/scan.log
	@tail -n 2 $(SCAN_DIR)/scan.log | grep -q '^SCAN PASS$$' || { echo "scan-sim: FAIL"; exit 1; }

# FOUR-STATE RESET
# The RTL runs as written and once more after Yosys proc, where every if becomes a multiplexer
# that passes an unknown select on instead of taking the else branch

define xprop_run
	$(SCAN_IVERILOG) -s xprop_tb -o $(XPROP_DIR)/$(1).vvp tests/scan/xprop_tb.sv $(2) \
	  $(SCAN_CELL_MODELS) $(SCAN_SRAM_MODELS) > $(XPROP_DIR)/$(1).compile.log 2>&1 \
	  || { grep -v "sorry: ifnone" $(XPROP_DIR)/$(1).compile.log | tail -n 20; echo "xprop-sim: FAIL: $(1) does not compile"; exit 1; }
	timeout $(XPROP_TIMEOUT) vvp -n $(XPROP_DIR)/$(1).vvp > $(XPROP_DIR)/$(1).log 2>&1 \
	  || { status=$$?; tail -n 20 $(XPROP_DIR)/$(1).log; echo "xprop-sim: FAIL: $(1) stopped with status $$status"; exit 1; }
	@grep '^XPROP' $(XPROP_DIR)/$(1).log | sed 's/^/$(1): /'
	@tail -n 2 $(XPROP_DIR)/$(1).log | grep -q '^XPROP PASS' || { echo "xprop-sim: FAIL: $(1)"; exit 1; }
endef

define xprop_proc
	yosys -q -l $(XPROP_DIR)/rtl_proc.yosys.log -p "read_liberty -lib $(SCAN_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; \
	  read_liberty -lib $(SCAN_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib; \
	  read_slang --top mfec $(RTL_FILES); hierarchy -check -top mfec; proc; opt_clean; write_verilog -noattr $(XPROP_DIR)/rtl_proc.v"
endef

define xprop_netlist
	@test -f "$(FLOW_DIR)/results/1_synth.v" || { echo "xprop-sim: FAIL: no $(FLOW_DIR)/results/1_synth.v (run make synth)"; exit 1; }
endef

# The final netlist holds the stitched chains, so its scan outputs show whether each chain ends
# on a register with a reset
define xprop_final
	@test -f "$(FLOW_DIR)/results/6_final.v" || { echo "xprop-sim: FAIL: no final netlist $(FLOW_DIR)/results/6_final.v (run make)"; exit 1; }
endef

# XPROP_RUNS picks the forms, which still run in this order. A form that is picked and cannot
# run fails the target.
XPROP_FORMS := rtl rtl_proc synth final
XPROP_RUNS ?= $(XPROP_FORMS)

xprop-sim: $(SCAN_CELL_MODELS)
	@test -n "$(strip $(XPROP_RUNS))" || { echo "xprop-sim: FAIL: XPROP_RUNS names no run"; exit 1; }
	@test -z "$(filter-out $(XPROP_FORMS),$(XPROP_RUNS))" \
	  || { echo "xprop-sim: FAIL: unknown run $(filter-out $(XPROP_FORMS),$(XPROP_RUNS)) in XPROP_RUNS, not one of $(XPROP_FORMS)"; exit 1; }
	@mkdir -p $(XPROP_DIR)
	$(if $(filter rtl,$(XPROP_RUNS)),$(call xprop_run,rtl,$(RTL_FILES)))
	$(if $(filter rtl_proc,$(XPROP_RUNS)),$(xprop_proc))
	$(if $(filter rtl_proc,$(XPROP_RUNS)),$(call xprop_run,rtl_proc,$(XPROP_DIR)/rtl_proc.v))
	$(if $(filter synth,$(XPROP_RUNS)),$(xprop_netlist))
	$(if $(filter synth,$(XPROP_RUNS)),$(call xprop_run,synth,$(FLOW_DIR)/results/1_synth.v))
	$(if $(filter final,$(XPROP_RUNS)),$(xprop_final))
	$(if $(filter final,$(XPROP_RUNS)),$(call xprop_run,final,$(FLOW_DIR)/results/6_final.v))
