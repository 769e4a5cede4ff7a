# FUNCTIONAL ECO 1: NAK_DUPLICATE AT 0x0D
# The patches apply to a copy of the frozen sources, and the patch stage starts from the frozen
# flow's final database. The frozen flow's own repair, final and GDS stages then run on it.
# The checks run the frozen targets in a make of their own on the ECO's folder, which must not
# see these rules: there the ECO's synthesis rule would call itself.
ifeq ($(FLOW_DIR),build/flow)

.PHONY: eco1-src eco1-synth eco1-patch eco1 eco1-unit-bench eco1-model-test eco1-checks eco1-xprop eco1-compare eco1-delivered \
  eco1-frozen-table eco1-check-faults

ECO1_DIR := build/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_FLOW := $(ECO1_DIR)/flow
ECO1_RESULTS := $(ECO1_FLOW)/results
ECO1_REPORTS := $(ECO1_FLOW)/reports
ECO1_LOGS := $(ECO1_FLOW)/logs
ECO1_STAMPS := $(ECO1_FLOW)/stamps
ECO1_DIFF := $(ECO1_DIR)/diff
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/model.patch eco/eco1/tb.patch
ECO1_FROZEN_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.rst tb/unit/* model/*.py))
ECO1_RTL := $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_ENV := FLOW_RESULTS=$(ECO1_RESULTS) FLOW_REPORTS=$(ECO1_REPORTS) FLOW_RULES=$(FLOW_RULES) FLOW_SDC=$(FLOW_SDC)
ECO1_SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
ECO1_TWINS := $(shell sed -n '/^set scan_twins {/,/^}/p' $(FLOW_SETTINGS) | grep -v '[{}]')

define eco1_step
@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
@echo "eco1: $(1)"
@start=$$(date +%s); $(2) > $(ECO1_LOGS)/$(1).log 2>&1 || { tail -n 30 $(ECO1_LOGS)/$(1).log; rm -f $@; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(ECO1_LOGS)/times.txt
endef

eco1: $(ECO1_RESULTS)/6_final.gds $(ECO1_REPORTS)/layout.png

# PATCHED SOURCES
eco1-src: $(ECO1_SRC)/applied.txt

$(ECO1_STAMPS)/src.md5: $(ECO1_PATCHES) $(ECO1_FROZEN_SOURCES) FORCE
	$(flow_stamp)

$(ECO1_SRC)/applied.txt: $(ECO1_STAMPS)/src.md5
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb model $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	md5sum $(ECO1_PATCHES) > $@

eco1-model-test: $(ECO1_SRC)/applied.txt
	cd $(ECO1_SRC) && python3 -m unittest discover -s model

eco1-unit-bench: $(ECO1_SRC)/applied.txt
	cd $(ECO1_SRC) && tb/unit/run.sh ../unit

# SYNTHESIS
# The frozen synthesis script and settings, on the patched RTL
eco1-synth: $(ECO1_RESULTS)/1_synth.v

$(ECO1_RESULTS)/1_synth.v: $(ECO1_SRC)/applied.txt flow/scripts/synth.tcl flow/scripts/synth.abc $(FLOW_SETTINGS)
	$(MAKE) --no-print-directory synth FLOW_DIR=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)"

# NETLIST DIFFERENCE
# Registers that are new or whose cones read a new register, with their cones from the new
# netlist. Its summary sets the ECO's targets.
define eco1_json
@mkdir -p $(@D)
yosys -q -p "read_liberty -lib $(FLOW_SLOW_LIB); read_liberty -lib $(ECO1_SRAM_LIB); read_verilog $(1); write_json $(2)"
endef

$(ECO1_DIFF)/frozen.json: $(FLOW_RESULTS)/1_synth.v
	$(call eco1_json,$<,$@)

$(ECO1_DIFF)/new.json: $(ECO1_RESULTS)/1_synth.v
	$(call eco1_json,$<,$@)

$(ECO1_DIFF)/patch.tcl $(ECO1_DIFF)/summary.json &: $(ECO1_DIFF)/frozen.json $(ECO1_DIFF)/new.json eco/eco1/netlist_patch.py
	python3 eco/eco1/netlist_patch.py --frozen $(ECO1_DIFF)/frozen.json --new $(ECO1_DIFF)/new.json \
	  --twins "$(ECO1_TWINS)" --liberty $(FLOW_SLOW_LIB) --tcl $(ECO1_DIFF)/patch.tcl --summary $(ECO1_DIFF)/summary.json

# PATCH
# Cones, flops, clock, scan and dead logic on the frozen final database, with the touched nets
# routed again
eco1-patch: $(ECO1_RESULTS)/eco1_patch.odb

$(ECO1_STAMPS)/patch.md5: eco/eco1/patch.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/6_final.odb \
  $(FLOW_REPORTS)/scan_chains.txt $(ECO1_DIFF)/patch.tcl FORCE
	$(flow_stamp)

$(ECO1_RESULTS)/eco1_placed.odb $(ECO1_RESULTS)/eco1_placed.def $(ECO1_RESULTS)/eco1_touched.txt \
  $(ECO1_RESULTS)/eco1_new_cells.txt $(ECO1_RESULTS)/eco1_changed_pins.txt &: $(ECO1_STAMPS)/patch.md5
	$(call eco1_step,eco1_patch,env $(ECO1_ENV) ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_PATCH=$(ECO1_DIFF)/patch.tcl \
	  ECO_CHAINS=$(FLOW_REPORTS)/scan_chains.txt $(FLOW_OPENROAD) eco/eco1/patch.tcl)

# ROUTE WITH THE OTHER WIRES HELD
# guides.tcl routes the touched nets globally where the other nets' guides are counted; route.tcl
# routes them in detail on Metal2 to Metal4 in a session of their own, in which the nets near the
# new cells may move below Metal5 and every other net is special, its wires fixed shapes;
# splice_def.py puts the changed wiring into the patched DEF, whose other nets keep their wires as
# they were, gives a moved net its frozen wiring back where that stays clear of the new shapes,
# and load_def.tcl reads that DEF.
$(ECO1_STAMPS)/guides.md5: eco/eco1/guides.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(ECO1_RESULTS)/eco1_placed.odb \
  $(ECO1_RESULTS)/eco1_touched.txt FORCE
	$(flow_stamp)

$(ECO1_RESULTS)/eco1_all.guide: $(ECO1_STAMPS)/guides.md5
	$(call eco1_step,eco1_guides,env $(ECO1_ENV) $(FLOW_OPENROAD) eco/eco1/guides.tcl)

$(ECO1_STAMPS)/route.md5: eco/eco1/route.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(ECO1_RESULTS)/eco1_placed.def \
  $(ECO1_RESULTS)/eco1_touched.txt $(ECO1_RESULTS)/eco1_new_cells.txt $(ECO1_RESULTS)/eco1_changed_pins.txt \
  $(ECO1_RESULTS)/eco1_all.guide FORCE
	$(flow_stamp)

# Up to five rounds: a held net that the router's violations name is freed in the next round
ECO1_ROUTE_ROUNDS := 5
$(ECO1_RESULTS)/eco1_route.def $(ECO1_RESULTS)/eco1_route_drc.rpt &: $(ECO1_STAMPS)/route.md5
	@mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	@rm -f $(ECO1_RESULTS)/eco1_route_free.txt
	@for round in $$(seq 1 $(ECO1_ROUTE_ROUNDS)); do \
	  echo "eco1: eco1_route round $$round"; start=$$(date +%s); \
	  env $(ECO1_ENV) $(FLOW_OPENROAD) eco/eco1/route.tcl > $(ECO1_LOGS)/eco1_route_$$round.log 2>&1 || \
	    { tail -n 30 $(ECO1_LOGS)/eco1_route_$$round.log; rm -f $@; exit 1; }; \
	  echo "eco1_route_$$round $$(( $$(date +%s) - start )) s" >> $(ECO1_LOGS)/times.txt; \
	  cp $(ECO1_REPORTS)/eco1_route.txt $(ECO1_REPORTS)/eco1_route_$$round.txt; \
	  grep "^route:" $(ECO1_REPORTS)/eco1_route.txt | tail -n 3; \
	  [ -s $(ECO1_RESULTS)/eco1_route_blocking.txt ] && [ $$round -lt $(ECO1_ROUTE_ROUNDS) ] || break; \
	  cat $(ECO1_RESULTS)/eco1_route_blocking.txt >> $(ECO1_RESULTS)/eco1_route_free.txt; \
	done

$(ECO1_RESULTS)/eco1_patch.def: $(ECO1_RESULTS)/eco1_placed.def $(ECO1_RESULTS)/eco1_route.def \
  $(ECO1_RESULTS)/eco1_route_drc.rpt $(ECO1_RESULTS)/eco1_touched.txt $(ECO1_RESULTS)/eco1_new_cells.txt eco/eco1/splice_def.py
	$(call eco1_step,eco1_splice,$(PYTHON_EXE) eco/eco1/splice_def.py --placed $(ECO1_RESULTS)/eco1_placed.def \
	  --routed $(ECO1_RESULTS)/eco1_route.def --touched $(ECO1_RESULTS)/eco1_touched.txt --out $@ \
	  --report $(ECO1_REPORTS)/eco1_splice.txt --tech-lef $(FLOW_TECH_LEF) --drc $(ECO1_RESULTS)/eco1_route_drc.rpt \
	  --cell-lef $(FLOW_CELL_LEF) --new-cells $(ECO1_RESULTS)/eco1_new_cells.txt)

$(ECO1_STAMPS)/load.md5: eco/eco1/load_def.tcl $(FLOW_LOAD) $(ECO1_RESULTS)/eco1_patch.def $(ECO1_RESULTS)/eco1_placed.odb FORCE
	$(flow_stamp)

$(ECO1_RESULTS)/eco1_patch.odb: $(ECO1_STAMPS)/load.md5
	$(call eco1_step,eco1_load,env $(ECO1_ENV) $(FLOW_OPENROAD) eco/eco1/load_def.tcl)

# Antenna repair runs in a session of its own after each routing stage (antenna.tcl)
$(ECO1_STAMPS)/antenna.md5: eco/eco1/antenna.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(ECO1_RESULTS)/eco1_patch.odb \
  $(ECO1_RESULTS)/eco1_all.guide FORCE
	$(flow_stamp)

$(ECO1_RESULTS)/eco1_antenna.odb: $(ECO1_STAMPS)/antenna.md5
	$(call eco1_step,eco1_antenna,env $(ECO1_ENV) ECO_ANTENNA_IN=eco1_patch.odb ECO_ANTENNA_OUT=eco1_antenna.odb \
	  $(FLOW_OPENROAD) eco/eco1/antenna.tcl)

# REPAIR, FINAL DATABASE AND GDS
# The frozen flow's extraction and final stages run unchanged, with the patched database under the
# name 5_3_route_detail.odb that they read. Its repair stage runs as eco/eco1/repair.tcl, a copy
# without the antenna repair, which crashed the router on this database.
$(ECO1_STAMPS)/5_4_eco.md5: flow/scripts/eco_extract.tcl eco/eco1/repair.tcl eco/eco1/antenna.tcl $(FLOW_LOAD) \
  $(FLOW_RULE_FILES) $(ECO1_RESULTS)/eco1_antenna.odb FORCE
	$(flow_stamp)

# One round of repair on the extracted wires. A second round made the worst setup slack worse
# (+0.190 to -0.597 ns in the flow's timing), since repair sees no parasitics on the nets it makes.
define eco1_repair_round
	ln -sfn $(2) $(ECO1_RESULTS)/5_3_route_detail.odb
	$(call eco1_step,5_4_eco_extract_$(1),env $(ECO1_ENV) $(FLOW_OPENROAD) flow/scripts/eco_extract.tcl)
	$(call eco1_step,5_4_eco_$(1),env $(ECO1_ENV) $(FLOW_OPENROAD) eco/eco1/repair.tcl)
	cp $(ECO1_REPORTS)/5_4_eco.txt $(ECO1_REPORTS)/5_4_eco_$(1).txt
	$(call eco1_step,5_4_eco_antenna_$(1),env $(ECO1_ENV) ECO_ANTENNA_IN=5_4_eco_routed.odb ECO_ANTENNA_OUT=5_4_eco.odb \
	  $(FLOW_OPENROAD) eco/eco1/antenna.tcl)
endef

$(ECO1_RESULTS)/5_4_eco.odb: $(ECO1_STAMPS)/5_4_eco.md5
	$(call eco1_repair_round,round1,eco1_antenna.odb)

$(ECO1_STAMPS)/6_final.md5: flow/scripts/final.tcl flow/checks/clock_report.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) \
  $(ECO1_RESULTS)/5_4_eco.odb FORCE
	$(flow_stamp)

$(ECO1_RESULTS)/6_final.odb: $(ECO1_STAMPS)/6_final.md5
	$(call eco1_step,6_final,env $(ECO1_ENV) $(FLOW_OPENROAD) flow/scripts/final.tcl)

$(ECO1_STAMPS)/6_gds.md5: flow/scripts/gds.py $(ECO1_RESULTS)/6_final.odb FORCE
	$(flow_stamp)

$(ECO1_RESULTS)/6_final.gds: $(ECO1_STAMPS)/6_gds.md5
	$(call eco1_step,6_gds,$(FLOW_KLAYOUT) -rd def=$(ECO1_RESULTS)/6_final.def -rd gds=$@ -r flow/scripts/gds.py)

$(ECO1_REPORTS)/layout.png: $(ECO1_RESULTS)/6_final.gds flow/scripts/layout_image.py
	$(call eco1_step,6_layout,$(FLOW_KLAYOUT) -rd gds=$< -rd png=$@ -r flow/scripts/layout_image.py)

# OWN CHECKS
# The frozen targets run on the ECO's files. -o keeps make from rebuilding the ECO's results with
# the frozen flow's rules.
ECO1_MAKE := $(MAKE) --no-print-directory FLOW_DIR=$(ECO1_FLOW) RTL_FILES="$(ECO1_RTL)" VIEWS_DIR=$(ECO1_DIR)/views \
  SCAN_DIR=$(ECO1_DIR)/scan XPROP_DIR=$(ECO1_DIR)/xprop RESERVED_DRC_DIR=$(ECO1_DIR)/reserved_drc \
  -o $(ECO1_RESULTS)/1_synth.v -o $(ECO1_RESULTS)/6_final.odb -o $(ECO1_RESULTS)/6_final.spef \
  -o $(ECO1_RESULTS)/6_final.gds

eco1-checks: eco1 eco1-xprop $(VIEWS_DIR)/views_check.txt pin-order
	$(ECO1_MAKE) scan-sim xprop-sim compliance reserved-drc views pin-order
	$(MAKE) --no-print-directory -k eco1-delivered eco1-compare eco1-frozen-table

# The reset simulation also runs on the ECO's final netlist
eco1-xprop: XPROP_DIR := $(ECO1_DIR)/xprop
eco1-xprop: SCAN_DIR := $(ECO1_DIR)/scan
eco1-xprop: $(ECO1_RESULTS)/6_final.odb
	$(MAKE) --no-print-directory SCAN_DIR=$(ECO1_DIR)/scan $(ECO1_DIR)/scan/sg13g2_stdcell_qdelay.v
	@mkdir -p $(XPROP_DIR)
	$(call xprop_run,final,$(ECO1_RESULTS)/6_final.v)

# The committed [frozen] table names exactly the cells that this build removed and moved
ECO1_FROZEN_TABLE ?= signoff/mfec_eco1.frozen.toml
eco1-frozen-table: $(ECO1_RESULTS)/6_final.odb $(ECO1_DIFF)/summary.json
	python3 eco/eco1/frozen_table.py --frozen-def $(FLOW_RESULTS)/6_final.def --eco-def $(ECO1_RESULTS)/6_final.def \
	  --summary $(ECO1_DIFF)/summary.json --start $(FLOW_RESULTS)/6_final.odb --out $(ECO1_DIR)/frozen.toml
	@diff -q $(ECO1_DIR)/frozen.toml $(ECO1_FROZEN_TABLE) > /dev/null || { diff $(ECO1_DIR)/frozen.toml \
	  $(ECO1_FROZEN_TABLE) | head -n 20; echo "eco1-frozen-table: FAIL: the committed table differs from this build's"; \
	  exit 1; }
	@echo "eco1-frozen-table: PASS"

# DELIVERED VIEWS
# The views of release 1.1 are those written from the ECO's layout, with the frozen abstract in
# place of the layout's own: the chip's floorplan is built on it, and the comparison below shows
# that it covers the ECO's layout. The views check runs again on them as delivered.
ECO1_DELIVERED := $(ECO1_DIR)/delivered
ECO1_DELIVERED_FILES := $(filter-out $(VIEWS_DIR)/mfec.lef,$(VIEWS_FILES))

eco1-delivered:
	rm -rf $(ECO1_DELIVERED)
	mkdir -p $(ECO1_DELIVERED)
	cp $(patsubst $(VIEWS_DIR)/%,$(ECO1_DIR)/views/%,$(ECO1_DELIVERED_FILES)) $(ECO1_DELIVERED)/
	cp $(VIEWS_DIR)/mfec.lef $(ECO1_DELIVERED)/mfec.lef
	$(ECO1_MAKE) views-check VIEWS_DIR=$(ECO1_DELIVERED)

# The delivered abstract is the frozen one and covers the ECO's layout, and the pin order is equal
eco1-compare:
	$(PYTHON_EXE) eco/eco1/compare_views.py --frozen-lef $(VIEWS_DIR)/mfec.lef --eco-lef $(ECO1_DIR)/views/mfec.lef \
	  --delivered-lef $(ECO1_DELIVERED)/mfec.lef \
	  --frozen-pins $(FLOW_REPORTS)/pin_order.rst --eco-pins $(ECO1_REPORTS)/pin_order.rst \
	  --report $(ECO1_REPORTS)/views_compare.txt


# The cut-point proof of the netlist difference, the comparison and the table check, each on
# planted inputs
eco1-check-faults: $(VIEWS_DIR)/mfec.lef $(FLOW_REPORTS)/pin_order.rst
	LIBERTY=$(FLOW_SLOW_LIB) python3 eco/eco1/test_netlist_patch.py
	PYTHON_EXE=$(PYTHON_EXE) FLOW_TECH_LEF=$(FLOW_TECH_LEF) FLOW_CELL_LEF=$(FLOW_CELL_LEF) eco/eco1/check_faults.sh $(VIEWS_DIR)/mfec.lef $(FLOW_REPORTS)/pin_order.rst $(ECO1_RESULTS) \
	  $(ECO1_DIR)/check_faults

endif
