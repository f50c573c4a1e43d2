# TOOLS
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

# Settings of the router's timer for the hand-off views
VIEWS_TIMER_HOOK := tools/views_timer.tcl

# KIT VIEWS FOR SYNTHESIS
# The first Liberty file sets the units, so the macro's comes last.
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
SYNTH_LEF := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
  $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# SYNTHESIS
SYNTH_DIR := $(BUILD)/$(DESIGN)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
SYNTH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["top"])')
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC := constraints/$(DESIGN)_func.sdc
# A speed grade's constraint variables, such as its clk period
SYNTH_VARS ?=
SYNTH_INPUTS = $(SYNTH_SOURCES) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl \
  tools/synth.tcl $(SYNTH_LIBERTY) $(SYNTH_LEF)

.PHONY: synth equiv FORCE
FORCE:
synth: $(SYNTH_NETLIST)

# The stamp is rewritten only when the hash of the inputs changes, so a new date alone
# never starts a run.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH) --version; echo "top $(SYNTH_TOP) sdc $(SYNTH_SDC)$(if $(SYNTH_VARS), $(SYNTH_VARS))"; \
	  sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $@ $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(SYNTH_VARS) SYNTH_TOP=$(SYNTH_TOP) SYNTH_NETLIST=$@ SYNTH_OUT=$(SYNTH_DIR) \
	  SYNTH_SOURCES="$(SYNTH_SOURCES)" SYNTH_SDC=$(SYNTH_SDC) SYNTH_THREADS=$(THREADS) \
	  SYNTH_LIBERTY="$(SYNTH_LIBERTY)" SYNTH_LEF="$(SYNTH_LEF)" \
	  $(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E '^(ERROR|Warning|Note: \[FLOW-04)' $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/reports/summary.txt

# EQUIVALENCE
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_DIR = $(SYNTH_DIR)/equiv

equiv: $(EQUIV_NETLIST)
	EQUIV_TOP=$(SYNTH_TOP) EQUIV_SOURCES="$(SYNTH_SOURCES)" EQUIV_LIBERTY="$(SYNTH_LIBERTY)" \
	  EQUIV_STAGES=$(SYNTH_DIR)/stages EQUIV_THREADS=$(THREADS) \
	  EQUIV_TOOL=$(EQUIV) EQUIV_REFERENCE_TOOL=$(SYNTH) \
	  python3 tools/equiv.py $(EQUIV_NETLIST) $(EQUIV_DIR)

# SYNTHESIS OF THE PATCHED COPIES
# The synthesis rule above runs on a release's patched copy of the RTL, into the release's own
# folder with a stamp of its own.
ECO_SYNTH_SOURCES := $(addprefix $(BUILD)/eco/source/,$(SYNTH_SOURCES))

# The 150 MHz grade synthesizes release 1.1's copy at its own period.
.PHONY: grade-synth
grade-synth: $(BUILD)/eco/source/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GRADE_BUILD)/synth SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)" \
	  SYNTH_VARS="$(GRADE_VARS)"

# Release 2.1 synthesizes the same copy at the grade's period, with register clock gates
# inferred on shared enables. The register port's registers on reg_clk keep their multiplexers.
GATED_SYNTH_VARS = $(GRADE_VARS) CLOCK_GATING_SYNTHESIS=1 SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_CLOCK_GATE_BITS=$(GATED_MIN_BITS) \
  SYNTH_CLOCK_GATE_EXCEPT=$(GATED_EXCEPT)

.PHONY: gated-synth
gated-synth: $(BUILD)/eco/source/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(GATED_BUILD)/synth SYNTH_SOURCES="$(ECO_SYNTH_SOURCES)" \
	  SYNTH_VARS="$(GATED_SYNTH_VARS)"

# Release 2.3 synthesizes its patched copy at the grade's period with the gated grade's
# settings, and up to a fanout limit's registers behind one gate, which drives them through
# one leaf buffer in the layout. The copy's path is written out, since this file is read
# before the release's own make rules name it.
B0_GATE_MAX_BITS := 8
B0_SYNTH_VARS = $(GATED_SYNTH_VARS) SYNTH_CLOCK_GATE_MAX_BITS=$(B0_GATE_MAX_BITS)

.PHONY: b0-synth
b0-synth: $(BUILD)/mtr_150_b0/source/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(B0_BUILD)/synth SYNTH_SOURCES="$(B0_SYNTH_SOURCES)" \
	  SYNTH_VARS="$(B0_SYNTH_VARS)"

# Release 3.1 synthesizes its patched copy with 2.3's settings. The copy's path is written out,
# as for 2.3.
.PHONY: b1-synth
b1-synth: $(BUILD)/mtr_150_compact_b1/source/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(B1_BUILD)/synth SYNTH_SOURCES="$(B1_SYNTH_SOURCES)" \
	  SYNTH_VARS="$(B0_SYNTH_VARS)"

# Release 1.3 synthesizes its patched copy with 1.1's settings. The copy's path is written out,
# as for 2.3.
.PHONY: r13-synth
r13-synth: $(BUILD)/mtr_r13/source/design.json
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(R13_BUILD)/synth SYNTH_SOURCES="$(R13_SYNTH_SOURCES)"
