# RELEASE 2.4: RELEASE 2.3 WITH THE RESET ORDER REPAIRED
# Release 3.1's patched copy and netlist, which are 2.3's with the memory test's reset order
# repaired (plan, section Reset order of the memory test), laid out with 2.3's flow settings
# in 1.0's footprint. The register clock gates move beside their registers, the tree is built
# for balance alone and the row ends beside the macros stay free, as in 3.0.
R24_BUILD := $(BUILD)/mtr_150_r24
R24_VARS := $(B0_VARS) FLOW_GATES_BESIDE=1 FLOW_TREE_BALANCE_ONLY=1 FLOW_ROW_ENDS_FREE=1
R24_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(R24_BUILD) FLOW_NETLIST=$(B1_NETLIST) \
  FLOW_VARS="$(R24_VARS)"
# The release run makes 3.1's synthesis before its chains start and empties this, so that
# only 3.1's chain looks at its stamps.
R24_SYNTH ?= b1-synth

.PHONY: r24-place r24-layout r24-views r24-image r24-floorplan r24-equiv r24-early r24-readback \
  signoff-r24

# LAYOUT
r24-place: $(R24_SYNTH)
	$(R24_MAKE) place

r24-layout: $(R24_SYNTH)
	$(R24_MAKE) final gds

r24-views: r24-layout
	$(R24_MAKE) views

# The final placement by unit, with the register clock gates and the reset tree's buffers
# marked
r24-image: r24-layout
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(R24_BUILD) FLOW_IMAGE=doc/layout_2_4.png IMAGE_GATES=1 \
	  IMAGE_RESET=1 FLOW_IMAGE_DEF=$(R24_BUILD)/final/final.def openroad -no_init -exit flow/image_units.tcl

r24-floorplan:
	$(R24_MAKE) check-floorplan

r24-equiv: r24-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(R24_BUILD)/place/placed.v \
	  SYNTH_DIR=$(B1_BUILD)/synth SYNTH_SOURCES="$(B1_SYNTH_SOURCES)" SYNTH_VARS="$(B0_SYNTH_VARS)"

# SIGN-OFF
# The bench is 3.1's (make b1-bench), on the same copy.
r24-early: r24-place $(B1_DESIGN)
	signoff run signoff/$(DESIGN)_150_r24.toml --early $(R24_BUILD)/place/placed.def -j $(THREADS) \
	  --out $(BUILD)/signoff/r24-early

# The own checks are 2.3's on the release's layout, netlists and sign-off run.
R24_CHECKS := CHECKS_DIR=$(BUILD)/checks_150_r24 CHECKS_FINAL_NETLIST=$(R24_BUILD)/views/mtr.v \
  CHECKS_SYNTH_NETLIST=$(B1_NETLIST) CHECKS_RESET_NETLIST=$(R24_BUILD)/views/mtr.v \
  CHECKS_DEF=$(R24_BUILD)/final/final.def \
  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_r24 CHECKS_PIN_ORDER=$(R24_BUILD)/views/pin_order.csv \
  CHECKS_TAPS_FROM=$(BUILD)/$(DESIGN)/final/final.def CHECKS_LEAD_LOW=0.5 CHECKS_LEAD_HIGH=1.0 \
  CHECKS_CLOCK_BUDGETS="$(B0_CLOCK_BUDGETS)" CHECKS_RESET_TREE=1 CHECKS_RESET_STAGES=4

r24-readback:
	$(R24_VARS) $(MAKE) --no-print-directory readback CHECKS_VIEWS=$(R24_BUILD)/views \
	  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_r24 CHECKS_DIR=$(BUILD)/checks_150_r24

signoff-r24:
	$(MAKE) --no-print-directory r24-views $(R24_SYNTH) $(B1_DESIGN) || exit 1; \
	signoff run signoff/$(DESIGN)_150_r24.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(R24_VARS) $(MAKE) --no-print-directory own-checks $(R24_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(R24_BUILD)/views \
	  HANDOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_r24 HANDOFF_DEF=$(R24_BUILD)/final/final.def || status=1; \
	exit $$status
