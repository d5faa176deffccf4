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

.PHONY: all ci test model-test vectors check-vectors bench signoff signoff-frozen signoff-eco check-final check-final-eco clean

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
include flow/close.mk
include eco/kit.mk
include eco/eco.mk
include eco/release.mk
include eco/metal.mk
include flow/views.mk

PLACED_ODB = $(FLOW_RESULTS)/3_place.odb

# -----------------------------------------------------------------------------
# CI: function checks, flow through global placement, early sign-off
# -----------------------------------------------------------------------------

ci: model-test check-vectors release-1.2-model-test release-1.2-check-vectors
	$(SIGNOFF) run signoff/minnow_im.toml --only lock,design,bench,coverage,mutants
	$(MAKE) kit-update
	$(SIGNOFF) run signoff/minnow_im_metal.toml --only design,bench,coverage,mutants
	$(MAKE) place check-place
	$(SIGNOFF) run signoff/minnow_im.toml --early $(PLACED_ODB)

test: ci

# -----------------------------------------------------------------------------
# Sign-off: the frozen design and its ECO from a clean checkout
# -----------------------------------------------------------------------------
# The frozen design's sign-off and the ECOs both start from the routed frozen
# database, so they run side by side. The sign-offs run one at a time, since
# two of them side by side exceed the machine's memory. Every check runs even
# when an earlier one fails, so that every miss is known; the target fails if
# any fails.
signoff: close
	status=0; \
	$(MAKE) -k -j2 -Orecurse signoff-frozen eco-and-metal || status=1; \
	$(MAKE) signoff-eco || status=1; \
	$(MAKE) signoff-metal || status=1; \
	exit $$status

signoff-frozen:
	status=0; \
	$(SIGNOFF) run signoff/minnow_im.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-final || status=1; \
	exit $$status

signoff-eco:
	status=0; \
	$(SIGNOFF) run signoff/minnow_im_eco.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-final-eco || status=1; \
	exit $$status

check-final:
	status=0; \
	$(MAKE) scan-sim || status=1; \
	$(MAKE) xprop-sim || status=1; \
	$(MAKE) xprop-sim-netlist || status=1; \
	$(MAKE) clock-report || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-net-pins || status=1; \
	$(MAKE) check-fanout || status=1; \
	$(MAKE) check-spares || status=1; \
	exit $$status

# The same checks on the ECO database, with its own parasitics, then the
# banned-cell and frozen-SRAM checks
ECO_DB = $(BUILD)/eco/eco_final.odb

check-final-eco:
	status=0; \
	$(MAKE) scan-sim SCAN_DB=$(ECO_DB) \
	    SCAN_CHAIN_LIST=$(BUILD)/flow/results/ihp-sg13g2/minnow_im/base/scan_chains.txt || status=1; \
	$(MAKE) xprop-sim-netlist SCAN_DB=$(ECO_DB) || status=1; \
	$(MAKE) clock-report SCAN_DB=$(ECO_DB) SRAM_LIB_DIR=$(BUILD)/eco/kit \
	    SPEF_SLOW=$(BUILD)/eco/spef/eco_final_slow.spef SPEF_TYP=$(BUILD)/eco/spef/eco_final_typ.spef \
	    SPEF_FAST=$(BUILD)/eco/spef/eco_final_fast.spef || status=1; \
	$(MAKE) check-floorplan PLACED_DB=$(ECO_DB) || status=1; \
	$(MAKE) check-net-pins SCAN_DB=$(ECO_DB) || status=1; \
	$(MAKE) check-fanout SCAN_DB=$(ECO_DB) || status=1; \
	$(MAKE) check-spares SCAN_DB=$(ECO_DB) || status=1; \
	$(MAKE) check-eco || status=1; \
	exit $$status

# -----------------------------------------------------------------------------
# Release 1.2: the metal-only ECO on the kit-update database
# -----------------------------------------------------------------------------
# The patched RTL is synthesised as the flow does, for equivalence only.
RELEASE_1_2_FLOW = $(BUILD)/release_1_2/flow

.PHONY: release-1.2-synth xprop-sim-release signoff-metal check-final-metal eco-and-metal

release-1.2-synth: release-1.2
	$(MAKE) --no-print-directory synth FLOW_WORK=$(RELEASE_1_2_FLOW) \
	    VERILOG_FILES="$$(ls $(abspath $(BUILD))/release_1_2/rtl/*.sv | tr '\n' ' ')"

xprop-sim-release: release-1.2
	BUILD=$(BUILD) scripts/xprop_sim.sh $(BUILD)/release_1_2/rtl

eco-and-metal:
	$(MAKE) eco
	$(MAKE) release-1.2-synth
	$(MAKE) metal metal-report

signoff-metal:
	status=0; \
	$(SIGNOFF) run signoff/minnow_im_metal.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) check-final-metal || status=1; \
	exit $$status

METAL_DB = $(BUILD)/metal/metal_final.odb

check-final-metal:
	status=0; \
	$(MAKE) scan-sim SCAN_DB=$(METAL_DB) \
	    SCAN_CHAIN_LIST=$(BUILD)/flow/results/ihp-sg13g2/minnow_im/base/scan_chains.txt || status=1; \
	$(MAKE) xprop-sim-release || status=1; \
	$(MAKE) xprop-sim-netlist SCAN_DB=$(METAL_DB) || status=1; \
	$(MAKE) clock-report SCAN_DB=$(METAL_DB) SRAM_LIB_DIR=$(BUILD)/eco/kit \
	    SPEF_SLOW=$(BUILD)/metal/spef/metal_final_slow.spef SPEF_TYP=$(BUILD)/metal/spef/metal_final_typ.spef \
	    SPEF_FAST=$(BUILD)/metal/spef/metal_final_fast.spef || status=1; \
	$(MAKE) check-floorplan PLACED_DB=$(METAL_DB) || status=1; \
	$(MAKE) check-net-pins SCAN_DB=$(METAL_DB) || status=1; \
	$(MAKE) check-fanout SCAN_DB=$(METAL_DB) || status=1; \
	$(MAKE) check-eco ECO_CHECK_ODB=$(METAL_DB) || status=1; \
	$(MAKE) check-spares SCAN_DB=$(METAL_DB) SPARES_MODE=report || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/flow $(BUILD)/signoff $(BUILD)/vectors
