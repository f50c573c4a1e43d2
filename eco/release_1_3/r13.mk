# RELEASE 1.3: THE 133 MHZ RELEASE
# Release 1.1's function with the memory test's reset order of release 3.1 (plan, section
# Reset order of the memory test) and the exact square of the sharpness level. The patches of
# release 1.1, then those of eco/release_1_2 and of this folder, apply to a copy of their own,
# which is synthesized with 1.1's settings and laid out with 1.0's, 2.3's reset tree and the
# macro clock gate off the port, in 1.0's footprint.
R13_BUILD := $(BUILD)/mtr_r13
R13_SOURCE := $(R13_BUILD)/source
R13_PATCHES := $(sort $(wildcard eco/release_1_2/*.patch)) $(sort $(wildcard eco/release_1_3/*.patch))
R13_DESIGN := $(R13_SOURCE)/design.json
R13_NETLIST := $(R13_BUILD)/synth/mtr.v
R13_SYNTH_SOURCES = $(addprefix $(R13_SOURCE)/,$(SYNTH_SOURCES))
# 1.0's settings with 2.3's reset tree and ties, since repair left the core reset too slow
# for the memory test's reset order, and with the macro clock gate kept off the clk port's
# net (plan, section Release 1.3)
R13_VARS := FLOW_RESET_TREE=1 FLOW_MACRO_GATE_ON_PORT=0
R13_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(R13_BUILD) FLOW_NETLIST=$(R13_NETLIST) \
  FLOW_VARS="$(R13_VARS)"

.PHONY: r13-source r13-synth r13-place r13-layout r13-views r13-image r13-floorplan r13-equiv \
  r13-bench r13-ci-bench r13-level-check r13-early r13-readback signoff-r13

# PATCHED COPY
$(eval $(call patched_copy,$(R13_BUILD),$(ECO_PATCHES) $(R13_PATCHES),))

r13-source: $(R13_DESIGN)

# LAYOUT
r13-place: r13-synth
	$(R13_MAKE) place

r13-layout: r13-synth
	$(R13_MAKE) final gds

r13-views: r13-layout
	$(R13_MAKE) views

# The README's picture: the final placement by unit
r13-image: r13-layout
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(R13_BUILD) FLOW_IMAGE=doc/layout_1_3.png \
	  FLOW_IMAGE_DEF=$(R13_BUILD)/final/final.def openroad -no_init -exit flow/image_units.tcl

r13-floorplan:
	$(R13_MAKE) check-floorplan

r13-equiv: r13-place
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(R13_BUILD)/place/placed.v \
	  SYNTH_DIR=$(R13_BUILD)/synth SYNTH_SOURCES="$(R13_SYNTH_SOURCES)"

# SIGN-OFF
r13-bench: $(R13_DESIGN)
	signoff run signoff/$(DESIGN)_r13.toml --only lock,design,bench -j $(THREADS) \
	  --out $(BUILD)/signoff/r13-bench

r13-ci-bench: $(R13_DESIGN)
	signoff run signoff/$(DESIGN)_r13.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/r13-ci-bench

# The copy's sharpness unit alone: every level from 0 to 65,535, the clamp, the saturating sum
# and the best pass
r13-level-check: $(R13_DESIGN)
	tools/simulate --threads=$(THREADS) --build=$(R13_BUILD)/level_check --top=sharp_level_tb \
	  $(R13_SOURCE)/rtl/mtr_sharp.sv eco/release_1_3/sharp_level_tb.sv

r13-early: r13-place $(R13_DESIGN)
	signoff run signoff/$(DESIGN)_r13.toml --early $(R13_BUILD)/place/placed.def -j $(THREADS) \
	  --out $(BUILD)/signoff/r13-early

# The own checks are 1.0's on the release's layout, netlists and sign-off run, with the taps
# compared against 1.0's, and 2.3's reset tree check. The model is release 1.1's unchanged, so
# 1.1's model checks join them.
R13_CHECKS := CHECKS_DIR=$(BUILD)/checks_r13 CHECKS_FINAL_NETLIST=$(R13_BUILD)/views/mtr.v \
  CHECKS_SYNTH_NETLIST=$(R13_NETLIST) CHECKS_DEF=$(R13_BUILD)/final/final.def \
  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_r13 CHECKS_PIN_ORDER=$(R13_BUILD)/views/pin_order.csv \
  CHECKS_TAPS_FROM=$(BUILD)/$(DESIGN)/final/final.def CHECKS_RESET_TREE=1 \
  CHECKS_EXTRA=eco-model-check

r13-readback:
	$(MAKE) --no-print-directory readback CHECKS_VIEWS=$(R13_BUILD)/views \
	  CHECKS_SIGNOFF_RUN=$(BUILD)/signoff/$(DESIGN)_r13 CHECKS_DIR=$(BUILD)/checks_r13

signoff-r13:
	$(MAKE) --no-print-directory r13-views r13-synth $(R13_DESIGN) || exit 1; \
	signoff run signoff/$(DESIGN)_r13.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks $(R13_CHECKS) || status=1; \
	$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(R13_BUILD)/views \
	  HANDOFF_RUN=$(BUILD)/signoff/$(DESIGN)_r13 HANDOFF_DEF=$(R13_BUILD)/final/final.def || status=1; \
	exit $$status
