# LAYOUT
FLOW_BUILD ?= $(BUILD)/$(DESIGN)
FLOW_NETLIST ?= $(BUILD)/$(DESIGN)/synth/mtr.v
FLOW_SDC ?= constraints/mtr_func.sdc
FLOW_STAGES := floorplan macros pins scan_swap pdn place
FLOW_SETTINGS := flow/config.tcl flow/common.tcl
FLOW_OUTPUT_floorplan := floorplan
FLOW_OUTPUT_macros := macros
FLOW_OUTPUT_pins := pins
FLOW_OUTPUT_scan_swap := scan_swap
FLOW_OUTPUT_pdn := pdn
FLOW_OUTPUT_place := placed
FLOW_CONSTRAINTS := $(wildcard $(dir $(FLOW_SDC))*.sdc)
FLOW_INPUTS_floorplan := $(FLOW_NETLIST) $(FLOW_CONSTRAINTS)
FLOW_INPUTS_macros := $(FLOW_BUILD)/floorplan/inputs.sha256
FLOW_INPUTS_pins := $(FLOW_BUILD)/macros/inputs.sha256
FLOW_INPUTS_scan_swap := $(FLOW_BUILD)/pins/inputs.sha256
FLOW_INPUTS_pdn := $(FLOW_BUILD)/scan_swap/inputs.sha256
FLOW_INPUTS_place := $(FLOW_BUILD)/pdn/inputs.sha256 $(FLOW_CONSTRAINTS) flow/scan_stitch.tcl flow/spares.tcl flow/reset_tree.tcl
FLOW_PREVIOUS_macros := floorplan
FLOW_PREVIOUS_pins := macros
FLOW_PREVIOUS_scan_swap := pins
FLOW_PREVIOUS_pdn := scan_swap
FLOW_PREVIOUS_place := pdn
# A speed grade's settings and constraint variables, which every stage's stamp also holds
FLOW_VARS ?=
FLOW_ENV := $(FLOW_VARS) FLOW_BUILD=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) \
  FLOW_THREADS=$(THREADS)

.PHONY: layout $(FLOW_STAGES) image image-units check-floorplan
layout: place

.PHONY: flow_force
# A build folder records the variables that its stages were built with, and a stage run on
# it with others stops, since its stages would be rebuilt from another grade's netlist and
# settings.
FLOW_VARS_RECORD := $(FLOW_BUILD)/flow_vars.txt
flow_force:
	@mkdir -p $(FLOW_BUILD)
	@if [ -f $(FLOW_VARS_RECORD) ] && [ "$$(cat $(FLOW_VARS_RECORD))" != "$(strip $(FLOW_VARS))" ]; then \
	  echo "flow: $(FLOW_BUILD) was built with FLOW_VARS='$$(cat $(FLOW_VARS_RECORD))', not '$(strip $(FLOW_VARS))';" \
	    "run its own make target or give the same variables"; \
	  exit 1; \
	fi
	@[ -f $(FLOW_VARS_RECORD) ] || echo "$(strip $(FLOW_VARS))" > $(FLOW_VARS_RECORD)

# STAGES
# A stage's stamp is rewritten only when the hash of its inputs changes, and the previous
# stage's stamp is one of them, so a stage runs again only for changed content.
define flow_stage
$(FLOW_BUILD)/$(1)/inputs.sha256: $(FLOW_INPUTS_$(1)) flow/$(1).tcl $(FLOW_SETTINGS) flow_force
	@mkdir -p $$(@D)
	@{ $$(PNR) -version; $(if $(FLOW_VARS),echo "$(FLOW_VARS)";) sha256sum $$(filter-out flow_force,$$^); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_BUILD)/$(1)/$(FLOW_OUTPUT_$(1)).odb: $(FLOW_BUILD)/$(1)/inputs.sha256 \
    | $(if $(FLOW_PREVIOUS_$(1)),$(FLOW_BUILD)/$(FLOW_PREVIOUS_$(1))/$(FLOW_OUTPUT_$(FLOW_PREVIOUS_$(1))).odb)
	@test -n "$$(PNR)" || { echo "PNR is not set: the tools' make include defines it"; exit 1; }
	set -o pipefail; $(FLOW_ENV) $$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(FLOW_BUILD)/$(1)/$(1).log

$(1): $(FLOW_BUILD)/$(1)/$(FLOW_OUTPUT_$(1)).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

$(FLOW_BUILD)/place/placed.def: $(FLOW_BUILD)/place/placed.odb

# PICTURE
# The picture is drawn by OpenROAD from the DEF, since the router's database is
# its own.
image: $(FLOW_BUILD)/place/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -exit flow/image.tcl

# The placement with each unit in a colour of its own and the macros named
image-units: $(FLOW_BUILD)/place/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW_BUILD) openroad -no_init -exit flow/image_units.tcl

# CHECK
check-floorplan:
	$(FLOW_VARS) python3 flow/check_floorplan.py --config flow/config.tcl --def $(FLOW_BUILD)/place/placed.def
