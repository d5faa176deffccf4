# ==============================================================================
# kit.mk  Kit update views and their check
# ==============================================================================

BUILD      ?= build
FLOW_HOME  ?= /opt/orfs/flow
KIT_UPDATE  = $(BUILD)/kit_update
KIT_SCRIPT  = eco/kit_update.tcl
KIT_VIEWS   = $(addprefix $(KIT_UPDATE)/,sg13g2_tech.lef sg13g2_stdcell.lef \
                  IHP_rcx_patterns.rules rcx_patterns.rules banned_cells.txt)
KIT_SOURCES = $(addprefix $(FLOW_HOME)/platforms/ihp-sg13g2/,lef/sg13g2_tech.lef \
                  lef/sg13g2_stdcell.lef rcx_patterns.rules \
                  lib/sg13g2_stdcell_typ_1p20V_25C.lib lib/sg13g2_stdcell_slow_1p08V_125C.lib) \
              $(if $(PDK_ROOT),$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules)

.PHONY: kit-update kit-check

kit-update:
	tclsh $(KIT_SCRIPT) $(KIT_UPDATE)

$(KIT_VIEWS) &: $(KIT_SCRIPT) $(KIT_SOURCES)
	tclsh $(KIT_SCRIPT) $(KIT_UPDATE)

# The views are written first only when missing or older than the kit, so an
# edited view reaches the check as it is.
kit-check: $(KIT_VIEWS)
	tclsh $(KIT_SCRIPT) --check $(KIT_UPDATE)
