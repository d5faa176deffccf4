# ==============================================================================
# release.mk  Release 1.2 copy of the sources with its patches
# ==============================================================================

BUILD        ?= build
PYTHON       ?= python3
SORT_ENTRIES ?= 32

RELEASE_1_2             = $(BUILD)/release_1_2
RELEASE_1_2_VECTORS     = $(BUILD)/release_1_2_vectors
RELEASE_1_2_PATCHES     = $(wildcard eco/release_1_2_rtl.patch) eco/release_1_2_tests.patch

# Names and contents of the files in the given places. The copy is made again
# when an input changes, whatever its time stamp, or when the copy itself was
# edited.
RELEASE_1_2_HASH        = find $(1) -type f ! -name '*.pyc' -print0 | sort -z | xargs -0 sha256sum | sha256sum | cut -c1-16
RELEASE_1_2_INPUTS_HASH = $(call RELEASE_1_2_HASH,rtl tb model tests $(RELEASE_1_2_PATCHES))
RELEASE_1_2_COPY_HASH   = cd $(RELEASE_1_2) 2> /dev/null && $(call RELEASE_1_2_HASH,rtl tb model tests)
RELEASE_1_2_STATE       = echo "inputs $$($(RELEASE_1_2_INPUTS_HASH)) copy $$($(RELEASE_1_2_COPY_HASH))"

# patch reads no answers from stdin, so a missing file or an applied patch
# fails instead of waiting. Fuzz 0 makes a hunk with moved context a reject.
RELEASE_1_2_PATCH       = patch -p1 --no-backup-if-mismatch --forward --fuzz=0 -d $(RELEASE_1_2).new

.PHONY: release-1.2 release-1.2-copy release-1.2-model-test release-1.2-check-vectors

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

release-1.2: eco/release_1_2_tests.patch
	@if [ "$$($(RELEASE_1_2_STATE))" = "$$(cat $(RELEASE_1_2).state 2> /dev/null)" ]; then \
	    echo "$(RELEASE_1_2) is up to date"; \
	else \
	    $(MAKE) --no-print-directory release-1.2-copy; \
	fi

# Only the four source folders are replaced, so that the metal-only ECO's own
# results under the same folder stay.
release-1.2-copy:
	rm -rf $(RELEASE_1_2).new $(RELEASE_1_2).state
	mkdir -p $(RELEASE_1_2).new
	cp -R rtl tb model tests $(RELEASE_1_2).new/
	find $(RELEASE_1_2).new -name __pycache__ -prune -exec rm -rf {} +
	$(foreach patch,$(RELEASE_1_2_PATCHES),$(RELEASE_1_2_PATCH) -i $(abspath $(patch)) < /dev/null &&) true
	mkdir -p $(RELEASE_1_2)
	cd $(RELEASE_1_2) && rm -rf rtl tb model tests
	mv $(RELEASE_1_2).new/rtl $(RELEASE_1_2).new/tb $(RELEASE_1_2).new/model $(RELEASE_1_2).new/tests $(RELEASE_1_2)/
	rmdir $(RELEASE_1_2).new
	$(RELEASE_1_2_STATE) > $(RELEASE_1_2).state

# ------------------------------------------------------------------------------
# Model and vectors of the copy
# ------------------------------------------------------------------------------

release-1.2-model-test: release-1.2
	$(PYTHON) $(RELEASE_1_2)/model/test_model.py

# The copy's vectors must be what its generator writes.
release-1.2-check-vectors: release-1.2
	rm -rf $(RELEASE_1_2_VECTORS)
	$(PYTHON) $(RELEASE_1_2)/model/gen_cases.py --sort-entries $(SORT_ENTRIES) --out $(RELEASE_1_2_VECTORS) > /dev/null
	diff -r -q $(RELEASE_1_2)/tests/cases $(RELEASE_1_2_VECTORS)
