# ==============================================================================
# eco.mk  Kit-update ECO on the signed-off routed database
# ==============================================================================

BUILD        ?= build
FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= python3

ECO_START ?= $(BUILD)/close/eco_final.odb
ECO_WORK  ?= $(BUILD)/eco
ECO_KIT   ?= $(BUILD)/kit_update

ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
ECO_SRAM     = RM_IHPSG13_1P_1024x64_c2_bm_bist
ECO_SRAM_LEF = $(ECO_PLATFORM)/lef/$(ECO_SRAM).lef
ECO_SRAM_GDS = $(ECO_PLATFORM)/gds/$(ECO_SRAM).gds
ECO_SRAM_LIBS = $(addprefix $(ECO_WORK)/kit/$(ECO_SRAM)_,slow_1p08V_125C.lib typ_1p20V_25C.lib fast_1p32V_m55C.lib)
ECO_KIT_FILES = $(addprefix $(ECO_KIT)/,sg13g2_tech.lef sg13g2_stdcell.lef IHP_rcx_patterns.rules banned_cells.txt)

# ------------------------------------------------------------------------------
# Repair settings
# ------------------------------------------------------------------------------
# The platform's dont_use list and the flow's delay cells; the banned cells are
# added by the scripts from banned_cells.txt.
ECO_DONT_USE ?= sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1

# The flow keeps 40% of the slew and capacitance limits in hand for its wire
# estimates. Here most nets carry extracted parasitics, so 10% is kept.
ECO_SLEW_MARGIN  ?= 10
ECO_CAP_MARGIN   ?= 10
ECO_SETUP_MARGIN ?= 0.05
ECO_HOLD_MARGIN  ?= 0.05

# Cells are taken down in size only on paths with more slack than this
ECO_RECOVER        ?= 1
ECO_RECOVER_MARGIN ?= 0.20

# The closing stage of the frozen design repairs a database that no
# replacement has touched
ECO_REPAIR_ALWAYS ?= 0

ECO_ENV = ECO_WORK=$(ECO_WORK) ECO_KIT=$(ECO_KIT) ECO_START=$(ECO_START) \
    ECO_SRAM_LIB_DIR=$(ECO_WORK)/kit ECO_SRAM_LEF=$(ECO_SRAM_LEF) \
    ECO_ORIGINAL_TECH_LEF=$(ECO_PLATFORM)/lef/sg13g2_tech.lef \
    ECO_DONT_USE="$(ECO_DONT_USE)" ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
    ECO_RECOVER=$(ECO_RECOVER) ECO_RECOVER_MARGIN=$(ECO_RECOVER_MARGIN) ECO_REPAIR_ALWAYS=$(ECO_REPAIR_ALWAYS) FLOW_HOME=$(FLOW_HOME)
ECO_OPENROAD = openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit
ECO_SCRIPTS  = eco/eco_setup.tcl

.PHONY: eco eco-extract eco-replace eco-repair eco-route eco-report check-eco check-banned check-sram-frozen

eco: eco-report
	$(CHECK_ECO)

# ------------------------------------------------------------------------------
# Run-time copies of the SRAM views
# ------------------------------------------------------------------------------
# As in the flow, A_DOUT's max_capacitance takes 64 fF in place of 6.4e-14.
$(ECO_WORK)/kit/%.lib: $(ECO_PLATFORM)/lib/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : 0.064/' $< > $@

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------
$(ECO_WORK)/eco_1_extract.odb: $(ECO_START) $(ECO_KIT_FILES) eco/eco_1_extract.tcl $(ECO_SCRIPTS)
	mkdir -p $(ECO_WORK)/logs $(ECO_WORK)/reports
	set -o pipefail; $(ECO_ENV) $(ECO_OPENROAD) eco/eco_1_extract.tcl 2>&1 | tee $(ECO_WORK)/logs/eco_1_extract.log

$(ECO_WORK)/eco_2_replace.odb: $(ECO_WORK)/eco_1_extract.odb $(ECO_SRAM_LIBS) eco/eco_2_replace.tcl $(ECO_SCRIPTS)
	set -o pipefail; $(ECO_ENV) $(ECO_OPENROAD) eco/eco_2_replace.tcl 2>&1 | tee $(ECO_WORK)/logs/eco_2_replace.log

$(ECO_WORK)/eco_3_repair.odb: $(ECO_WORK)/eco_2_replace.odb eco/eco_3_repair.tcl $(ECO_SCRIPTS)
	set -o pipefail; $(ECO_ENV) $(ECO_OPENROAD) eco/eco_3_repair.tcl 2>&1 | tee $(ECO_WORK)/logs/eco_3_repair.log

$(ECO_WORK)/eco_4_route.odb: $(ECO_WORK)/eco_3_repair.odb eco/eco_4_route.tcl $(ECO_SCRIPTS)
	set -o pipefail; $(ECO_ENV) $(ECO_OPENROAD) eco/eco_4_route.tcl 2>&1 | tee $(ECO_WORK)/logs/eco_4_route.log

eco-extract: $(ECO_WORK)/reports/eco_1_start.rpt
eco-replace: $(ECO_WORK)/eco_2_replace.odb
eco-repair:  $(ECO_WORK)/eco_3_repair.odb
eco-route:   $(ECO_WORK)/eco_4_route.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------
# The layer tables find their LEF files relative to the DEF, so the tech file is
# written next to it.
$(ECO_WORK)/eco_final.gds: $(ECO_WORK)/eco_4_route.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ECO_PLATFORM)/sg13g2.lyt --output $(ECO_WORK)/klayout.lyt \
	    --lef-files $(ECO_KIT)/sg13g2_tech.lef $(ECO_KIT)/sg13g2_stdcell.lef $(ECO_SRAM_LEF) \
	    --reference-dir $(ECO_WORK) --map-files $(ECO_PLATFORM)/sg13g2.map
	set -o pipefail; GDS_ALLOW_EMPTY='RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	    klayout -zz -rd design_name=minnow_im -rd in_def=$(ECO_WORK)/eco_final.def \
	    -rd in_files="$(ECO_PLATFORM)/gds/sg13g2_stdcell.gds $(ECO_SRAM_GDS)" -rd seal_file="" \
	    -rd out_file=$(ECO_WORK)/eco_final.partial.gds -rd tech_file=$(ECO_WORK)/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_WORK)/logs/eco_gds.log
	mv $(ECO_WORK)/eco_final.partial.gds $@

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
# Starting point and result: each sign-off mode with all three corners, then
# the clock report at each corner.
define eco_timing_report
	for mode in func shift; do \
	    $(ECO_ENV) ECO_ODB=$(1) ECO_PARASITICS=$(2) ECO_MODE=$$mode ECO_REPORT=$(3) \
	        $(ECO_OPENROAD) eco/eco_report.tcl > $(ECO_WORK)/logs/$(notdir $(3:.rpt=))_$$mode.log 2>&1 || \
	        { tail -20 $(ECO_WORK)/logs/$(notdir $(3:.rpt=))_$$mode.log; exit 1; }; \
	done
	ODB=$(1) SRAM_LIB_DIR=$(ECO_WORK)/kit SPEF_SLOW=$(ECO_WORK)/spef/$(2)_slow.spef \
	    SPEF_TYP=$(ECO_WORK)/spef/$(2)_typ.spef SPEF_FAST=$(ECO_WORK)/spef/$(2)_fast.spef \
	    openroad -exit -no_splash -threads $(FLOW_THREADS) scripts/clock_report.tcl >> $(3) 2>&1
endef

$(ECO_WORK)/reports/eco_1_start.rpt: $(ECO_WORK)/eco_1_extract.odb $(ECO_SRAM_LIBS) eco/eco_report.tcl
	cp $(ECO_WORK)/reports/eco_1_extract.rpt $@.partial
	$(call eco_timing_report,$(ECO_WORK)/eco_1_extract.odb,eco_1_extract,$@.partial) || \
	    echo "clock report of the starting point failed, see above" >> $@.partial
	mv $@.partial $@

$(ECO_WORK)/reports/eco_final.rpt: $(ECO_WORK)/eco_4_route.odb $(ECO_WORK)/eco_final.gds eco/eco_report.tcl
	cat $(ECO_WORK)/reports/eco_2_replace.rpt $(ECO_WORK)/reports/eco_3_repair.rpt \
	    $(ECO_WORK)/reports/eco_4_route.rpt > $@.partial
	$(call eco_timing_report,$(ECO_WORK)/eco_final.odb,eco_final,$@.partial)
	mv $@.partial $@

eco-report: $(ECO_WORK)/reports/eco_1_start.rpt $(ECO_WORK)/reports/eco_final.rpt

# ------------------------------------------------------------------------------
# Own checks of the ECO database
# ------------------------------------------------------------------------------
# No file prerequisites, so that a check never rebuilds the ECO: each fails by
# itself when its input is missing.
ECO_CHECK_ODB ?= $(ECO_WORK)/eco_final.odb

CHECK_BANNED = ODB=$(ECO_CHECK_ODB) BANNED=$(ECO_KIT)/banned_cells.txt \
    openroad -no_init -no_splash -exit scripts/check_banned.tcl
CHECK_SRAM_FROZEN = ODB=$(ECO_CHECK_ODB) FROZEN_ODB=$(ECO_START) \
    openroad -no_init -no_splash -exit scripts/check_sram_frozen.tcl

# Both checks run, and the target fails if either fails.
CHECK_ECO = status=0; \
    $(CHECK_BANNED) || status=1; \
    $(CHECK_SRAM_FROZEN) || status=1; \
    exit $$status

check-banned:
	$(CHECK_BANNED)

check-sram-frozen:
	$(CHECK_SRAM_FROZEN)

check-eco:
	$(CHECK_ECO)
