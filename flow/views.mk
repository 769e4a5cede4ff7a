# HAND-OFF VIEWS
# The views are checked as an integrator would read them, and the target passes only on a check
# report that ends in PASS.
.PHONY: views views-check

VIEWS_DIR ?= build/views
VIEWS_STAMPS := $(VIEWS_DIR)/stamps
VIEWS_LOGS := $(VIEWS_DIR)/logs
VIEWS_DB := $(FLOW_RESULTS)/6_final.odb
VIEWS_SPEF := $(FLOW_RESULTS)/6_final.spef
VIEWS_GDS := $(FLOW_RESULTS)/6_final.gds
VIEWS_THREADS := 4
VIEWS_OPENROAD := openroad -no_init -threads $(VIEWS_THREADS) -exit
VIEWS_CORNERS := slow typical fast
VIEWS_SCRIPTS := flow/views/views.tcl $(FLOW_SETTINGS)
PYTHON_EXE ?= python3
export VIEWS_DIR VIEWS_DB VIEWS_SPEF

# The models come from the same timer and parasitics as the flat block, so they should agree
# with it to within a picosecond or two. 20 ps is less than half the hold uncertainty, and a
# model from the wrong corner, with the clock's driving cell or without parasitics is off by
# far more.
VIEWS_TOLERANCE_PS := 20

VIEWS_MODES := func shift func150
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LIBERTY := $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_DIR)/mfec_$(mode)_$(corner)_early.lib $(VIEWS_DIR)/mfec_$(mode)_$(corner)_late.lib))
VIEWS_NETLISTS := $(VIEWS_DIR)/mfec.v $(VIEWS_DIR)/mfec_physical.v $(VIEWS_DIR)/mfec_lvs.v
VIEWS_FILES := $(VIEWS_DIR)/mfec.gds $(VIEWS_DIR)/mfec.lef $(VIEWS_DIR)/mfec.spef $(VIEWS_NETLISTS) $(VIEWS_LIBERTY) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/mfec_$(mode).sdc)

# Each mode's SDC sources the shared files (ports, bounds), so it depends on every constraint
# file that is no mode's own
VIEWS_MODE_SDC := $(foreach mode,$(VIEWS_MODES),constraints/mfec_$(mode).sdc)
VIEWS_SHARED_SDC := $(filter-out $(VIEWS_MODE_SDC),$(wildcard constraints/*.sdc))

# The shift model leaves the scan enable and the test mode free, so that it times them
VIEWS_FREE_func :=
VIEWS_FREE_shift := scan_en scan_mode
VIEWS_FREE_func150 :=

define views_step
@mkdir -p $(VIEWS_LOGS)
@echo "views: $(1)"
@$(2) > $(VIEWS_LOGS)/$(1).log 2>&1 || { tail -n 30 $(VIEWS_LOGS)/$(1).log; rm -f $@; exit 1; }
@grep "^views:" $(VIEWS_LOGS)/$(1).log; true
endef

views: $(VIEWS_DIR)/views_check.txt

# LAYOUT
$(VIEWS_DIR)/mfec.gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT, PARASITICS AND NETLISTS
$(VIEWS_STAMPS)/abstract.md5: flow/views/write_views.tcl $(VIEWS_SCRIPTS) $(VIEWS_DB) $(VIEWS_SPEF) FORCE
	$(flow_stamp)

$(VIEWS_WORK)/mfec_full.lef $(VIEWS_DIR)/mfec.spef $(VIEWS_NETLISTS) &: $(VIEWS_STAMPS)/abstract.md5
	$(call views_step,abstract,$(VIEWS_OPENROAD) flow/views/write_views.tcl)

# The full abstract draws Metal1 to Metal4 shape by shape. The hand-off abstract covers those
# layers except at the signal pins and keeps Metal5 to TopMetal1 as drawn. Spacings come from
# the kit's technology LEF and the Via4 and TopVia1 cuts from the layout.
VIEWS_KIT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
VIEWS_COMPACT := $(PYTHON_EXE) flow/views/write_abstract.py --full $(VIEWS_WORK)/mfec_full.lef --gds $(VIEWS_GDS) \
  --tech-lef $(VIEWS_KIT_TECH_LEF) --rules $(FLOW_RULES) --out $(VIEWS_DIR)/mfec.lef

$(VIEWS_DIR)/mfec.lef: $(VIEWS_WORK)/mfec_full.lef $(VIEWS_GDS) flow/views/write_abstract.py flow/rules/kit.py \
  $(FLOW_RULES)/reserved.tcl $(FLOW_RULES)/layers.tcl
	$(call views_step,abstract_compact,$(VIEWS_COMPACT))

# CONSTRAINTS
# The sign-off's budgets count from the register nearest the mean clock arrival at each corner.
# The delivered SDCs name one register for every corner instead, chosen from these tables.
define views_clock_rules
$(VIEWS_STAMPS)/clock_$(1)_$(2).md5: flow/views/clock_reference.tcl $(VIEWS_SCRIPTS) constraints/mfec_$(1).sdc \
  $(VIEWS_SHARED_SDC) $(VIEWS_DB) $(VIEWS_SPEF) FORCE
	$$(flow_stamp)

$(VIEWS_WORK)/clock_$(1)_$(2).txt: $(VIEWS_STAMPS)/clock_$(1)_$(2).md5
	@mkdir -p $$(@D)
	$$(call views_step,clock_$(1)_$(2),env VIEWS_CORNER=$(2) VIEWS_SDC=constraints/mfec_$(1).sdc VIEWS_TABLE=$$@ \
	  $(VIEWS_OPENROAD) flow/views/clock_reference.tcl)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_clock_rules,$(mode),$(corner)))))

$(VIEWS_DIR)/mfec_%.sdc: constraints/mfec_%.sdc $(VIEWS_SHARED_SDC) flow/views/write_sdc.py \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/clock_%_$(corner).txt)
	@mkdir -p $(@D)
	python3 flow/views/write_sdc.py --sdc $< --out $@ --reference $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/clock_$*_$(corner).txt)

$(VIEWS_WORK)/mfec_%_model.sdc: constraints/mfec_%.sdc $(VIEWS_SHARED_SDC) flow/views/write_sdc.py
	@mkdir -p $(@D)
	python3 flow/views/write_sdc.py --sdc $< --out $@ --undriven $(if $(VIEWS_FREE_$*),--free $(VIEWS_FREE_$*))

# TIMING MODELS
# write_timing_model gives the base model of each mode and corner, and write_models.py the early
# and late libraries with the derated figures of the same session.
define views_model_rules
$(VIEWS_STAMPS)/model_$(1)_$(2).md5: flow/views/write_liberty.tcl $(VIEWS_SCRIPTS) $(VIEWS_WORK)/mfec_$(1)_model.sdc \
  $(VIEWS_DB) $(VIEWS_SPEF) FORCE
	$$(flow_stamp)

$(VIEWS_WORK)/base_$(1)_$(2).lib $(VIEWS_WORK)/figures_$(1)_$(2).txt &: $(VIEWS_STAMPS)/model_$(1)_$(2).md5
	@mkdir -p $(VIEWS_WORK)
	$$(call views_step,model_$(1)_$(2),env VIEWS_MODE=$(1) VIEWS_CORNER=$(2) VIEWS_MODEL_SDC=$(VIEWS_WORK)/mfec_$(1)_model.sdc \
	  VIEWS_BASE=$(VIEWS_WORK)/base_$(1)_$(2).lib VIEWS_TABLE=$(VIEWS_WORK)/figures_$(1)_$(2).txt \
	  $(VIEWS_OPENROAD) flow/views/write_liberty.tcl)

$(VIEWS_DIR)/mfec_$(1)_$(2)_early.lib $(VIEWS_DIR)/mfec_$(1)_$(2)_late.lib &: $(VIEWS_WORK)/base_$(1)_$(2).lib \
  $(VIEWS_WORK)/figures_$(1)_$(2).txt $(VIEWS_WORK)/mfec_$(1)_model.sdc flow/views/write_models.py
	$$(call views_step,models_$(1)_$(2),python3 flow/views/write_models.py --base $(VIEWS_WORK)/base_$(1)_$(2).lib \
	  --figures $(VIEWS_WORK)/figures_$(1)_$(2).txt --sdc $(VIEWS_WORK)/mfec_$(1)_model.sdc --name mfec_$(1)_$(2) \
	  --early $(VIEWS_DIR)/mfec_$(1)_$(2)_early.lib --late $(VIEWS_DIR)/mfec_$(1)_$(2)_late.lib)
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_model_rules,$(mode),$(corner)))))

# CHECK
# VIEWS_CHECK_PARTS runs part of the check, as the planted faults do; only all four parts give PASS.
VIEWS_CHECK_PARTS ?= lef gds sdc models

define views_check
@mkdir -p $(VIEWS_LOGS)
@rm -f $(VIEWS_DIR)/views_check.txt
@echo "views: check"
@$(PYTHON_EXE) flow/views/check_views.py --views $(VIEWS_DIR) --db $(VIEWS_DB) \
  --tech-lef $(FLOW_TECH_LEF) --rules $(FLOW_RULES) --modes $(VIEWS_MODES) \
  $(foreach mode,$(VIEWS_MODES),--free $(mode):$(subst $(views_space),$(comma),$(strip $(VIEWS_FREE_$(mode))))) \
  --corners $(VIEWS_CORNERS) --tolerance-ps $(VIEWS_TOLERANCE_PS) --threads $(VIEWS_THREADS) --parts $(VIEWS_CHECK_PARTS) \
  --report $(VIEWS_DIR)/views_check.txt > $(VIEWS_LOGS)/check.log 2>&1; status=$$?; \
  touch $(VIEWS_DIR)/views_check.txt; cat $(VIEWS_DIR)/views_check.txt; \
  grep -q "^views check:" $(VIEWS_DIR)/views_check.txt || tail -n 20 $(VIEWS_LOGS)/check.log; \
  if [ $$status -ne 0 ] || ! grep -q "^views check: PASS" $(VIEWS_DIR)/views_check.txt; then \
    rm -f $(VIEWS_DIR)/views_check.txt; echo "views-check: failed, see $(VIEWS_LOGS)/check.log"; exit 1; fi
endef
comma := ,
views_empty :=
views_space := $(views_empty) $(views_empty)

VIEWS_CHECK_INPUTS := $(VIEWS_FILES) flow/views/check_views.py flow/views/check_gds.py flow/views/flat_ports.tcl \
  flow/views/macro_ports.tcl flow/views/port_slacks.tcl flow/views/write_sdc.py $(VIEWS_SCRIPTS) $(VIEWS_DB) \
  $(FLOW_RULES)/reserved.tcl $(FLOW_RULES)/layers.tcl $(VIEWS_MODE_SDC) $(VIEWS_SHARED_SDC)

$(VIEWS_DIR)/views_check.txt: $(VIEWS_CHECK_INPUTS)
	$(views_check)

# The views as they stand, without rebuilding any of them, as the planted faults need
views-check:
	$(views_check)
