# UNIT BENCHES
UNIT_SUITES := $(sort $(wildcard tests/unit/*/run.sh))

.PHONY: unit
unit:
	@test -n "$(UNIT_SUITES)" || { echo "unit: no suites found"; exit 1; }
	@failed=0; \
	for suite in $(UNIT_SUITES); do \
	  echo "unit: $$suite"; \
	  bash $$suite || { echo "unit: FAIL $$suite"; failed=$$((failed + 1)); }; \
	done; \
	test $$failed -eq 0
