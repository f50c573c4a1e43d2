# Unurgunite-MTR build: RTL checks, test cases, synthesis, layout and sign-off.
# Results go to build/, which holds nothing that is committed.

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build
DESIGN := mtr
THREADS ?= 4

include $(wildcard model/model.mk tests/unit/unit.mk tools/tools.mk flow/flow.mk flow/backend.mk checks/checks.mk \
  eco/eco.mk grade/grade.mk grade/gated.mk \
  eco/release_2_2/eco.mk eco/release_2_3/b0.mk derivative/compact.mk eco/release_3_1/b1.mk)

# SIGN-OFF
.PHONY: bench early signoff
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

early: $(BUILD)/$(DESIGN)/place/placed.def
	signoff run signoff/$(DESIGN).toml --early $< -j $(THREADS)

# The own checks run even when the command fails, so one run shows every miss. A release
# run adds SIGNOFF_FLAGS=--release, under which no item may stay open. Release 1.1 follows
# 1.0, since its ECO starts from 1.0's layout and repairs against 1.0's sign-off parasitics.
# The 150 MHz grades of releases 2.0 and 2.1 need only 1.0's final layout, which their
# footprint checks read, so they run beside that chain. Release 2.2 follows 2.1 in its chain,
# since its ECO starts from 2.1's final layout. Release 2.3 is a new layout in 1.0's footprint
# and follows 2.0 in its chain: with four sign-off runs side by side the machine's 48 GB ran
# out and one run was killed. Release 3.0 is 2.3's netlist in a new layout, and follows 1.1
# in its chain. Release 3.1 has a synthesis and layout of its own and follows 2.2, whose chain
# is the shortest. Each sign-off run then takes SIGNOFF_JOBS threads, and each release writes
# a log of its own. Release 1.1's patched copy, and 2.3's copy and synthesis, which 3.0 reads
# too, are made once before the chains start, as in CI, so that no two chains build one
# folder.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
SIGNOFF_LOGS := $(BUILD)/signoff/logs
SIGNOFF_CHAINS := releases_1 release_3_0 release_2_0 release_2_1 release_2_2 release_2_3 release_3_1
signoff: views eco-source b0-synth
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@{ ( signoff run signoff/$(DESIGN).toml -j 5 $(SIGNOFF_FLAGS); status=$$?; \
	    $(MAKE) --no-print-directory own-checks || status=1; \
	    $(MAKE) --no-print-directory handoff || status=1; \
	    $(MAKE) --no-print-directory signoff-eco SIGNOFF_JOBS=5 $(CI_ARGS_SOURCE) || status=1; \
	    exit $$status ) > $(SIGNOFF_LOGS)/releases_1.log 2>&1; status=$$?; \
	  $(MAKE) --no-print-directory signoff-compact SIGNOFF_JOBS=5 $(CI_ARGS_SOURCE) COMPACT_SYNTH= \
	    > $(SIGNOFF_LOGS)/release_3_0.log 2>&1 || status=1; \
	  exit $$status; } & first=$$!; \
	{ $(MAKE) --no-print-directory signoff-grade SIGNOFF_JOBS=5 $(CI_ARGS_SOURCE) \
	    > $(SIGNOFF_LOGS)/release_2_0.log 2>&1; status=$$?; \
	  $(MAKE) --no-print-directory signoff-b0 SIGNOFF_JOBS=5 $(CI_ARGS_SOURCE) \
	    > $(SIGNOFF_LOGS)/release_2_3.log 2>&1 || status=1; \
	  exit $$status; } & grade=$$!; \
	{ $(MAKE) --no-print-directory signoff-gated SIGNOFF_JOBS=5 $(CI_ARGS_SOURCE) \
	    > $(SIGNOFF_LOGS)/release_2_1.log 2>&1; status=$$?; \
	  $(MAKE) --no-print-directory signoff-metal SIGNOFF_JOBS=5 $(CI_ARGS_SOURCE) \
	    > $(SIGNOFF_LOGS)/release_2_2.log 2>&1 || status=1; \
	  $(MAKE) --no-print-directory signoff-b1 SIGNOFF_JOBS=5 \
	    > $(SIGNOFF_LOGS)/release_3_1.log 2>&1 || status=1; \
	  exit $$status; } & gated=$$!; \
	echo "signoff: releases 1.0, 1.1 and 3.0, 2.0 and 2.3, and 2.1, 2.2 and 3.1 side by side, logs in $(SIGNOFF_LOGS)"; \
	status=0; \
	wait $$first || status=1; \
	wait $$grade || status=1; \
	wait $$gated || status=1; \
	for chain in $(SIGNOFF_CHAINS); do \
	  echo "signoff: $$chain"; \
	  [ -s $(SIGNOFF_LOGS)/$$chain.log ] || { echo "  no log: the chain did not run it"; status=1; continue; }; \
	  grep -E '^(SIGNOFF |FAIL |OPEN |own-checks: (OPEN|FAIL)|[0-9]+ passed, [0-9]+ failed)' $(SIGNOFF_LOGS)/$$chain.log \
	    | sed 's/^/  /'; \
	done; \
	exit $$status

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
# Each step runs even after a failure, so one run shows every miss.
CI_STEPS := model-check unit formal ci-bench ci-eco-bench place equiv early check-floorplan \
  grade-bench grade-place grade-equiv grade-early grade-floorplan \
  gated-bench gated-place gated-equiv gated-early gated-floorplan metal-ci-bench metal-equiv \
  b0-ci-bench b0-place b0-equiv b0-floorplan b0-early \
  compact-place compact-equiv compact-floorplan compact-early \
  b1-ci-bench b1-place b1-equiv b1-floorplan b1-early
CI_LOGS := $(BUILD)/ci

.PHONY: ci ci-bench formal
# Proofs that two surviving mutants of the fetch unit change nothing where it is read
formal:
	bash tests/formal/run.sh

ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-bench

ci-eco-bench: eco-source
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/ci-eco-bench

# CHAINS
# Chains run side by side and the steps of a chain in order, each make at its chain's
# THREADS. The sum is kept at 14, one core under the CI machine's 15. A chain holds every
# step that writes its folders, so the synthesis of build/mtr, build/mtr_150 and
# build/mtr_150_gated is checked by one make at a time.
CI_CHAINS := models bench eco layout gated
CI_CHAIN_models := model-check unit formal b0-place b0-equiv b0-floorplan b0-early compact-place \
  compact-equiv compact-floorplan compact-early
CI_CHAIN_bench := ci-bench b1-ci-bench
CI_CHAIN_eco := ci-eco-bench metal-ci-bench metal-equiv
CI_CHAIN_layout := place equiv early check-floorplan grade-bench grade-place grade-equiv grade-early \
  grade-floorplan b0-ci-bench
CI_CHAIN_gated := gated-bench gated-place gated-equiv gated-floorplan gated-early b1-place b1-equiv \
  b1-floorplan b1-early
CI_THREADS_models := 2
CI_THREADS_bench := 3
CI_THREADS_eco := 3
CI_THREADS_layout := 3
CI_THREADS_gated := 3

# Releases 1.0 and 2.0 share a chain, because an early run starts a timer for every mode and
# corner at once whatever THREADS is, and 2.1's early run comes last in its own chain. Each
# bench step comes before its early run, which reads the design file that it writes.

# Release 2.2's patched copy and its synthesis are made and read in the eco chain alone.
# Release 2.3's bench follows 2.0's, and its synthesis, placement and early run follow the
# model's checks, which are short. Release 3.0 places 2.3's netlist, so its steps follow 2.3's
# in the same chain. Release 3.1's bench follows 1.0's, and its synthesis and layout follow
# 2.1's steps. The five bench runs with mutants, the longest steps, are spread over three
# chains.

# Release 1.0 is proved on the last netlist of the flow through placement.
CI_ARGS_equiv := EQUIV_NETLIST=$(BUILD)/$(DESIGN)/place/placed.v

# Release 1.1's patched copy is made once before the chains that read it start. Their makes
# then take it as it stands (-o on its stamp), because two makes that check the stamp at
# once race on the same file. The copies of 2.3 and 3.1, which two chains each read, are
# made at the same time, minutes before the first step that reads them.
CI_AFTER_SOURCE := eco layout gated
CI_ARGS_SOURCE := -o $(ECO_BUILD)/source.sha256

ci_chain = { $(foreach step,$(CI_CHAIN_$(1)),$(strip ci_step $(CI_THREADS_$(1)) $(step) $(CI_ARGS_$(step)) \
  $(if $(filter $(1),$(CI_AFTER_SOURCE)),$(CI_ARGS_SOURCE)));) }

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
	if $(MAKE) --no-print-directory eco-source b0-source b1-source > $(CI_LOGS)/eco-source.log 2>&1; then \
	  $(foreach chain,$(CI_AFTER_SOURCE),$(call ci_chain,$(chain)) &) \
	else \
	  echo "ci: FAIL eco-source b0-source b1-source, so $(foreach chain,$(CI_AFTER_SOURCE),$(CI_CHAIN_$(chain))) cannot run"; \
	  tail -n 20 $(CI_LOGS)/eco-source.log; \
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
