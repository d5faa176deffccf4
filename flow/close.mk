# ==============================================================================
# close.mk  Hold repair and power recovery on the routed frozen design
# ==============================================================================

# The flow repairs hold on global-route estimates, and extraction took up to
# 0.12 ns more from a few scan hops at the fast corner (r25: -0.025 ns). The
# closing stage runs the ECO's extraction, repair and routing scripts on the
# routed database with the kit as installed, so that hold is repaired on
# extracted parasitics. Its database is the frozen design. Power is recovered
# after global route and not here: with every wire taken off for the route
# that follows, the recovery judged on placement estimates, and after that
# route a write-data path missed setup by 0.06 ns and seven nets broke their
# capacitance limit (r25's database).
CLOSE_WORK ?= $(BUILD)/close
CLOSE_KIT  ?= $(BUILD)/kit_base
CLOSE_ODB   = $(CLOSE_WORK)/eco_final.odb
CLOSE_KIT_FILES = $(addprefix $(CLOSE_KIT)/,sg13g2_tech.lef sg13g2_stdcell.lef IHP_rcx_patterns.rules banned_cells.txt)
CLOSE_SCRIPTS   = $(addprefix eco/,eco_setup.tcl eco_1_extract.tcl eco_2_replace.tcl eco_3_repair.tcl eco_4_route.tcl eco_report.tcl)

.PHONY: close

close: finish
	$(MAKE) --no-print-directory $(CLOSE_ODB)

# Run-time copies of the installed kit's views. The flow's delay cells stand
# as the cells that the repair may not use.
$(CLOSE_KIT_FILES) &:
	mkdir -p $(CLOSE_KIT)
	cp $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $(CLOSE_KIT)/
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules $(CLOSE_KIT)/
	printf '%s\n' sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 > $(CLOSE_KIT)/banned_cells.txt

$(CLOSE_ODB): $(FLOW_RESULTS)/6_final.odb $(CLOSE_KIT_FILES) $(CLOSE_SCRIPTS)
	$(MAKE) --no-print-directory eco-report ECO_WORK=$(CLOSE_WORK) ECO_KIT=$(CLOSE_KIT) \
	    ECO_START=$(FLOW_RESULTS)/6_final.odb ECO_REPAIR_ALWAYS=1 ECO_RECOVER=0
