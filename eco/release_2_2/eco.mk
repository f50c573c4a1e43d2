# RELEASE 2.2: A METAL-ONLY ECO ON RELEASE 2.1
# The report flag of the level clamp, built from 2.1's spare cells on 2.1's routed database.
# The patches of this folder apply after release 1.1's, to a copy of their own, so that 1.1
# and 2.1 keep their sources and their layouts.
METAL_BUILD := $(BUILD)/mtr_150_gated_eco
METAL_SOURCE := $(METAL_BUILD)/source
METAL_PATCHES := $(sort $(wildcard eco/release_2_2/*.patch))
METAL_DESIGN := $(METAL_SOURCE)/design.json
METAL_NETLIST := $(METAL_BUILD)/synth/mtr.v
METAL_START := $(GATED_BUILD)/final/final.odb
METAL_START_DEF := $(GATED_BUILD)/final/final.def
METAL_SYNTH_SOURCES = $(addprefix $(METAL_SOURCE)/,$(SYNTH_SOURCES))

.PHONY: metal-source metal-synth metal-layout metal-views metal-bench metal-ci-bench metal-equiv \
  metal-image signoff-metal

# PATCHED COPY
$(METAL_BUILD)/source.sha256: eco_force
	@mkdir -p $(@D)
	@sha256sum $(ECO_ORIGINALS) $(ECO_PATCHES) $(METAL_PATCHES) eco/relocate.py > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(METAL_DESIGN): $(METAL_BUILD)/source.sha256
	rm -rf $(METAL_SOURCE) $(METAL_SOURCE).new
	mkdir -p $(METAL_SOURCE).new
	tar -cf - $(filter-out $(ECO_PATCHES) eco/relocate.py,$(ECO_ORIGINALS)) | tar -xf - -C $(METAL_SOURCE).new
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do patch -p1 -s -d $(METAL_SOURCE).new < $$patch || exit 1; done
	cd $(METAL_SOURCE).new && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 python3 model/gen_cases.py tests/cases
	python3 eco/relocate.py --design $(METAL_SOURCE).new/design.json --root $(METAL_SOURCE)
	python3 eco/relocate.py --design $(METAL_SOURCE).new/design.json --clock clk=$(GRADE_PERIOD)
	mv $(METAL_SOURCE).new $(METAL_SOURCE)

metal-source: $(METAL_DESIGN)

# METAL-ONLY ECO
# The stage reads 2.1's final database and writes the ECO's final stage where the views look
# for it, so the GDS and the views of 2.2 are made by 2.1's rules.
METAL_SETTINGS := flow/eco_metal.tcl eco/release_2_2/spares.tcl
$(METAL_BUILD)/final/inputs.sha256: $(METAL_SETTINGS) $(BACKEND_SETTINGS) $(BACKEND_CONSTRAINTS) eco_force
	@mkdir -p $(@D)
	@{ $(PNR) -version; echo "$(GATED_VARS)"; sha256sum $(GATED_BUILD)/final/inputs.sha256 \
	  $(METAL_START_DEF) $(filter-out eco_force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_BUILD)/final/final.odb: $(METAL_BUILD)/final/inputs.sha256
	@test -n "$(PNR)" || { echo "PNR is not set: the tools' make include defines it"; exit 1; }
	set -o pipefail; $(GATED_VARS) METAL_START=$(METAL_START) METAL_SPARES=eco/release_2_2/spares.tcl \
	  FLOW_BUILD=$(METAL_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(THREADS) \
	  $(PNR) -exit flow/eco_metal.tcl 2>&1 | tee $(METAL_BUILD)/final/eco.log || { rm -f $@; exit 1; }

$(METAL_BUILD)/final/final.def: $(METAL_BUILD)/final/final.odb

# The GDS and view rules take the gated grade's flow variables.
METAL_SAVED_FLOW_VARS := $(FLOW_VARS)
FLOW_VARS := $(GATED_VARS)
$(eval $(call gds_rules,$(METAL_BUILD)))
$(eval $(call views_rules,$(METAL_BUILD)))
FLOW_VARS := $(METAL_SAVED_FLOW_VARS)

metal-layout:
	$(MAKE) --no-print-directory gated-layout || exit 1
	$(MAKE) --no-print-directory $(METAL_BUILD)/final/final.gds

metal-views: metal-layout
	$(MAKE) --no-print-directory $(call views_files,$(METAL_BUILD))

# The README's picture: the changed nets over 2.1's placement, with the used spares marked
metal-image: metal-layout
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(METAL_BUILD) FLOW_IMAGE=doc/layout_eco_2_2.png \
	  openroad -no_init -exit flow/image_eco.tcl

# SIGN-OFF
metal-bench: $(METAL_DESIGN)
	signoff run signoff/$(DESIGN)_150_gated_eco.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/metal-bench

metal-ci-bench: $(METAL_DESIGN)
	signoff run signoff/$(DESIGN)_150_gated_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/metal-ci-bench

# The synthesis settings go with it, since the equivalence rule remakes a netlist whose stamp
# differs, and without them it made the netlist again with no clock gates.
metal-equiv: metal-synth
	$(MAKE) --no-print-directory equiv SYNTH_DIR=$(METAL_BUILD)/synth SYNTH_SOURCES="$(METAL_SYNTH_SOURCES)" \
	  SYNTH_VARS="$(GATED_SYNTH_VARS)"

# The own checks read 2.2's layout, final netlist and sign-off run, with the taps compared
# against 1.0's and the grade's macro lead and tree budgets.
METAL_CHECKS := CHECKS_DIR=$(BUILD)/checks_150_gated_eco CHECKS_FINAL_NETLIST=$(METAL_BUILD)/views/mtr.v \
  CHECKS_SYNTH_NETLIST=$(METAL_NETLIST) CHECKS_RESET_NETLIST=$(METAL_BUILD)/views/mtr.v \
  CHECKS_DEF=$(METAL_BUILD)/final/final.def \
  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_gated_eco CHECKS_PIN_ORDER=$(METAL_BUILD)/views/pin_order.csv \
  CHECKS_TAPS_FROM=$(BUILD)/$(DESIGN)/final/final.def CHECKS_LEAD_LOW=0.5 CHECKS_LEAD_HIGH=1.0 \
  CHECKS_CLOCK_BUDGETS="CLOCK_INSERTION_MAX=2.40 CLOCK_SKEW_MAX=0.25 CLOCK_CELLS_MAX=2600"

signoff-metal:
	$(MAKE) --no-print-directory metal-views metal-synth $(METAL_DESIGN) || exit 1; \
	signoff run signoff/$(DESIGN)_150_gated_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(GATED_VARS) $(MAKE) --no-print-directory own-checks $(METAL_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(METAL_BUILD)/views \
	  HANDOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_gated_eco HANDOFF_DEF=$(METAL_BUILD)/final/final.def || status=1; \
	exit $$status
