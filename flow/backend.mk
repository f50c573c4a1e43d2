# BACK END
FLOW_BUILD ?= $(BUILD)/$(DESIGN)
FLOW_SDC ?= constraints/mtr_func.sdc
FLOW_ENV ?= FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(THREADS)
GDS_PYTHON ?= python3

BACKEND_SETTINGS := flow/config.tcl flow/common.tcl
BACKEND_CONSTRAINTS := $(wildcard $(dir $(FLOW_SDC))*.sdc) /opt/signoff/sdc.tcl
BACKEND_STAGES := cts route final

BACKEND_SCRIPT_cts := cts
BACKEND_SCRIPT_route := route
BACKEND_SCRIPT_final := finish
BACKEND_OUTPUT_cts := cts
BACKEND_OUTPUT_route := route
BACKEND_OUTPUT_final := final
BACKEND_EXTRA_route := flow/route_repair.tcl
BACKEND_PREVIOUS_cts := place
BACKEND_PREVIOUS_route := cts
BACKEND_PREVIOUS_final := route
BACKEND_OUTPUT_place := placed

# KIT VIEWS FOR THE GDS
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
GDS_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(SRAM_VIEWS)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
GDS_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_256x48_c2_bm_bist.gds
GDS_TECH := $(PLATFORM_DIR)/sg13g2.lyt $(PLATFORM_DIR)/sg13g2.map
GDS_ARGS = --top mtr_top --tech $(PLATFORM_DIR)/sg13g2.lyt --map $(PLATFORM_DIR)/sg13g2.map \
  $(addprefix --lef ,$(GDS_LEF)) $(addprefix --gds ,$(GDS_CELLS))

.PHONY: cts route final gds views eco image-routed backend_force
backend_force:

# STAGES
# As in the front of the flow, a stage's stamp holds the hash of its inputs and of the
# previous stage's stamp, and is rewritten only when that text changes. A stage that
# fails its checks still writes its files for inspection, so its .odb is removed to
# keep the next stage from taking it.
define backend_stage
$(FLOW_BUILD)/$(1)/inputs.sha256: $(FLOW_BUILD)/$(BACKEND_PREVIOUS_$(1))/inputs.sha256 \
    flow/$(BACKEND_SCRIPT_$(1)).tcl $(BACKEND_EXTRA_$(1)) $(BACKEND_SETTINGS) $(BACKEND_CONSTRAINTS) \
    backend_force
	@mkdir -p $$(@D)
	@{ $$(PNR) -version; $(if $(FLOW_VARS),echo "$(FLOW_VARS)";) sha256sum $$(filter-out backend_force,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/$(BACKEND_OUTPUT_$(1)).odb: $(FLOW_BUILD)/$(1)/inputs.sha256 \
    | $(FLOW_BUILD)/$(BACKEND_PREVIOUS_$(1))/$(BACKEND_OUTPUT_$(BACKEND_PREVIOUS_$(1))).odb
	@test -n "$$(PNR)" || { echo "PNR is not set: the tools' make include defines it"; exit 1; }
	set -o pipefail; $(FLOW_ENV) $$(PNR) -exit flow/$(BACKEND_SCRIPT_$(1)).tcl 2>&1 \
	  | tee $(FLOW_BUILD)/$(1)/$(1).log || { rm -f $$@; exit 1; }

$(FLOW_BUILD)/$(1)/$(BACKEND_OUTPUT_$(1)).def: $(FLOW_BUILD)/$(1)/$(BACKEND_OUTPUT_$(1)).odb

$(1): $(FLOW_BUILD)/$(1)/$(BACKEND_OUTPUT_$(1)).odb
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))

# GDS
# The rules of the GDS and the views are written once for a layout folder, so that an ECO's
# layout gets the same views as the layout it changes.
define gds_rules
$(1)/final/gds_inputs.sha256: $(1)/final/inputs.sha256 flow/gds.py \
    $(GDS_LEF) $(GDS_CELLS) $(GDS_TECH) backend_force
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out backend_force,$$^) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/final/final.gds: $(1)/final/gds_inputs.sha256 | $(1)/final/final.def
	set -o pipefail; $(GDS_PYTHON) flow/gds.py --def $(1)/final/final.def $(GDS_ARGS) \
	  --output $$@ 2>&1 | tee $(1)/final/gds.log
endef
$(eval $(call gds_rules,$(FLOW_BUILD)))

gds: $(FLOW_BUILD)/final/final.gds

# PICTURE OF THE ROUTED BLOCK
IMAGE_ROUTED ?= doc/layout_routed.png
image-routed: $(FLOW_BUILD)/final/final.def
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) FLOW_IMAGE_DEF=$< \
	  FLOW_IMAGE=$(IMAGE_ROUTED) FLOW_IMAGE_WIDTH=640 openroad -no_init -exit flow/image.tcl

# HAND-OFF VIEWS
# Each corner's timing view and each mode's constraints are written in a session of
# their own. The views folder holds only what the chip team takes; stamps, logs and
# working copies go beside it.
VIEWS_SESSIONS := netlist func shift bist slow typ fast
VIEWS_OUTPUT_netlist := mtr.v
VIEWS_OUTPUT_func := mtr_func.sdc
VIEWS_OUTPUT_shift := mtr_shift.sdc
VIEWS_OUTPUT_bist := mtr_bist.sdc
VIEWS_OUTPUT_slow := mtr_slow.lib
VIEWS_OUTPUT_typ := mtr_typ.lib
VIEWS_OUTPUT_fast := mtr_fast.lib
views_files = $(foreach session,$(VIEWS_SESSIONS),$(1)/views/$(VIEWS_OUTPUT_$(session))) $(1)/views/mtr.gds

define views_session
$(1)/views/$(VIEWS_OUTPUT_$(2)): $(1)/views_work/inputs.sha256 | $(1)/final/final.odb
	@mkdir -p $(1)/views
	set -o pipefail; $(FLOW_VARS) VIEWS_CORNER=$(2) VIEWS_DIR=$(1)/views VIEWS_WORK=$(1)/views_work \
	  VIEWS_TIMER_HOOK=$(VIEWS_TIMER_HOOK) FLOW_BUILD=$(1) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(THREADS) \
	  $$(PNR) -exit flow/views.tcl 2>&1 | tee $(1)/views_work/$(2).log

endef

# OpenROAD extracts the parasitics from the final DEF as sign-off does, and the timing
# views read them.
define views_rules
$(1)/views_work/inputs.sha256: $(1)/final/inputs.sha256 flow/views.tcl flow/sdc_derates.tcl \
    $(VIEWS_TIMER_HOOK) $(BACKEND_SETTINGS) $(BACKEND_CONSTRAINTS) backend_force
	@mkdir -p $$(@D)
	@{ $$(PNR) -version; $(if $(FLOW_VARS),echo "$(FLOW_VARS)";) sha256sum $$(filter-out backend_force,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1)/views/mtr_slow.spef: $(1)/views_work/inputs.sha256 flow/extract.tcl | $(1)/final/final.def
	@mkdir -p $(1)/views
	set -o pipefail; $(FLOW_VARS) VIEWS_DIR=$(1)/views FLOW_BUILD=$(1) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(THREADS) \
	  openroad -no_init -exit flow/extract.tcl 2>&1 | tee $(1)/views_work/extract.log
$(1)/views/mtr_typ.spef $(1)/views/mtr_fast.spef: $(1)/views/mtr_slow.spef

$(foreach corner,slow typ fast,$(1)/views/mtr_$(corner).lib): $(1)/views/mtr_slow.spef

$(foreach session,$(VIEWS_SESSIONS),$(call views_session,$(1),$(session)))

$(1)/views/mtr.gds: $(1)/final/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call views_rules,$(FLOW_BUILD)))

views: $(call views_files,$(FLOW_BUILD))

# TIMING ECO
# A round on the final layout, against sign-off's own parasitics once a sign-off run
# has left them.
ECO_SPEF_DIR ?= $(BUILD)/signoff/$(DESIGN)/parasitics
ECO_SPEF := $(wildcard $(ECO_SPEF_DIR)/*.spef)

$(FLOW_BUILD)/eco/inputs.sha256: $(FLOW_BUILD)/final/inputs.sha256 flow/eco.tcl \
    $(BACKEND_SETTINGS) $(BACKEND_CONSTRAINTS) $(ECO_SPEF) backend_force
	@mkdir -p $(@D)
	@{ $(PNR) -version; sha256sum $(filter-out backend_force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/eco/eco.odb: $(FLOW_BUILD)/eco/inputs.sha256 | $(FLOW_BUILD)/final/final.odb
	set -o pipefail; ECO_SPEF_DIR=$(ECO_SPEF_DIR) $(FLOW_ENV) \
	  $(PNR) -exit flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/eco/eco.log || { rm -f $@; exit 1; }

$(FLOW_BUILD)/eco/eco.gds: $(FLOW_BUILD)/eco/eco.odb $(FLOW_BUILD)/final/gds_inputs.sha256
	set -o pipefail; $(GDS_PYTHON) flow/gds.py --def $(FLOW_BUILD)/eco/eco.def $(GDS_ARGS) \
	  --output $@ 2>&1 | tee $(FLOW_BUILD)/eco/gds.log

eco: $(FLOW_BUILD)/eco/eco.gds
