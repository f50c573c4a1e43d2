# OWN CHECKS
# Each reads what the flow and the sign-off run left, and builds nothing: a missing input
# fails the check.
CHECKS_DIR := $(BUILD)/checks
CHECKS_THREADS ?= 3
CHECKS_SIMULATE := tools/simulate
CHECKS_FINAL_NETLIST ?= $(BUILD)/$(DESIGN)/views/mtr.v
CHECKS_SYNTH_NETLIST ?= $(BUILD)/$(DESIGN)/synth/mtr.v
# The reset check reads a final netlist where a release has used spare flops to check.
CHECKS_RESET_NETLIST ?= $(CHECKS_SYNTH_NETLIST)
CHECKS_DEF ?= $(BUILD)/$(DESIGN)/final/final.def
CHECKS_SIGNOFF_RUN ?= $(BUILD)/signoff/$(DESIGN)
CHECKS_PIN_ORDER ?= $(BUILD)/$(DESIGN)/views/pin_order.csv
CHECKS_TAPS_FROM ?=
# Taps of each rail on each edge, for a layout whose edges are its own (release 3.0)
CHECKS_TAPS_PER_RAIL ?=
CHECKS_LEAD_LOW ?= 0.5
CHECKS_LEAD_HIGH ?= 1.0
CHECKS_CLOCK_BUDGETS ?=

OWN_CHECKS ?= check-scan-shift check-reset-x check-utilization check-clock-tree \
  check-pin-order check-current-density check-ir-drop check-reset-order
# Release 2.3's planned reset tree: its stage bound and tie fanout from the plan, and
# sign-off's recovery floor at slow
CHECKS_RESET_TREE ?=
CHECKS_RESET_STAGES ?= 4
CHECKS_TIE_FANOUT ?= 8
CHECKS_RECOVERY_FLOOR ?= 2.0
ifneq ($(CHECKS_RESET_TREE),)
OWN_CHECKS += check-reset-tree
endif
# A release's checks beyond these, such as the model checks of the release whose model it keeps
CHECKS_EXTRA ?=
OWN_CHECKS += $(CHECKS_EXTRA)

.PHONY: own-checks $(OWN_CHECKS) check-reset-tree

check-scan-shift:
	python3 checks/scan_shift.py --netlist $(CHECKS_FINAL_NETLIST) --layout $(CHECKS_DEF) \
	  --work $(CHECKS_DIR)/scan_shift --threads $(CHECKS_THREADS)

check-reset-x:
	RESET_X_SIMULATE=$(CHECKS_SIMULATE) RESET_X_NETLIST=$(CHECKS_RESET_NETLIST) \
	  RESET_X_WORK=$(CHECKS_DIR)/reset_x checks/reset_x.sh

check-utilization:
	python3 checks/utilization.py --def $(CHECKS_DEF)

check-clock-tree:
	@mkdir -p $(CHECKS_DIR)/clock_tree
	set -o pipefail; CLOCK_DEF=$(CHECKS_DEF) CLOCK_WORK=$(CHECKS_DIR)/clock_tree \
	  CLOCK_LEAD_LOW=$(CHECKS_LEAD_LOW) CLOCK_LEAD_HIGH=$(CHECKS_LEAD_HIGH) $(CHECKS_CLOCK_BUDGETS) \
	  CLOCK_THREADS=$(CHECKS_THREADS) openroad -no_init -exit checks/clock_tree.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/clock_tree/clock_tree.log \
	  | grep -E '^(clk|reg_clk|macro|tree|spare|  |PASS|FAIL|Error|\[ERROR)'

check-reset-tree:
	python3 checks/reset_tree.py --def $(CHECKS_DEF) --run $(CHECKS_SIGNOFF_RUN) \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	  --lef $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
	  --stages $(CHECKS_RESET_STAGES) --tie-fanout $(CHECKS_TIE_FANOUT) \
	  --recovery-floor $(CHECKS_RECOVERY_FLOOR)
# The reset's arrival at the macro enables against the memory test's reset order, on the
# final netlist beside CHECKS_FINAL_NETLIST and its slow SPEF. Only a verdict line passes.
check-reset-order:
	@mkdir -p $(CHECKS_DIR)/reset_order
	RESET_VIEWS=$(dir $(CHECKS_FINAL_NETLIST)) openroad -no_init -exit scripts/reset_arrival.tcl \
	  > $(CHECKS_DIR)/reset_order/reset_order.log 2>&1; \
	  grep -E '^(clk|collar|macro|PASS|FAIL|Error)' $(CHECKS_DIR)/reset_order/reset_order.log; \
	  grep -q '^PASS reset order' $(CHECKS_DIR)/reset_order/reset_order.log

check-pin-order:
	python3 checks/pin_order.py --def $(CHECKS_DEF) --output $(CHECKS_PIN_ORDER) --supply \
	  $(if $(CHECKS_TAPS_FROM),--taps-from $(CHECKS_TAPS_FROM)) \
	  $(if $(CHECKS_TAPS_PER_RAIL),--taps-per-rail $(CHECKS_TAPS_PER_RAIL))

check-current-density:
	python3 checks/current_density.py --run $(CHECKS_SIGNOFF_RUN)

check-ir-drop:
	python3 checks/ir_drop.py --run $(CHECKS_SIGNOFF_RUN)

# Every check runs even after a failure, so one run shows every miss. A failing check with a
# row of its name in signoff/pending is a listed miss: it is printed as open and does not
# fail the run.
own-checks:
	@passed=0; failed=0; open=0; \
	for check in $(OWN_CHECKS); do \
	  echo "own-checks: $$check"; \
	  if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	  elif grep -qs "^$$check " signoff/pending; then \
	    echo "own-checks: OPEN $$check, $$(grep "^$$check " signoff/pending | cut -d' ' -f2- | sed 's/^ *//')"; \
	    open=$$((open + 1)); \
	  else echo "own-checks: FAIL $$check"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed, $$open open"; \
	test $$failed -eq 0

# READ-BACK OF THE VIEWS
# The views read as a parent reads them, against the sign-off run of the same layout. It is
# recorded once for a release and is no own check.
CHECKS_VIEWS ?= $(BUILD)/$(DESIGN)/views
CHECKS_READBACK_CORNERS ?= slow fast

.PHONY: readback
readback:
	@mkdir -p $(CHECKS_DIR)/readback
	set -o pipefail; for corner in $(CHECKS_READBACK_CORNERS); do \
	  READBACK_CORNER=$$corner READBACK_VIEWS=$(CHECKS_VIEWS) READBACK_WORK=$(CHECKS_DIR)/readback \
	  READBACK_SIGNOFF=$(CHECKS_SIGNOFF_RUN) \
	  READBACK_THREADS=$(CHECKS_THREADS) $(PNR) -exit checks/readback/readback.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/readback/readback_$$corner.log || exit 1; done
	set -o pipefail; python3 checks/readback/compare.py --views $(CHECKS_VIEWS) --signoff $(CHECKS_SIGNOFF_RUN) \
	  --readback $(CHECKS_DIR)/readback $(addprefix --corner ,$(CHECKS_READBACK_CORNERS)) \
	  | tee $(CHECKS_DIR)/readback/compare.txt
