# ==============================================================================
# checks.mk  Scan shift and four-state simulations
# ==============================================================================

BUILD   ?= build
SCAN_DB ?= $(BUILD)/close/eco_final.odb
SCAN_CHAIN_LIST ?= $(BUILD)/flow/results/ihp-sg13g2/minnow_im/base/scan_chains.txt

.PHONY: scan-sim xprop-sim xprop-sim-netlist

# Chains of the routed layout, shifted in test mode
scan-sim:
	BUILD=$(BUILD) scripts/scan_shift_sim.sh $(SCAN_DB) $(SCAN_CHAIN_LIST)

# Control outputs of the RTL out of reset
xprop-sim:
	BUILD=$(BUILD) scripts/xprop_sim.sh

# Control outputs of the routed layout's gate netlist out of reset
xprop-sim-netlist:
	BUILD=$(BUILD) XPROP_DB=$(SCAN_DB) scripts/xprop_sim.sh

# Clock insertion and skew of the routed layout at each corner
SPEF_SLOW    ?= $(BUILD)/close/spef/eco_final_slow.spef
SPEF_TYP     ?= $(BUILD)/close/spef/eco_final_typ.spef
SPEF_FAST    ?= $(BUILD)/close/spef/eco_final_fast.spef
SRAM_LIB_DIR ?= $(BUILD)/flow/kit

.PHONY: clock-report
clock-report:
	ODB=$(SCAN_DB) SRAM_LIB_DIR=$(SRAM_LIB_DIR) \
	    SPEF_SLOW=$(SPEF_SLOW) SPEF_TYP=$(SPEF_TYP) SPEF_FAST=$(SPEF_FAST) \
	    openroad -exit -no_splash -threads 4 scripts/clock_report.tcl

# Floorplan, pins, macros and chains of the placed design
.PHONY: check-floorplan
check-floorplan:
	RESULTS_DIR=$(BUILD)/flow/results/ihp-sg13g2/minnow_im/base FLOW_CONFIG=flow/config.mk \
	    $(if $(PLACED_DB),PLACED_DB=$(PLACED_DB)) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Every pin of every routed net reached by the net's metal. Stands in for the
# parasitics check on a net whose extraction loses a joint that the metal makes.
.PHONY: check-net-pins
check-net-pins:
	set -o pipefail; mkdir -p $(BUILD)/checks; \
	ODB=$(SCAN_DB) openroad -no_init -no_splash -exit -threads 2 scripts/check_net_pins.tcl \
	    2>&1 | tee $(BUILD)/checks/net_pins.log
	grep -q "^check_net_pins: PASS" $(BUILD)/checks/net_pins.log

# Fanout of every cell-driven net, antenna diodes left out
.PHONY: check-fanout
check-fanout:
	ODB=$(SCAN_DB) openroad -no_init -no_splash -exit scripts/check_fanout.tcl

# Spare clusters: kinds, use and the reach of every cell. The report mode gives
# the figures after a metal ECO without judging them.
SPARES_MODE ?= base
SPARES_LOG   = $(BUILD)/checks/spares_$(basename $(notdir $(SCAN_DB))).log

.PHONY: check-spares
check-spares:
	set -o pipefail; mkdir -p $(BUILD)/checks; \
	ODB=$(SCAN_DB) SPARES_MODE=$(SPARES_MODE) \
	    SPARES_DISTANCES=$(BUILD)/checks/spare_distances_$(basename $(notdir $(SCAN_DB))).txt \
	    openroad -no_init -no_splash -exit scripts/check_spares.tcl 2>&1 | tee $(SPARES_LOG)
	grep -q "^check_spares: PASS$$" $(SPARES_LOG)
