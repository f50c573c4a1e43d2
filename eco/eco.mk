# RELEASE 1.1 ECO
# Release 1.0's sources and layout scripts stay as they are. The patches apply to a copy,
# whose cases the patched model writes, and the ECO stage changes 1.0's routed database
# against 1.0's sign-off parasitics.
ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := design.json $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv)) \
  $(sort $(shell find tests/cases -type f))
ECO_START := $(BUILD)/$(DESIGN)/final/final.odb
ECO_START_DEF := $(BUILD)/$(DESIGN)/final/final.def
ECO_SIGNOFF_RUN ?= $(BUILD)/signoff/$(DESIGN)
ECO_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
ECO_SPEF := $(foreach corner,$(ECO_CORNERS),$(ECO_BUILD)/spef/$(corner).spef)
ECO_CONES := $(ECO_BUILD)/cones/cones.tcl

.PHONY: eco-source eco-model-check eco-synth eco-layout eco-views eco_force
eco_force:

# PATCHED COPY
# The stamp is written under a name of the process's own, so that makes which check it side
# by side never move each other's file.
$(ECO_BUILD)/source.sha256: eco_force
	@mkdir -p $(@D)
	@sha256sum $(ECO_ORIGINALS) $(ECO_PATCHES) eco/relocate.py > $@.new.$$$$; \
	  if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi

$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.sha256
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new
	tar -cf - $(filter-out $(ECO_PATCHES) eco/relocate.py,$(ECO_ORIGINALS)) | tar -xf - -C $(ECO_SOURCE).new
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE).new < $$patch || exit 1; done
	cd $(ECO_SOURCE).new && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 python3 model/gen_cases.py tests/cases
	python3 eco/relocate.py --design $(ECO_SOURCE).new/design.json --root $(ECO_SOURCE)
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

eco-source: $(ECO_SOURCE)/design.json

# The patched model's own checks, on the copy
eco-model-check: $(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 python3 model/test_model.py
	cd $(ECO_SOURCE) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 python3 model/test_model.py --mutants

# SIGN-OFF PARASITICS OF RELEASE 1.0
# The ECO repairs against what 1.0's sign-off extracted, so the copy is taken only from a
# run that timed the final DEF as it stands.
$(ECO_BUILD)/spef/%.spef: $(ECO_SIGNOFF_RUN)/parasitics/%.spef $(ECO_START_DEF)
	@mkdir -p $(@D)
	python3 eco/check_run.py --run $(ECO_SIGNOFF_RUN) --def $(ECO_START_DEF)
	cp $< $@

# CONES OF THE CHANGED REGISTERS
$(ECO_CONES): eco-synth eco/changed_registers.txt flow/eco_cones.py
	@mkdir -p $(@D)
	python3 flow/eco_cones.py --netlist $(ECO_SYNTH_NETLIST) --registers eco/changed_registers.txt \
	  $(addprefix --liberty ,$(SYNTH_LIBERTY)) --output $@ | tee $(@D)/cones.log

# ECO STAGE
# Its stamp stands where the views look for a final stage's, so the views and the GDS of
# the ECO layout are made by the same rules as 1.0's.
$(ECO_BUILD)/final/inputs.sha256: $(BUILD)/$(DESIGN)/final/inputs.sha256 flow/eco_function.tcl \
    $(BACKEND_SETTINGS) $(BACKEND_CONSTRAINTS) $(ECO_SPEF) $(ECO_CONES) eco_force
	@mkdir -p $(@D)
	@{ $(PNR) -version; sha256sum $(filter-out eco_force,$^); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_BUILD)/final/final.odb: $(ECO_BUILD)/final/inputs.sha256 | $(ECO_START)
	@test -n "$(PNR)" || { echo "PNR is not set: the tools' make include defines it"; exit 1; }
	set -o pipefail; ECO_START=$(ECO_START) ECO_SPEF_DIR=$(ECO_BUILD)/spef ECO_CONES=$(ECO_CONES) \
	  FLOW_BUILD=$(ECO_BUILD) FLOW_SDC=$(FLOW_SDC) FLOW_THREADS=$(THREADS) \
	  $(PNR) -exit flow/eco_function.tcl 2>&1 | tee $(ECO_BUILD)/final/eco.log || { rm -f $@; exit 1; }

$(ECO_BUILD)/final/final.def: $(ECO_BUILD)/final/final.odb

# The frozen check's exceptions, built from the stage's own list of removed cells
$(ECO_BUILD)/final/mtr_eco_removed.toml: $(ECO_BUILD)/final/final.odb eco/except_list.py
	python3 eco/except_list.py $(ECO_BUILD)/final/cells_removed.txt $@

$(eval $(call gds_rules,$(ECO_BUILD)))
$(eval $(call views_rules,$(ECO_BUILD)))

eco-layout: $(ECO_BUILD)/final/final.gds $(ECO_BUILD)/final/mtr_eco_removed.toml
eco-views: $(call views_files,$(ECO_BUILD))

# EFFECT OF THE CHANGE
# The model of each release on every committed case and on random-phase targets
.PHONY: store-effect
store-effect: $(ECO_SOURCE)/design.json
	PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 python3 scripts/store_effect.py --before model \
	  --after $(ECO_SOURCE)/model --cases tests/cases --output runs/store_effect.txt

# SIGN-OFF OF RELEASE 1.1
# The own checks read the ECO layout, its netlist and its sign-off run, and the patched
# model's checks join them.
ECO_CHECKS := CHECKS_DIR=$(BUILD)/checks_eco CHECKS_FINAL_NETLIST=$(ECO_BUILD)/views/mtr.v \
  CHECKS_SYNTH_NETLIST=$(ECO_SYNTH_NETLIST) CHECKS_DEF=$(ECO_BUILD)/final/final.def \
  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_eco CHECKS_PIN_ORDER=$(ECO_BUILD)/views/pin_order.csv \
  OWN_CHECKS="$(OWN_CHECKS) eco-model-check"
.PHONY: signoff-eco eco-bench-release-1-0
signoff-eco:
	$(MAKE) --no-print-directory eco-layout eco-views || exit 1; \
	signoff run signoff/$(DESIGN)_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_BUILD)/views \
	  HANDOFF_RUN=$(BUILD)/signoff/$(DESIGN)_eco HANDOFF_DEF=$(ECO_BUILD)/final/final.def || status=1; \
	exit $$status

# The patched bench and cases on release 1.0's RTL, which must show the miss that 1.1 removes
ECO_RELEASE_1_0 := $(ECO_BUILD)/bench_release_1_0
eco-bench-release-1-0: $(ECO_SOURCE)/design.json
	@mkdir -p $(ECO_RELEASE_1_0)
	cp $(ECO_SOURCE)/design.json $(ECO_RELEASE_1_0)/design.json
	python3 eco/relocate.py --design $(ECO_RELEASE_1_0)/design.json --rtl-from $(ECO_SOURCE) --rtl-to .
	-signoff run signoff/$(DESIGN)_eco.toml --only design,bench -D eco_design=$(ECO_RELEASE_1_0)/design.json \
	  --out $(BUILD)/signoff/eco_bench_release_1_0 | tee $(ECO_RELEASE_1_0)/bench.log
