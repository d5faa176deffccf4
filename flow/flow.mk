# ==============================================================================
# flow.mk  Synthesis to placement and the placement checks
# ==============================================================================

SHELL        := /bin/bash
FLOW_THREADS ?= 8
BUILD        ?= build
FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= $(BUILD)/flow

FLOW_CONFIG  := $(abspath flow/config.mk)
FLOW_RESULTS  = $(FLOW_WORK)/results/ihp-sg13g2/minnow_im/base
FLOW_REPORTS  = $(FLOW_WORK)/reports/ihp-sg13g2/minnow_im/base
FLOW_LOGS     = $(FLOW_WORK)/logs/ihp-sg13g2/minnow_im/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(abspath $(FLOW_WORK)) \
    NUM_CORES=$(FLOW_THREADS) FLOW_HOME=$(FLOW_HOME)

OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

KIT_LIB    = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_VIEWS = $(addprefix $(FLOW_WORK)/kit/RM_IHPSG13_1P_1024x64_c2_bm_bist_,slow_1p08V_125C.lib fast_1p32V_m55C.lib)

.PHONY: synth floorplan place cts route finish check-place clean-flow

# ------------------------------------------------------------------------------
# Run-time copies of kit views
# ------------------------------------------------------------------------------
# The SRAM views give A_DOUT a max_capacitance of 6.4e-14 in a library whose
# unit is the pF, which stops the resizer (RSZ-0169). The copies take 64 fF.
$(FLOW_WORK)/kit/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
synth: $(SRAM_VIEWS)
	$(ORFS) synth
	RESULTS_DIR=$(FLOW_RESULTS) REPORTS_DIR=$(FLOW_REPORTS) \
	    $(OPENROAD) flow/synth_report.tcl

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

finish: route
	$(ORFS) finish

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Each sign-off mode is read on the placed design. A name that matches nothing or
# any count from check_setup fails the rule, as does a crash of the tool.
CHECK_MODES = func shift
CHECK_LIBS  = $(KIT_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(word 1,$(SRAM_VIEWS))

check-place: $(SRAM_VIEWS)
	set -o pipefail; for mode in $(CHECK_MODES); do \
	    RESULTS_DIR=$(FLOW_RESULTS) FLOW_LIBS="$(CHECK_LIBS)" MODE_SDC=constraints/minnow_im_$$mode.sdc \
	        $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(FLOW_LOGS)/check_place_$$mode.log || exit 1; \
	    if grep -E "not found|^Warning: There (is|are)" $(FLOW_LOGS)/check_place_$$mode.log; then \
	        echo "check-place: constraints of mode $$mode fail"; exit 1; fi; \
	done
	set -o pipefail; RESULTS_DIR=$(FLOW_RESULTS) FLOW_CONFIG=$(FLOW_CONFIG) \
	    $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/check_floorplan.log

clean-flow:
	rm -rf $(FLOW_WORK)

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------
PICTURE_ODB ?= $(BUILD)/close/eco_final.odb

.PHONY: picture
picture:
	openroad -python -no_splash -exit scripts/layout_picture.py $(PICTURE_ODB) $(BUILD)/layout.png
