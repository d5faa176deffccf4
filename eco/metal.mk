# ==============================================================================
# metal.mk  Metal-only ECO on the kit-update database
# ==============================================================================

SHELL        := /bin/bash
BUILD        ?= build
FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= python3

METAL_START ?= $(BUILD)/eco/eco_final.odb
METAL_WORK  ?= $(BUILD)/metal
METAL_KIT   ?= $(BUILD)/kit_update

METAL_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
METAL_SRAM     = RM_IHPSG13_1P_1024x64_c2_bm_bist
METAL_SRAM_LEF = $(METAL_PLATFORM)/lef/$(METAL_SRAM).lef
METAL_SRAM_GDS = $(METAL_PLATFORM)/gds/$(METAL_SRAM).gds

METAL_ENV      = METAL_WORK=$(METAL_WORK) METAL_START=$(METAL_START)
METAL_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: metal metal-patch metal-route metal-gds metal-report metal-force

metal: metal-route metal-gds

metal-patch: $(METAL_WORK)/metal_1_patch.odb
metal-route: $(METAL_WORK)/metal_final.odb
metal-gds:   $(METAL_WORK)/metal_final.gds

# ------------------------------------------------------------------------------
# Input digests
# ------------------------------------------------------------------------------
# A stage runs again when the content of its inputs changes, not their dates,
# because a rewritten but equal patch would otherwise cost a full route. Each
# digest file is rewritten only when the digest differs.
METAL_PATCH_INPUTS = $(METAL_START) eco/metal_1_patch.tcl
METAL_ROUTE_INPUTS = $(METAL_WORK)/metal_1_patch.odb $(METAL_WORK)/touched_nets.txt \
    eco/metal_2_route.tcl flow/routing_layers.tcl
METAL_GDS_INPUTS   = $(METAL_WORK)/metal_final.def $(METAL_KIT)/sg13g2_tech.lef $(METAL_KIT)/sg13g2_stdcell.lef \
    $(METAL_SRAM_LEF) $(METAL_SRAM_GDS) $(METAL_PLATFORM)/gds/sg13g2_stdcell.gds \
    $(METAL_PLATFORM)/sg13g2.lyt $(METAL_PLATFORM)/sg13g2.map

# Contents alone are hashed, so that the same files under another path to the
# build folder count as unchanged.
define metal_digest
	mkdir -p $(dir $@)
	cat $(1) | sha256sum > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(METAL_WORK)/digest/patch.sha256: $(METAL_PATCH_INPUTS) metal-force
	$(call metal_digest,$(METAL_PATCH_INPUTS))

$(METAL_WORK)/digest/route.sha256: $(METAL_ROUTE_INPUTS) metal-force
	$(call metal_digest,$(METAL_ROUTE_INPUTS))

$(METAL_WORK)/digest/gds.sha256: $(METAL_GDS_INPUTS) metal-force
	$(call metal_digest,$(METAL_GDS_INPUTS))

metal-force:

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(METAL_WORK)/metal_1_patch.odb $(METAL_WORK)/touched_nets.txt &: $(METAL_WORK)/digest/patch.sha256
	mkdir -p $(METAL_WORK)/logs $(METAL_WORK)/reports
	set -o pipefail; $(METAL_ENV) $(METAL_OPENROAD) eco/metal_1_patch.tcl 2>&1 | tee $(METAL_WORK)/logs/metal_1_patch.log

# Outputs of an earlier route are removed first, so that a failed route leaves
# none behind. A failed route writes metal_2_failed.odb for inspection.
$(METAL_WORK)/metal_final.odb $(METAL_WORK)/metal_final.def $(METAL_WORK)/metal_final.v &: $(METAL_WORK)/digest/route.sha256
	rm -f $(METAL_WORK)/metal_final.odb $(METAL_WORK)/metal_final.def $(METAL_WORK)/metal_final.v $(METAL_WORK)/metal_2_failed.odb
	mkdir -p $(METAL_WORK)/logs
	set -o pipefail; $(METAL_ENV) $(METAL_OPENROAD) eco/metal_2_route.tcl 2>&1 | tee $(METAL_WORK)/logs/metal_2_route.log

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The layer tables find their LEF files relative to the DEF, so the tech file is
# written next to it.
$(METAL_WORK)/metal_final.gds: $(METAL_WORK)/digest/gds.sha256
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(METAL_PLATFORM)/sg13g2.lyt --output $(METAL_WORK)/klayout.lyt \
	    --lef-files $(METAL_KIT)/sg13g2_tech.lef $(METAL_KIT)/sg13g2_stdcell.lef $(METAL_SRAM_LEF) \
	    --reference-dir $(METAL_WORK) --map-files $(METAL_PLATFORM)/sg13g2.map
	set -o pipefail; GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=minnow_im -rd in_def=$(METAL_WORK)/metal_final.def \
	    -rd in_files="$(METAL_PLATFORM)/gds/sg13g2_stdcell.gds $(METAL_SRAM_GDS)" -rd seal_file="" \
	    -rd out_file=$(METAL_WORK)/metal_final.partial.gds -rd tech_file=$(METAL_WORK)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(METAL_WORK)/logs/metal_gds.log
	mv $(METAL_WORK)/metal_final.partial.gds $@

# ------------------------------------------------------------------------------
# Parasitics and timing on the updated kit
# ------------------------------------------------------------------------------
# The kit-update ECO's extraction and report scripts, with this folder as theirs
METAL_ECO_ENV = $(subst ECO_WORK=$(ECO_WORK),ECO_WORK=$(METAL_WORK),$(ECO_ENV))

$(METAL_WORK)/reports/metal_final.rpt: $(METAL_WORK)/metal_final.odb $(ECO_SRAM_LIBS) eco/metal_3_extract.tcl eco/eco_report.tcl
	set -o pipefail; $(METAL_ECO_ENV) ECO_ODB=$< $(ECO_OPENROAD) eco/metal_3_extract.tcl 2>&1 | \
	    tee $(METAL_WORK)/logs/metal_3_extract.log
	cat $(METAL_WORK)/reports/metal_1_patch.rpt $(METAL_WORK)/reports/metal_2_route.rpt > $@.partial
	for mode in func shift; do \
	    $(METAL_ECO_ENV) ECO_ODB=$< ECO_PARASITICS=metal_final ECO_MODE=$$mode ECO_REPORT=$@.partial \
	        $(ECO_OPENROAD) eco/eco_report.tcl > $(METAL_WORK)/logs/metal_final_$$mode.log 2>&1 || \
	        { tail -20 $(METAL_WORK)/logs/metal_final_$$mode.log; exit 1; }; \
	done
	mv $@.partial $@

metal-report: $(METAL_WORK)/reports/metal_final.rpt
