# RELEASE 2.3: BASE-LAYER REVISION B0 OF THE GATED GRADE
# Release 2.2's function as a new layout in 1.0's footprint: the patches of release 1.1, then
# those of release 2.2, then those of this folder, apply to a copy of their own, so that 1.0
# to 2.2 keep their sources. The level clamp flag and the square's bit 15 come from
# synthesis here. The layout plans the core reset's tree, the ties of registers without a
# reset and the trees below the register clock gates (plan, section Release 2.3 base layers).
B0_BUILD := $(BUILD)/mtr_150_b0
B0_SOURCE := $(B0_BUILD)/source
B0_PATCHES := $(sort $(wildcard eco/release_2_3/*.patch))
B0_DESIGN := $(B0_SOURCE)/design.json
B0_NETLIST := $(B0_BUILD)/synth/mtr.v
B0_SYNTH_SOURCES = $(addprefix $(B0_SOURCE)/,$(SYNTH_SOURCES))
# The flow's settings of the revision: the gated grade's, with the planned reset tree, ties
# and gate trees
B0_VARS := $(GATED_VARS) FLOW_B0=1
B0_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(B0_BUILD) FLOW_NETLIST=$(B0_NETLIST) \
  FLOW_VARS="$(B0_VARS)"

.PHONY: b0-source b0-place b0-layout b0-views b0-bench b0-ci-bench b0-equiv b0-early b0-floorplan \
  b0-image signoff-b0

# PATCHED COPY
$(eval $(call patched_copy,$(B0_BUILD),$(ECO_PATCHES) $(METAL_PATCHES) $(B0_PATCHES),$(GRADE_PERIOD)))

b0-source: $(B0_DESIGN)

# LAYOUT
b0-place: b0-synth
	$(B0_MAKE) place

b0-layout: b0-synth
	$(B0_MAKE) final gds

b0-views: b0-layout
	$(B0_MAKE) views

# The README's picture: the final placement by unit, with the register clock gates and the
# reset tree's buffers marked
b0-image: b0-layout
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(B0_BUILD) FLOW_IMAGE=doc/layout_b0_2_3.png IMAGE_GATES=1 \
	  IMAGE_RESET=1 FLOW_IMAGE_DEF=$(B0_BUILD)/final/final.def openroad -no_init -exit flow/image_units.tcl

b0-floorplan:
	$(B0_MAKE) check-floorplan

b0-equiv: b0-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(B0_BUILD)/place/placed.v \
	  SYNTH_DIR=$(B0_BUILD)/synth SYNTH_SOURCES="$(B0_SYNTH_SOURCES)" SYNTH_VARS="$(B0_SYNTH_VARS)"

# SIGN-OFF
b0-bench: $(B0_DESIGN)
	signoff run signoff/$(DESIGN)_150_b0.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/b0-bench

b0-ci-bench: $(B0_DESIGN)
	signoff run signoff/$(DESIGN)_150_b0.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/b0-ci-bench

b0-early: b0-place $(B0_DESIGN)
	signoff run signoff/$(DESIGN)_150_b0.toml --early $(B0_BUILD)/place/placed.def -j $(THREADS) \
	  --out $(BUILD)/signoff/b0-early

# The own checks read 2.3's layout, final netlist and sign-off run, with the taps compared
# against 1.0's, the grade's macro lead, the revision's tree budgets and the reset tree's
# stage bound and recovery floor.
# The plan's tree budgets at slow after routing, and its bound on reset stages
B0_CLOCK_BUDGETS := CLOCK_INSERTION_MAX=2.20 CLOCK_SKEW_MAX=0.24 CLOCK_CELLS_MAX=2500
B0_CHECKS := CHECKS_DIR=$(BUILD)/checks_150_b0 CHECKS_FINAL_NETLIST=$(B0_BUILD)/views/mtr.v \
  CHECKS_SYNTH_NETLIST=$(B0_NETLIST) CHECKS_RESET_NETLIST=$(B0_BUILD)/views/mtr.v \
  CHECKS_DEF=$(B0_BUILD)/final/final.def \
  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_b0 CHECKS_PIN_ORDER=$(B0_BUILD)/views/pin_order.csv \
  CHECKS_TAPS_FROM=$(BUILD)/$(DESIGN)/final/final.def CHECKS_LEAD_LOW=0.5 CHECKS_LEAD_HIGH=1.0 \
  CHECKS_CLOCK_BUDGETS="$(B0_CLOCK_BUDGETS)" CHECKS_RESET_TREE=1 CHECKS_RESET_STAGES=4

signoff-b0:
	$(MAKE) --no-print-directory b0-views b0-synth $(B0_DESIGN) || exit 1; \
	signoff run signoff/$(DESIGN)_150_b0.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(B0_VARS) $(MAKE) --no-print-directory own-checks $(B0_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(B0_BUILD)/views \
	  HANDOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_b0 HANDOFF_DEF=$(B0_BUILD)/final/final.def || status=1; \
	exit $$status
