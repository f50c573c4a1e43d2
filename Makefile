# Unurgunite-MTR build: RTL checks, test cases, synthesis, layout and sign-off.
# Results go to build/, which holds nothing that is committed.

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build
DESIGN := mtr
THREADS ?= 4

include $(wildcard model/model.mk tests/unit/unit.mk tools/tools.mk flow/flow.mk flow/backend.mk checks/checks.mk \
  eco/eco.mk grade/grade.mk grade/gated.mk \
  eco/release_2_2/eco.mk eco/release_2_3/b0.mk derivative/compact.mk eco/release_3_1/b1.mk \
  eco/release_1_3/r13.mk eco/release_2_4/r24.mk)

# A plain make builds and signs off every release on offer.
.PHONY: all
all: signoff

# SIGN-OFF
.PHONY: bench early signoff
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

early: $(BUILD)/$(DESIGN)/place/placed.def
	signoff run signoff/$(DESIGN).toml --early $< -j $(THREADS)

# The releases on offer are 1.3, 2.4 and 3.1 (README, section Releases, slots and clocks).
# Each is a layout of its own and runs in a chain of its own, beside the others, at
# SIGNOFF_JOBS threads, with a log of its own. Their footprint checks start from 1.0's final layout, and 2.4 and 3.1 read
# one patched copy and synthesis, so those are made before the chains start. The own checks
# run even when the command fails, so one run shows every miss. A release run adds
# SIGNOFF_FLAGS=--release, under which no item may stay open.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 5
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_RELEASES := r13 r24 b1
signoff: final eco-source r13-source b1-synth
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@$(foreach release,$(SIGNOFF_RELEASES),$(MAKE) --no-print-directory signoff-$(release) \
	  SIGNOFF_JOBS=$(SIGNOFF_JOBS) R24_SYNTH= > $(SIGNOFF_LOGS)/$(release).log 2>&1 & pid_$(release)=$$!;) \
	echo "signoff: releases 1.3, 2.4 and 3.1 side by side, logs in $(SIGNOFF_LOGS)"; \
	status=0; \
	$(foreach release,$(SIGNOFF_RELEASES),wait $$pid_$(release) || status=1;) \
	for release in $(SIGNOFF_RELEASES); do \
	  echo "signoff: $$release"; \
	  [ -s $(SIGNOFF_LOGS)/$$release.log ] || { echo "  no log: the release did not run"; status=1; continue; }; \
	  grep -E '^(SIGNOFF |FAIL |OPEN |own-checks: (OPEN|FAIL)|[0-9]+ passed, [0-9]+ failed)' $(SIGNOFF_LOGS)/$$release.log \
	    | sed 's/^/  /'; \
	done; \
	exit $$status

# Arrival of rst_n's assertion at the clk registers, the collars and the macro enables, from a
# release's views
RESET_VIEWS ?= $(BUILD)/mtr_r13/views
.PHONY: reset-arrival
reset-arrival:
	set -o pipefail; RESET_VIEWS=$(RESET_VIEWS) openroad -no_init -exit scripts/reset_arrival.tcl 2>&1 \
	  | grep -E '^(clk|collar|macro|PASS|FAIL|Error)'

# HAND-OFF
# The power results come from the sign-off run, and the manifest comes last, over the
# whole views folder.
HANDOFF_DIR ?= $(BUILD)/$(DESIGN)/views
HANDOFF_RUN ?= $(BUILD)/signoff/$(DESIGN)
HANDOFF_DEF ?= $(BUILD)/$(DESIGN)/final/final.def
.PHONY: handoff
handoff:
	python3 scripts/power_results.py --run $(HANDOFF_RUN) --def $(HANDOFF_DEF) --out $(HANDOFF_DIR)/power
	python3 scripts/manifest.py $(HANDOFF_DIR)

# CONTINUOUS INTEGRATION
# CI covers the releases on offer. Each step runs even after a failure, so one run shows
# every miss.
CI_STEPS := model-check unit formal r13-ci-bench r13-level-check b1-ci-bench \
  r13-place r13-equiv r13-early r13-floorplan \
  b1-place b1-equiv b1-early b1-floorplan r24-place r24-equiv r24-early r24-floorplan
CI_LOGS := $(BUILD)/ci

.PHONY: ci ci-bench formal
# Proofs that two surviving mutants of the fetch unit change nothing where it is read
formal:
	bash tests/formal/run.sh

ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-bench

# CHAINS
# Chains run side by side and the steps of a chain in order, each make at its chain's
# THREADS. The sum is kept at 14, one core under the CI machine's 15. A chain holds every
# step that writes its folders: 2.4 lays out 3.1's netlist, so its steps follow 3.1's. The
# two bench runs with mutants, the longest steps, have chains of their own, and 1.3's sharpness
# unit check follows its bench.
CI_CHAINS := models bench_1_3 bench_3_1 layout_1_3 layout_3_1
CI_CHAIN_models := model-check unit formal
CI_CHAIN_bench_1_3 := r13-ci-bench r13-level-check
CI_CHAIN_bench_3_1 := b1-ci-bench
CI_CHAIN_layout_1_3 := r13-place r13-equiv r13-floorplan r13-early
CI_CHAIN_layout_3_1 := b1-place b1-equiv b1-floorplan b1-early r24-place r24-equiv r24-floorplan r24-early
CI_THREADS_models := 2
CI_THREADS_bench_1_3 := 3
CI_THREADS_bench_3_1 := 3
CI_THREADS_layout_1_3 := 3
CI_THREADS_layout_3_1 := 3

# The patched copies of 1.3 and 3.1, which two chains each read, are made once before those
# chains start.
CI_AFTER_SOURCE := bench_1_3 bench_3_1 layout_1_3 layout_3_1

ci_chain = { $(foreach step,$(CI_CHAIN_$(1)),$(strip ci_step $(CI_THREADS_$(1)) $(step));) }

# A step's result line holds its verdict, seconds and threads. A step without one failed.
ci:
	@test "$(sort $(CI_STEPS))" = "$(sort $(foreach chain,$(CI_CHAINS),$(CI_CHAIN_$(chain))))" \
	  || { echo "ci: the chains do not hold exactly the steps of CI_STEPS"; exit 1; }
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)
	@ci_step() { \
	  local threads=$$1 step=$$2 start=$$(date +%s) result=FAIL; shift 2; \
	  echo "ci: $$step at $$threads threads"; \
	  $(MAKE) --no-print-directory $$step THREADS=$$threads "$$@" > $(CI_LOGS)/$$step.log 2>&1 && result=pass; \
	  echo "$$result $$(( $$(date +%s) - start )) $$threads" > $(CI_LOGS)/$$step.result; \
	  echo "ci: $$step $$result after $$(( $$(date +%s) - start )) s"; }; \
	$(foreach chain,$(filter-out $(CI_AFTER_SOURCE),$(CI_CHAINS)),$(call ci_chain,$(chain)) &) \
	if $(MAKE) --no-print-directory r13-source b1-source > $(CI_LOGS)/sources.log 2>&1; then \
	  $(foreach chain,$(CI_AFTER_SOURCE),$(call ci_chain,$(chain)) &) \
	else \
	  echo "ci: FAIL r13-source b1-source, so $(foreach chain,$(CI_AFTER_SOURCE),$(CI_CHAIN_$(chain))) cannot run"; \
	  tail -n 20 $(CI_LOGS)/sources.log; \
	fi; \
	wait
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -qs '^pass ' $(CI_LOGS)/$$step.result; then passed=$$((passed + 1)); continue; fi; \
	  echo "ci: FAIL $$step"; failed=$$((failed + 1)); \
	  if [ -f $(CI_LOGS)/$$step.log ]; then tail -n 30 $(CI_LOGS)/$$step.log; else echo "ci: $$step did not run"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
