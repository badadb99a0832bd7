# Release 1.4: the strip mask, as a functional ECO of release 1.3's routed top
#
# The frozen RTL, model and testbench stay as they are. Their patches in
# eco/strip_mask are applied to a copy in build/strip_mask/src, in the order
# RTL, model, tests, and the copy's model writes its cases again.

STRIP_MASK = build/strip_mask
STRIP_MASK_SRC = $(STRIP_MASK)/src
STRIP_MASK_PATCHES = $(wildcard eco/strip_mask/rtl.patch eco/strip_mask/model.patch eco/strip_mask/test.patch)
STRIP_MASK_FROZEN = $(shell find rtl model tb tests/cases -type f -not -name '*.pyc' | sort)

.PHONY: strip-mask-copy

strip-mask-copy: $(STRIP_MASK_SRC)/applied

$(STRIP_MASK_SRC)/applied: $(STRIP_MASK_PATCHES) $(STRIP_MASK_FROZEN) eco/strip_mask/strip_mask.mk
	rm -rf $(STRIP_MASK_SRC)
	mkdir -p $(STRIP_MASK_SRC)/tests
	cp -r rtl model tb $(STRIP_MASK_SRC)/
	cp -r tests/cases $(STRIP_MASK_SRC)/tests/
	rm -rf $(STRIP_MASK_SRC)/model/__pycache__
	for patch in $(STRIP_MASK_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(STRIP_MASK_SRC) < $$patch || exit 1; \
	done
	python3 $(STRIP_MASK_SRC)/model/make_cases.py --out $(STRIP_MASK_SRC)/tests/cases
	touch $@
