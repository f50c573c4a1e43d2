# RELEASE 3.0: THE COMPACT DERIVATIVE OF RELEASE 2.3
# Release 2.3's netlist in a smaller slot of its own: at most 2,800,000 um2, width over height
# 1.55 to 1.65 (plan, section Release 3.0 compact outline). The design and netlist are those
# of 2.3's patched copy and synthesis, which 2.3's rules make; this folder holds only the
# layout. The ports, their edges and their order are 1.0's.
COMPACT_BUILD := $(BUILD)/mtr_150_compact
COMPACT_VARS := $(B0_VARS) FLOW_COMPACT=1
# The release run makes 2.3's synthesis before its chains start and empties this, so that
# only 2.3's chain looks at its stamps.
COMPACT_SYNTH ?= b0-synth
COMPACT_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(COMPACT_BUILD) FLOW_NETLIST=$(B0_NETLIST) \
  FLOW_VARS="$(COMPACT_VARS)"

.PHONY: compact-place compact-layout compact-views compact-image compact-floorplan \
  compact-equiv compact-early signoff-compact

# LAYOUT
compact-place: $(COMPACT_SYNTH)
	$(COMPACT_MAKE) place

compact-layout: $(COMPACT_SYNTH)
	$(COMPACT_MAKE) final gds

compact-views: compact-layout
	$(COMPACT_MAKE) views

# The README's picture: the final placement by unit, with the register clock gates and the
# reset tree's buffers marked
compact-image: compact-layout
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(COMPACT_BUILD) FLOW_IMAGE=doc/layout_compact_3_0.png IMAGE_GATES=1 \
	  IMAGE_RESET=1 FLOW_IMAGE_DEF=$(COMPACT_BUILD)/final/final.def openroad -no_init -exit flow/image_units.tcl

compact-floorplan:
	$(COMPACT_MAKE) check-floorplan

compact-equiv: compact-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(COMPACT_BUILD)/place/placed.v \
	  SYNTH_DIR=$(B0_BUILD)/synth SYNTH_SOURCES="$(B0_SYNTH_SOURCES)" SYNTH_VARS="$(B0_SYNTH_VARS)"

# SIGN-OFF
compact-early: compact-place $(B0_DESIGN)
	signoff run signoff/$(DESIGN)_150_compact.toml --early $(COMPACT_BUILD)/place/placed.def -j $(THREADS) \
	  --out $(BUILD)/signoff/compact-early

# The own checks read 3.0's layout, final netlist and sign-off run. The taps are judged by
# count on their edges, since 3.0's edges are its own, and the tree by the plan's budgets
# for the smaller core.
COMPACT_CLOCK_BUDGETS := CLOCK_INSERTION_MAX=1.95 CLOCK_SKEW_MAX=0.24 CLOCK_CELLS_MAX=2500
COMPACT_CHECKS := CHECKS_DIR=$(BUILD)/checks_150_compact CHECKS_FINAL_NETLIST=$(COMPACT_BUILD)/views/mtr.v \
  CHECKS_SYNTH_NETLIST=$(B0_NETLIST) CHECKS_RESET_NETLIST=$(COMPACT_BUILD)/views/mtr.v \
  CHECKS_DEF=$(COMPACT_BUILD)/final/final.def \
  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_compact \
  CHECKS_PIN_ORDER=$(COMPACT_BUILD)/views/pin_order.csv CHECKS_TAPS_PER_RAIL="south=3 east=2" \
  CHECKS_LEAD_LOW=0.5 CHECKS_LEAD_HIGH=1.0 CHECKS_CLOCK_BUDGETS="$(COMPACT_CLOCK_BUDGETS)" \
  CHECKS_RESET_TREE=1 CHECKS_RESET_STAGES=4

signoff-compact:
	$(MAKE) --no-print-directory compact-views $(COMPACT_SYNTH) $(B0_DESIGN) || exit 1; \
	signoff run signoff/$(DESIGN)_150_compact.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(COMPACT_VARS) $(MAKE) --no-print-directory own-checks $(COMPACT_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(COMPACT_BUILD)/views \
	  HANDOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_compact HANDOFF_DEF=$(COMPACT_BUILD)/final/final.def || status=1; \
	exit $$status
