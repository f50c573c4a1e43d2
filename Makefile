# Unurgunite-MTR build: RTL checks, test cases, synthesis, layout and sign-off.
# Results go to build/, which holds nothing that is committed.

SHELL := /bin/bash
.DEFAULT_GOAL := all
BUILD := build
DESIGN := mtr
THREADS ?= 4

include $(wildcard model/model.mk tests/unit/unit.mk tools/tools.mk flow/flow.mk flow/backend.mk checks/checks.mk \
  eco/eco.mk grade/grade.mk)

# SIGN-OFF
.PHONY: bench early signoff
bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench

early: $(BUILD)/$(DESIGN)/place/placed.def
	signoff run signoff/$(DESIGN).toml --early $<

# The own checks run even when the command fails, so one run shows every miss. A release
# run adds SIGNOFF_FLAGS=--release, under which no item may stay open. Release 1.1 follows,
# since its ECO starts from 1.0's layout and repairs against 1.0's sign-off parasitics.
SIGNOFF_FLAGS ?=
signoff: views
	signoff run signoff/$(DESIGN).toml -j 8 $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	$(MAKE) --no-print-directory signoff-eco || status=1; \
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
CI_STEPS := model-check unit formal ci-bench ci-eco-bench place equiv early check-floorplan

.PHONY: ci ci-bench formal
# Proofs that two surviving mutants of the fetch unit change nothing where it is read
formal:
	bash tests/formal/run.sh

ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci-bench

ci-eco-bench: eco-source
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants -j $(THREADS) \
	  --out $(BUILD)/signoff/ci-eco-bench

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else echo "ci: FAIL $$step"; failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
