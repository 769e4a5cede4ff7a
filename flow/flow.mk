# PATHS
FLOW_DIR ?= build/flow
FLOW_RESULTS := $(FLOW_DIR)/results
FLOW_REPORTS := $(FLOW_DIR)/reports
FLOW_LOGS := $(FLOW_DIR)/logs
FLOW_RULES := $(FLOW_DIR)/rules
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_SDC ?= constraints/mfec_func150.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_TECH_LEF := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef
FLOW_CELL_LEF := $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
FLOW_SLOW_LIB := $(FLOW_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
export FLOW_RESULTS FLOW_REPORTS FLOW_RULES FLOW_SDC RTL_FILES

FLOW_THREADS := 8
FLOW_OPENROAD := openroad -no_init -threads $(FLOW_THREADS) -exit
FLOW_YOSYS := yosys -q
FLOW_KLAYOUT := klayout -b -zz
FLOW_SETTINGS := flow/scripts/settings.tcl
FLOW_CONSTRAINTS := $(wildcard constraints/*.sdc)
FLOW_LOAD := flow/scripts/load.tcl $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
FLOW_RULE_FILES := $(FLOW_RULES)/reserved.tcl $(FLOW_RULES)/tracks.tcl $(FLOW_RULES)/padding.tcl $(FLOW_RULES)/layers.tcl

.PHONY: all synth floorplan pdn place place-check route-estimate cts route eco gds flow-rules flow-check FORCE

all: gds

# Each step runs one script into its log, adds its run time to logs/times.txt and stops the
# build, with the log's end, if it fails
define flow_step
@mkdir -p $(FLOW_RESULTS) $(FLOW_REPORTS) $(FLOW_LOGS)
@echo "flow: $(1)"
@start=$$(date +%s); $(2) > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -n 30 $(FLOW_LOGS)/$(1).log; rm -f $@; exit 1; }; \
  echo "$(1) $$(( $$(date +%s) - start )) s" >> $(FLOW_LOGS)/times.txt
endef

# A stage waits on a stamp that holds the md5 sums of its inputs. The stamp is rewritten only
# when a sum changes, so a stage reruns when the content of an input changes, not its date.
define flow_stamp
@mkdir -p $(@D)
@md5sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# RULES
flow-rules: $(FLOW_RULE_FILES)

$(FLOW_STAMPS)/rules_tracks.md5: flow/rules/tracks.py flow/rules/layers.py flow/rules/kit.py $(FLOW_TECH_LEF) $(FLOW_CELL_LEF) FORCE
	$(flow_stamp)

$(FLOW_RULES)/reserved.tcl $(FLOW_RULES)/tracks.tcl &: $(FLOW_STAMPS)/rules_tracks.md5
	@mkdir -p $(FLOW_RULES)
	python3 flow/rules/tracks.py --tech-lef $(FLOW_TECH_LEF) --cell-lef $(FLOW_CELL_LEF) \
	  --settings $(FLOW_RULES)/reserved.tcl --tcl $(FLOW_RULES)/tracks.tcl --json $(FLOW_RULES)/tracks.json

$(FLOW_STAMPS)/rules_padding.md5: flow/rules/padding.py flow/rules/kit.py $(FLOW_CELL_LEF) $(FLOW_SLOW_LIB) FORCE
	$(flow_stamp)

$(FLOW_RULES)/padding.tcl: $(FLOW_STAMPS)/rules_padding.md5
	@mkdir -p $(FLOW_RULES)
	python3 flow/rules/padding.py --cell-lef $(FLOW_CELL_LEF) --liberty $(FLOW_SLOW_LIB) --tcl $@

$(FLOW_STAMPS)/rules_layers.md5: flow/rules/layers.py flow/rules/kit.py $(FLOW_TECH_LEF) FORCE
	$(flow_stamp)

$(FLOW_RULES)/layers.tcl: $(FLOW_STAMPS)/rules_layers.md5
	@mkdir -p $(FLOW_RULES)
	python3 flow/rules/layers.py --tech-lef $(FLOW_TECH_LEF) --tcl $@

# SYNTHESIS
synth: $(FLOW_RESULTS)/1_synth.v

$(FLOW_STAMPS)/1_synth.md5: flow/scripts/synth.tcl flow/scripts/synth.abc $(FLOW_SETTINGS) $(RTL_FILES) FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/1_synth.v: $(FLOW_STAMPS)/1_synth.md5
	$(call flow_step,1_synth,$(FLOW_YOSYS) -l $(FLOW_LOGS)/1_synth.yosys.log -c flow/scripts/synth.tcl)

# FLOORPLAN
floorplan: $(FLOW_RESULTS)/2_2_scan.odb

$(FLOW_STAMPS)/2_1_floorplan.md5: flow/scripts/floorplan.tcl $(FLOW_RESULTS)/1_synth.v $(FLOW_RULE_FILES) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/2_1_floorplan.odb: $(FLOW_STAMPS)/2_1_floorplan.md5
	$(call flow_step,2_1_floorplan,$(FLOW_OPENROAD) flow/scripts/floorplan.tcl)

$(FLOW_STAMPS)/2_2_scan.md5: flow/scripts/scan.tcl $(FLOW_SETTINGS) $(FLOW_RESULTS)/2_1_floorplan.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/2_2_scan.odb: $(FLOW_STAMPS)/2_2_scan.md5
	$(call flow_step,2_2_scan,$(FLOW_OPENROAD) flow/scripts/scan.tcl)

# POWER GRID
pdn: $(FLOW_RESULTS)/2_3_pdn.odb

$(FLOW_STAMPS)/2_3_pdn.md5: flow/scripts/pdn.tcl $(FLOW_SETTINGS) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/2_2_scan.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/2_3_pdn.odb: $(FLOW_STAMPS)/2_3_pdn.md5
	$(call flow_step,2_3_pdn,$(FLOW_OPENROAD) flow/scripts/pdn.tcl)

# PLACEMENT
# The placed design counts only once the checks that CI needs have passed on it
place: $(FLOW_RESULTS)/3_4_place_detail.odb $(FLOW_REPORTS)/3_4_place_check.txt

$(FLOW_STAMPS)/3_1_place_global.md5: flow/scripts/place_global.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/2_3_pdn.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/3_1_place_global.odb: $(FLOW_STAMPS)/3_1_place_global.md5
	$(call flow_step,3_1_place_global,$(FLOW_OPENROAD) flow/scripts/place_global.tcl)

$(FLOW_STAMPS)/3_2_scan_stitch.md5: flow/scripts/scan_stitch.tcl $(FLOW_LOAD) $(FLOW_RESULTS)/3_1_place_global.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/3_2_scan_stitch.odb: $(FLOW_STAMPS)/3_2_scan_stitch.md5
	$(call flow_step,3_2_scan_stitch,$(FLOW_OPENROAD) flow/scripts/scan_stitch.tcl)

$(FLOW_STAMPS)/3_3_resize.md5: flow/scripts/resize.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/3_2_scan_stitch.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/3_3_resize.odb: $(FLOW_STAMPS)/3_3_resize.md5
	$(call flow_step,3_3_resize,$(FLOW_OPENROAD) flow/scripts/resize.tcl)

$(FLOW_STAMPS)/3_4_place_detail.md5: flow/scripts/place_detail.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/3_3_resize.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/3_4_place_detail.odb: $(FLOW_STAMPS)/3_4_place_detail.md5
	$(call flow_step,3_4_place_detail,$(FLOW_OPENROAD) flow/scripts/place_detail.tcl)

# Unconstrained endpoints and names that match nothing in each mode, illegal macros and loose
# supplies each fail the build
place-check: $(FLOW_REPORTS)/3_4_place_check.txt

$(FLOW_STAMPS)/3_4_place_check.md5: flow/checks/place_check.tcl $(FLOW_SETTINGS) $(FLOW_RULE_FILES) $(FLOW_CONSTRAINTS) $(FLOW_RESULTS)/3_4_place_detail.odb FORCE
	$(flow_stamp)

$(FLOW_REPORTS)/3_4_place_check.txt: $(FLOW_STAMPS)/3_4_place_check.md5
	$(call flow_step,3_4_place_check_func,env CHECK_DB=$(FLOW_RESULTS)/3_4_place_detail.odb CHECK_SDC=constraints/mfec_func.sdc $(FLOW_OPENROAD) flow/checks/place_check.tcl)
	$(call flow_step,3_4_place_check_shift,env CHECK_DB=$(FLOW_RESULTS)/3_4_place_detail.odb CHECK_SDC=constraints/mfec_shift.sdc $(FLOW_OPENROAD) flow/checks/place_check.tcl)
	$(call flow_step,3_4_place_check_func150,env CHECK_DB=$(FLOW_RESULTS)/3_4_place_detail.odb CHECK_SDC=constraints/mfec_func150.sdc $(FLOW_OPENROAD) flow/checks/place_check.tcl)
	@grep -h "^place check" $(FLOW_LOGS)/3_4_place_check_func.log $(FLOW_LOGS)/3_4_place_check_shift.log \
	  $(FLOW_LOGS)/3_4_place_check_func150.log > $@

route-estimate: $(FLOW_REPORTS)/3_5_congestion.txt

$(FLOW_STAMPS)/3_5_route_estimate.md5: flow/scripts/route_estimate.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/3_4_place_detail.odb FORCE
	$(flow_stamp)

$(FLOW_REPORTS)/3_5_congestion.txt: $(FLOW_STAMPS)/3_5_route_estimate.md5
	$(call flow_step,3_5_route_estimate,$(FLOW_OPENROAD) flow/scripts/route_estimate.tcl)

# CLOCK TREE
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_STAMPS)/4_cts.md5: flow/scripts/cts.tcl flow/scripts/spares.tcl flow/checks/clock_report.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/3_4_place_detail.odb $(FLOW_REPORTS)/3_4_place_check.txt FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/4_cts.md5
	$(call flow_step,4_cts,$(FLOW_OPENROAD) flow/scripts/cts.tcl)

# ROUTING
route: $(FLOW_RESULTS)/6_final.odb

$(FLOW_STAMPS)/5_1_route_global.md5: flow/scripts/route_global.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/4_cts.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/5_1_route_global.odb: $(FLOW_STAMPS)/5_1_route_global.md5
	$(call flow_step,5_1_route_global,$(FLOW_OPENROAD) flow/scripts/route_global.tcl)

$(FLOW_STAMPS)/5_2_route_trunks.md5: flow/scripts/route_trunks.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/5_1_route_global.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/5_2_route_trunks.odb: $(FLOW_STAMPS)/5_2_route_trunks.md5
	$(call flow_step,5_2_route_trunks,$(FLOW_OPENROAD) flow/scripts/route_trunks.tcl)

$(FLOW_STAMPS)/5_3_route_trunks_detail.md5: flow/scripts/route_trunks_detail.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/5_2_route_trunks.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/5_3_route_trunks_detail.odb: $(FLOW_STAMPS)/5_3_route_trunks_detail.md5
	$(call flow_step,5_3_route_trunks_detail,$(FLOW_OPENROAD) flow/scripts/route_trunks_detail.tcl)

# The second session writes 5_3_route_detail.odb and the third rewrites it with the trunks
# routed again, so both run in one rule
$(FLOW_STAMPS)/5_3_route_detail.md5: flow/scripts/route_detail.tcl flow/scripts/route_trunks_again.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/5_3_route_trunks_detail.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/5_3_route_detail.odb: $(FLOW_STAMPS)/5_3_route_detail.md5
	$(call flow_step,5_3_route_detail,$(FLOW_OPENROAD) flow/scripts/route_detail.tcl)
	$(call flow_step,5_3_route_trunks_again,$(FLOW_OPENROAD) flow/scripts/route_trunks_again.tcl)

eco: $(FLOW_RESULTS)/5_4_eco.odb

# ECO
# Repair on extracted parasitics of the routed database, with only the touched nets routed again,
# then the antennas, then any fanout that the antenna diodes put over its limit
$(FLOW_STAMPS)/5_4_eco.md5: flow/scripts/eco_extract.tcl flow/scripts/eco.tcl flow/scripts/eco_antenna.tcl \
  flow/scripts/eco_fanout.tcl flow/scripts/eco_route.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/5_3_route_detail.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/5_4_eco.odb: $(FLOW_STAMPS)/5_4_eco.md5
	$(call flow_step,5_4_eco_extract,$(FLOW_OPENROAD) flow/scripts/eco_extract.tcl)
	$(call flow_step,5_4_eco,$(FLOW_OPENROAD) flow/scripts/eco.tcl)
	$(call flow_step,5_4_eco_antenna,$(FLOW_OPENROAD) flow/scripts/eco_antenna.tcl)
	$(call flow_step,5_4_eco_fanout,$(FLOW_OPENROAD) flow/scripts/eco_fanout.tcl)

$(FLOW_STAMPS)/6_final.md5: flow/scripts/final.tcl flow/checks/clock_report.tcl $(FLOW_LOAD) $(FLOW_RULE_FILES) $(FLOW_RESULTS)/5_4_eco.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/6_final.odb: $(FLOW_STAMPS)/6_final.md5
	$(call flow_step,6_final,$(FLOW_OPENROAD) flow/scripts/final.tcl)

# GDS
gds: $(FLOW_RESULTS)/6_final.gds $(FLOW_REPORTS)/layout.png

$(FLOW_STAMPS)/6_gds.md5: flow/scripts/gds.py $(FLOW_RESULTS)/6_final.odb FORCE
	$(flow_stamp)

$(FLOW_RESULTS)/6_final.gds: $(FLOW_STAMPS)/6_gds.md5
	$(call flow_step,6_gds,$(FLOW_KLAYOUT) -rd def=$(FLOW_RESULTS)/6_final.def -rd gds=$@ -r flow/scripts/gds.py)

$(FLOW_STAMPS)/6_layout.md5: flow/scripts/layout_image.py $(FLOW_RESULTS)/6_final.gds FORCE
	$(flow_stamp)

$(FLOW_REPORTS)/layout.png: $(FLOW_STAMPS)/6_layout.md5
	$(call flow_step,6_layout,$(FLOW_KLAYOUT) -rd gds=$(FLOW_RESULTS)/6_final.gds -rd png=$@ -r flow/scripts/layout_image.py)

# CHECKS
flow-check: $(FLOW_RESULTS)/3_4_place_detail.odb flow/checks/floorplan_check.tcl
	CHECK_DB=$< $(FLOW_OPENROAD) flow/checks/floorplan_check.tcl
