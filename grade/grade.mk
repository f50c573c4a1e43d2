# RELEASE 2.0: THE 150 MHZ GRADE
# Release 1.1's function in a layout of its own inside 1.0's footprint. The flow is 1.0's:
# FLOW_GRADE picks the grade's settings, and the constraints take the period, the crossing
# bound and the slew limit that sign-off's modes give them.
GRADE_BUILD := $(BUILD)/mtr_150
GRADE_PERIOD := 6.666
GRADE_VARS := FLOW_GRADE=150 CLK_PERIOD_NS=$(GRADE_PERIOD) CROSSING_BOUND_NS=$(GRADE_PERIOD) MAX_SLEW_NS=1.0
GRADE_DESIGN := $(GRADE_BUILD)/design.json
GRADE_NETLIST := $(GRADE_BUILD)/synth/mtr.v
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) FLOW_NETLIST=$(GRADE_NETLIST) \
  FLOW_VARS="$(GRADE_VARS)"

.PHONY: grade-source grade-place grade-layout grade-views grade-bench grade-early grade-floorplan \
  grade-equiv grade-image grade-image-routed signoff-grade

# DESIGN FILE
# Release 1.1's patched copy with the grade's clk period, so that sign-off runs the bench and
# the power window at 150 MHz.
$(GRADE_DESIGN): $(ECO_SOURCE)/design.json eco/relocate.py grade/grade.mk
	@mkdir -p $(@D)
	cp $< $@.new
	python3 eco/relocate.py --design $@.new --clock clk=$(GRADE_PERIOD)
	mv $@.new $@

grade-source: $(GRADE_DESIGN)

# LAYOUT
grade-place: grade-synth
	$(GRADE_MAKE) place

grade-layout: grade-synth
	$(GRADE_MAKE) final gds

grade-views: grade-layout
	$(GRADE_MAKE) views

# The units picture goes into the README; make it from the grade's own placement only.
grade-image: grade-place
	FLOW_IMAGE=doc/layout_units_2_0.png $(GRADE_MAKE) image-units

grade-floorplan:
	$(GRADE_MAKE) check-floorplan

grade-equiv: grade-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(GRADE_BUILD)/place/placed.v \
	  SYNTH_DIR=$(GRADE_BUILD)/synth SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)"

# SIGN-OFF
grade-bench: $(GRADE_DESIGN)
	signoff run signoff/$(DESIGN)_150.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/grade-bench

grade-early: grade-place $(GRADE_DESIGN)
	signoff run signoff/$(DESIGN)_150.toml --early $(GRADE_BUILD)/place/placed.def -j $(THREADS) \
	  --out $(BUILD)/signoff/grade-early

# SIGN-OFF OF RELEASE 2.0
# The own checks read the grade's layout, its netlist and its sign-off run, with the supply
# taps compared against 1.0's and the macro lead held to the grade's window.
GRADE_CHECKS := CHECKS_DIR=$(BUILD)/checks_150 CHECKS_FINAL_NETLIST=$(GRADE_BUILD)/views/mtr.v \
  CHECKS_SYNTH_NETLIST=$(GRADE_NETLIST) CHECKS_DEF=$(GRADE_BUILD)/final/final.def \
  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150 CHECKS_PIN_ORDER=$(GRADE_BUILD)/views/pin_order.csv \
  CHECKS_TAPS_FROM=$(BUILD)/$(DESIGN)/final/final.def CHECKS_LEAD_LOW=0.5 CHECKS_LEAD_HIGH=1.0

signoff-grade:
	$(MAKE) --no-print-directory grade-views $(GRADE_DESIGN) || exit 1; \
	signoff run signoff/$(DESIGN)_150.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(GRADE_VARS) $(MAKE) --no-print-directory own-checks $(GRADE_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(GRADE_BUILD)/views \
	  HANDOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150 HANDOFF_DEF=$(GRADE_BUILD)/final/final.def || status=1; \
	exit $$status

grade-image-routed: grade-layout
	$(GRADE_MAKE) image-routed IMAGE_ROUTED=doc/layout_routed_2_0.png
