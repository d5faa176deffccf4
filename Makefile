# =============================================================================
# Makefile  Build, test and sign-off entry points
# =============================================================================

BUILD        ?= build
FLOW_THREADS ?= 8
SORT_ENTRIES ?= 32
PYTHON       ?= python3
SIGNOFF      ?= signoff
SIGNOFF_ARGS ?=

export BUILD FLOW_THREADS

.PHONY: all ci test model-test vectors check-vectors bench signoff check-final clean

all: place

# -----------------------------------------------------------------------------
# Model and vectors
# -----------------------------------------------------------------------------

model-test:
	$(PYTHON) model/test_model.py

vectors:
	$(PYTHON) model/gen_cases.py --sort-entries $(SORT_ENTRIES) --out tests/cases

# The committed vectors must be what the generator writes today.
check-vectors:
	rm -rf $(BUILD)/vectors
	$(PYTHON) model/gen_cases.py --sort-entries $(SORT_ENTRIES) --out $(BUILD)/vectors > /dev/null
	diff -r -q tests/cases $(BUILD)/vectors

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/minnow_im.toml --only lock,design,bench

# -----------------------------------------------------------------------------
# Flow
# -----------------------------------------------------------------------------

include flow/flow.mk
include flow/checks.mk
include eco/kit.mk
include flow/views.mk

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# -----------------------------------------------------------------------------
# CI: function checks, flow through global placement, early sign-off
# -----------------------------------------------------------------------------

ci: model-test check-vectors
	$(SIGNOFF) run signoff/minnow_im.toml --only lock,design,bench,coverage,mutants
	$(MAKE) place check-place
	$(SIGNOFF) run signoff/minnow_im.toml --early $(PLACED_ODB)

test: ci

# -----------------------------------------------------------------------------
# Sign-off: every level from a clean checkout, then the project's own checks
# -----------------------------------------------------------------------------
# The own checks run even when the sign-off command fails, so that every miss
# is known; the target fails if any of them fails.
signoff: finish
	status=0; \
	$(SIGNOFF) run signoff/minnow_im.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-final || status=1; \
	exit $$status

check-final:
	status=0; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xprop-sim || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-net-pins || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/vectors
