# RELEASE 2.1: THE 150 MHZ GRADE WITH REGISTER CLOCK GATING
# Release 2.0's grade with clock gates that synthesis infers on shared enables, in 1.0's
# footprint. FLOW_CLOCK_GATING gives the layout the gated nets' settings.
GATED_BUILD := $(BUILD)/mtr_150_gated
GATED_MIN_BITS := 4
GATED_EXCEPT := u_regs/x_*,u_regs/reg_rdata*
GATED_VARS := $(GRADE_VARS) FLOW_CLOCK_GATING=1 FLOW_SPARES=1
GATED_NETLIST := $(GATED_BUILD)/synth/mtr.v
GATED_DESIGN := $(GATED_BUILD)/design.json
GATED_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GATED_BUILD) FLOW_NETLIST=$(GATED_NETLIST) \
  FLOW_VARS="$(GATED_VARS)"

.PHONY: gated-source gated-place gated-layout gated-views

# LAYOUT
gated-place: gated-synth
	$(GATED_MAKE) place

gated-layout: gated-synth
	$(GATED_MAKE) final gds

gated-views: gated-layout
	$(GATED_MAKE) views

# DESIGN FILE
# Release 1.1's patched copy with the grade's clk period, as release 2.0's, in the release's
# own folder, so that CI builds it beside 2.0's without a race.
$(GATED_DESIGN): $(ECO_SOURCE)/design.json eco/relocate.py grade/grade.mk grade/gated.mk
	@mkdir -p $(@D)
	cp $< $@.new
	python3 eco/relocate.py --design $@.new --clock clk=$(GRADE_PERIOD)
	mv $@.new $@

gated-source: $(GATED_DESIGN)

# The units picture of the README, with the gates marked
gated-image: gated-place
	FLOW_IMAGE=doc/layout_units_2_1.png IMAGE_GATES=1 $(GATED_MAKE) image-units

gated-image-routed: gated-layout
	$(GATED_MAKE) image-routed IMAGE_ROUTED=doc/layout_routed_2_1.png

gated-floorplan:
	$(GATED_MAKE) check-floorplan

gated-equiv: gated-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(GATED_BUILD)/place/placed.v \
	  SYNTH_DIR=$(GATED_BUILD)/synth SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)"

# SIGN-OFF
gated-bench: $(GATED_DESIGN)
	signoff run signoff/$(DESIGN)_150_gated.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/gated-bench

gated-early: gated-place $(GATED_DESIGN)
	signoff run signoff/$(DESIGN)_150_gated.toml --early $(GATED_BUILD)/place/placed.def -j $(THREADS) \
	  --out $(BUILD)/signoff/gated-early

# SIGN-OFF OF RELEASE 2.1
# The own checks read the release's layout, netlist and sign-off run, with the taps compared
# against 1.0's and the macro lead held to the grade's window.
GATED_CHECKS := CHECKS_DIR=$(BUILD)/checks_150_gated CHECKS_FINAL_NETLIST=$(GATED_BUILD)/views/mtr.v \
  CHECKS_SYNTH_NETLIST=$(GATED_NETLIST) CHECKS_DEF=$(GATED_BUILD)/final/final.def \
  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_gated CHECKS_PIN_ORDER=$(GATED_BUILD)/views/pin_order.csv \
  CHECKS_TAPS_FROM=$(BUILD)/$(DESIGN)/final/final.def CHECKS_LEAD_LOW=0.5 CHECKS_LEAD_HIGH=1.0 \
  CHECKS_CLOCK_BUDGETS="CLOCK_INSERTION_MAX=2.40 CLOCK_SKEW_MAX=0.25 CLOCK_CELLS_MAX=2600"

.PHONY: gated-image gated-image-routed gated-floorplan gated-equiv gated-bench gated-early signoff-gated
signoff-gated:
	$(MAKE) --no-print-directory gated-views $(GATED_DESIGN) || exit 1; \
	signoff run signoff/$(DESIGN)_150_gated.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(GATED_VARS) $(MAKE) --no-print-directory own-checks $(GATED_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(GATED_BUILD)/views \
	  HANDOFF_RUN=$(BUILD)/signoff/$(DESIGN)_150_gated HANDOFF_DEF=$(GATED_BUILD)/final/final.def || status=1; \
	exit $$status
