# RELEASE 1.1 PATCHED COPY
# Release 1.0's sources stay as they are. Release 1.1's patches apply to a copy, whose cases
# the patched model writes. Later releases start from the same patches. The ECO stage that
# made 1.1's layout from 1.0's runs at the commit that the README names.
ECO_BUILD := $(BUILD)/eco
ECO_SOURCE := $(ECO_BUILD)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS := design.json $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv)) \
  $(sort $(shell find tests/cases -type f))

.PHONY: eco-source eco-model-check eco_force
eco_force:

# PATCHED COPY
# A release's copy holds the sources with its patches applied in order, the cases that its
# patched model writes and, where it is not 1.0's, its clk period. The stamp is written under
# a name of the process's own, so that makes which check it side by side never move each
# other's file. Arguments: the release's build folder, its patches, its clk period or none.
define patched_copy
$(1)/source.sha256: eco_force
	@mkdir -p $$(@D)
	@sha256sum $$(ECO_ORIGINALS) $(2) eco/relocate.py > $$@.new.$$$$$$$$; \
	  if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi

$(1)/source/design.json: $(1)/source.sha256
	rm -rf $(1)/source $(1)/source.new
	mkdir -p $(1)/source.new
	tar -cf - $$(filter-out $$(ECO_PATCHES) eco/relocate.py,$$(ECO_ORIGINALS)) | tar -xf - -C $(1)/source.new
	for patch in $(2); do patch -p1 -s -d $(1)/source.new < $$$$patch || exit 1; done
	cd $(1)/source.new && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 python3 model/gen_cases.py tests/cases
	python3 eco/relocate.py --design $(1)/source.new/design.json --root $(1)/source
	$(if $(3),python3 eco/relocate.py --design $(1)/source.new/design.json --clock clk=$(3))
	mv $(1)/source.new $(1)/source
endef

$(eval $(call patched_copy,$(ECO_BUILD),$(ECO_PATCHES),))

eco-source: $(ECO_SOURCE)/design.json

# The patched model's own checks, on the copy
eco-model-check: $(ECO_SOURCE)/design.json
	cd $(ECO_SOURCE) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 python3 model/test_model.py
	cd $(ECO_SOURCE) && PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 python3 model/test_model.py --mutants

# EFFECT OF THE CHANGE
# The model of each release on every committed case and on random-phase targets
.PHONY: store-effect
store-effect: $(ECO_SOURCE)/design.json
	PYTHONDONTWRITEBYTECODE=1 OMP_NUM_THREADS=1 python3 scripts/store_effect.py --before model \
	  --after $(ECO_SOURCE)/model --cases tests/cases --output runs/store_effect.txt
