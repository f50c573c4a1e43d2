# RELEASE 1.2: THE 133 MHZ RELEASE WITH THE RESET ORDER REPAIRED
# Release 1.1's function with the memory test's reset order of release 3.1 (plan, section
# Reset order of the memory test). The patches of release 1.1, then this folder's, apply to a
# copy of their own, which is synthesized with 1.1's settings and laid out with 1.0's, in
# 1.0's footprint. The RTL patch makes the changes of 3.1's, written against 1.1's sources.
R12_BUILD := $(BUILD)/mtr_r12
R12_SOURCE := $(R12_BUILD)/source
R12_PATCHES := $(sort $(wildcard eco/release_1_2/*.patch))
R12_DESIGN := $(R12_SOURCE)/design.json
R12_NETLIST := $(R12_BUILD)/synth/mtr.v
R12_SYNTH_SOURCES = $(addprefix $(R12_SOURCE)/,$(SYNTH_SOURCES))
R12_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(R12_BUILD) FLOW_NETLIST=$(R12_NETLIST) FLOW_VARS=

.PHONY: r12-source r12-synth r12-place r12-layout r12-views r12-image r12-floorplan r12-equiv \
  r12-bench r12-ci-bench r12-early r12-readback signoff-r12

# PATCHED COPY
$(eval $(call patched_copy,$(R12_BUILD),$(ECO_PATCHES) $(R12_PATCHES),))

r12-source: $(R12_DESIGN)

# LAYOUT
r12-place: r12-synth
	$(R12_MAKE) place

r12-layout: r12-synth
	$(R12_MAKE) final gds

r12-views: r12-layout
	$(R12_MAKE) views

# The README's picture: the final placement by unit
r12-image: r12-layout
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(R12_BUILD) FLOW_IMAGE=doc/layout_1_2.png \
	  FLOW_IMAGE_DEF=$(R12_BUILD)/final/final.def openroad -no_init -exit flow/image_units.tcl

r12-floorplan:
	$(R12_MAKE) check-floorplan

r12-equiv: r12-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(R12_BUILD)/place/placed.v \
	  SYNTH_DIR=$(R12_BUILD)/synth SYNTH_SOURCES="$(R12_SYNTH_SOURCES)"

# SIGN-OFF
r12-bench: $(R12_DESIGN)
	signoff run signoff/$(DESIGN)_r12.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/r12-bench

r12-ci-bench: $(R12_DESIGN)
	signoff run signoff/$(DESIGN)_r12.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/r12-ci-bench

r12-early: r12-place $(R12_DESIGN)
	signoff run signoff/$(DESIGN)_r12.toml --early $(R12_BUILD)/place/placed.def -j $(THREADS) \
	  --out $(BUILD)/signoff/r12-early

# The own checks are 1.0's on the release's layout, netlists and sign-off run, with the taps
# compared against 1.0's. The model is release 1.1's unchanged, so 1.1's model checks join them.
R12_CHECKS := CHECKS_DIR=$(BUILD)/checks_r12 CHECKS_FINAL_NETLIST=$(R12_BUILD)/views/mtr.v \
  CHECKS_SYNTH_NETLIST=$(R12_NETLIST) CHECKS_DEF=$(R12_BUILD)/final/final.def \
  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_r12 CHECKS_PIN_ORDER=$(R12_BUILD)/views/pin_order.csv \
  CHECKS_TAPS_FROM=$(BUILD)/$(DESIGN)/final/final.def OWN_CHECKS="$(OWN_CHECKS) eco-model-check"

r12-readback:
	$(MAKE) --no-print-directory readback CHECKS_VIEWS=$(R12_BUILD)/views \
	  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_r12 CHECKS_DIR=$(BUILD)/checks_r12

signoff-r12:
	$(MAKE) --no-print-directory r12-views r12-synth $(R12_DESIGN) || exit 1; \
	signoff run signoff/$(DESIGN)_r12.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks $(R12_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(R12_BUILD)/views \
	  HANDOFF_RUN=$(BUILD)/signoff/$(DESIGN)_r12 HANDOFF_DEF=$(R12_BUILD)/final/final.def || status=1; \
	exit $$status
