# RELEASE 3.1: REVISION B1 OF THE COMPACT DERIVATIVE
# Release 3.0 with the memory test's reset order repaired (plan, section Reset order of the
# memory test): the patches of releases 1.1, 2.2 and 2.3, then those of this folder, apply to a
# copy of their own, which is synthesized with 2.3's settings and laid out with 3.0's. Release
# 2.4 lays out the same copy and netlist in 1.0's footprint.
B1_BUILD := $(BUILD)/mtr_150_compact_b1
B1_SOURCE := $(B1_BUILD)/source
B1_PATCHES := $(sort $(wildcard eco/release_3_1/*.patch))
B1_DESIGN := $(B1_SOURCE)/design.json
B1_NETLIST := $(B1_BUILD)/synth/mtr.v
B1_SYNTH_SOURCES = $(addprefix $(B1_SOURCE)/,$(SYNTH_SOURCES))
B1_VARS := $(COMPACT_VARS)
B1_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(B1_BUILD) FLOW_NETLIST=$(B1_NETLIST) \
  FLOW_VARS="$(B1_VARS)"

.PHONY: b1-source b1-place b1-layout b1-views b1-image b1-floorplan b1-equiv b1-bench b1-ci-bench \
  b1-early b1-readback signoff-b1

# PATCHED COPY
$(eval $(call patched_copy,$(B1_BUILD),$(ECO_PATCHES) $(METAL_PATCHES) $(B0_PATCHES) $(B1_PATCHES),$(GRADE_PERIOD)))

b1-source: $(B1_DESIGN)

# LAYOUT
b1-place: b1-synth
	$(B1_MAKE) place

b1-layout: b1-synth
	$(B1_MAKE) final gds

b1-views: b1-layout
	$(B1_MAKE) views

# The README's picture: the final placement by unit, with the register clock gates and the
# reset tree's buffers marked
b1-image: b1-layout
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(B1_BUILD) FLOW_IMAGE=doc/layout_compact_3_1.png IMAGE_GATES=1 \
	  IMAGE_RESET=1 FLOW_IMAGE_DEF=$(B1_BUILD)/final/final.def openroad -no_init -exit flow/image_units.tcl

b1-floorplan:
	$(B1_MAKE) check-floorplan

b1-equiv: b1-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(B1_BUILD)/place/placed.v \
	  SYNTH_DIR=$(B1_BUILD)/synth SYNTH_SOURCES="$(B1_SYNTH_SOURCES)" SYNTH_VARS="$(B0_SYNTH_VARS)"

# SIGN-OFF
b1-bench: $(B1_DESIGN)
	signoff run signoff/$(DESIGN)_150_compact_b1.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/b1-bench

b1-ci-bench: $(B1_DESIGN)
	signoff run signoff/$(DESIGN)_150_compact_b1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/b1-ci-bench

b1-early: b1-place $(B1_DESIGN)
	signoff run signoff/$(DESIGN)_150_compact_b1.toml --early $(B1_BUILD)/place/placed.def -j $(THREADS) \
	  --out $(BUILD)/signoff/b1-early

# The own checks are 3.0's, on the revision's layout, netlists and sign-off run.
B1_CHECKS := CHECKS_DIR=$(BUILD)/checks_150_compact_b1 CHECKS_FINAL_NETLIST=$(B1_BUILD)/views/mtr.v \
  CHECKS_SYNTH_NETLIST=$(B1_NETLIST) CHECKS_RESET_NETLIST=$(B1_BUILD)/views/mtr.v \
  CHECKS_DEF=$(B1_BUILD)/final/final.def \
  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_compact_b1 \
  CHECKS_PIN_ORDER=$(B1_BUILD)/views/pin_order.csv CHECKS_TAPS_PER_RAIL="south=3 east=2" \
  CHECKS_LEAD_LOW=0.5 CHECKS_LEAD_HIGH=1.0 CHECKS_CLOCK_BUDGETS="$(COMPACT_CLOCK_BUDGETS)" \
  CHECKS_RESET_TREE=1 CHECKS_RESET_STAGES=4

# The views read as a parent reads them, at the revision's clocks, against run record_b1's
# folder. Without the revision's variables the parent's constraints take 1.0's period.
b1-readback:
	$(B1_VARS) $(MAKE) --no-print-directory readback CHECKS_VIEWS=$(B1_BUILD)/views \
	  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_compact_b1 CHECKS_DIR=$(BUILD)/checks_150_compact_b1

signoff-b1:
	$(MAKE) --no-print-directory b1-views b1-synth $(B1_DESIGN) || exit 1; \
	signoff run signoff/$(DESIGN)_150_compact_b1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(B1_VARS) $(MAKE) --no-print-directory own-checks $(B1_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(B1_BUILD)/views \
	  HANDOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_compact_b1 HANDOFF_DEF=$(B1_BUILD)/final/final.def || status=1; \
	exit $$status
