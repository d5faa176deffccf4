# ==============================================================================
# views.mk  Hand-off views of the frozen and ECO designs
# ==============================================================================

VIEWS_ODB   ?= $(BUILD)/close/eco_final.odb
VIEWS_GDS   ?= $(BUILD)/close/eco_final.gds
VIEWS_RULES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
VIEWS_OUT   ?= $(BUILD)/views/frozen
VIEWS_WORK   = $(dir $(VIEWS_OUT))work/$(notdir $(VIEWS_OUT))

ECO_VIEWS_ODB   ?= $(BUILD)/eco/eco_final.odb
ECO_VIEWS_GDS   ?= $(BUILD)/eco/eco_final.gds
ECO_VIEWS_RULES ?= $(BUILD)/kit_update/IHP_rcx_patterns.rules

VIEWS_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   = func shift

# Sign-off takes the rules as nominal, extracts once and times the slow corner
# at maximum RC and the fast one at minimum RC by scaling every capacitance of
# that SPEF by 1.12 and 0.88, with resistance nominal. Each corner's SPEF here
# is the same scaled copy.
VIEWS_CAP_SCALE_slow_1p08V_125C = 1.12
VIEWS_CAP_SCALE_typ_1p20V_25C   = 1
VIEWS_CAP_SCALE_fast_1p32V_m40C = 0.88

# The SRAM has no view at -40 C, so its -55 C view stands in at the fast corner.
VIEWS_SRAM      = RM_IHPSG13_1P_1024x64_c2_bm_bist
views_sram_lib  = $(FLOW_WORK)/kit/$(VIEWS_SRAM)_$(subst m40C,m55C,$(1)).lib
views_libs      = $(KIT_LIB)/sg13g2_stdcell_$(1).lib $(call views_sram_lib,$(1))
VIEWS_SRAM_LIBS = $(foreach corner,$(VIEWS_CORNERS),$(call views_sram_lib,$(corner)))

views_spef       = $(VIEWS_OUT)/minnow_im_$(1).spef
VIEWS_SPEFS      = $(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$(corner)))
VIEWS_SCALED     = $(foreach corner,$(VIEWS_CORNERS),$(call views_spef,$(corner)) $(VIEWS_CAP_SCALE_$(corner)))
VIEWS_CORNER_ENV = $(foreach corner,$(VIEWS_CORNERS),VIEWS_LIBS_$(corner)="$(call views_libs,$(corner))" \
    VIEWS_SPEF_$(corner)=$(call views_spef,$(corner)))

VIEWS_LEF      = $(VIEWS_OUT)/minnow_im.lef
VIEWS_VERILOG  = $(VIEWS_OUT)/minnow_im.v
VIEWS_LIBERTY  = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/minnow_im_$(corner).lib)
VIEWS_SDCS     = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_OUT)/minnow_im_$(mode)_$(corner).sdc))
VIEWS_SCRIPTS  = flow/views/load.tcl
VIEWS_FAIL     = { tail -20 $(VIEWS_WORK)/$(1).log; echo "views: FAIL $(1), see $(VIEWS_WORK)/$(1).log"; exit 1; }

.PHONY: views views-eco views-metal views-force

views: $(VIEWS_OUT)/minnow_im.gds $(VIEWS_LEF) $(VIEWS_VERILOG) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_OUT)/compare.rpt

views-eco:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(ECO_VIEWS_ODB) VIEWS_GDS=$(ECO_VIEWS_GDS) \
	    VIEWS_RULES=$(ECO_VIEWS_RULES) VIEWS_OUT=$(BUILD)/views/eco

views-metal:
	$(MAKE) --no-print-directory views VIEWS_ODB=$(BUILD)/metal/metal_final.odb VIEWS_GDS=$(BUILD)/metal/metal_final.gds \
	    VIEWS_RULES=$(ECO_VIEWS_RULES) VIEWS_OUT=$(BUILD)/views/metal

# ------------------------------------------------------------------------------
# Layout, abstract and netlists
# ------------------------------------------------------------------------------
$(VIEWS_OUT)/minnow_im.gds: $(VIEWS_GDS)
	mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_LEF): $(VIEWS_ODB) flow/views/abstract.tcl $(VIEWS_SCRIPTS)
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$@ \
	    $(OPENROAD) flow/views/abstract.tcl > $(VIEWS_WORK)/abstract.log 2>&1 || $(call VIEWS_FAIL,abstract)
	grep "^abstract:" $(VIEWS_WORK)/abstract.log

$(VIEWS_VERILOG): $(VIEWS_ODB) flow/views/netlist.tcl $(VIEWS_SCRIPTS)
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_VERILOG=$@ VIEWS_VERILOG_PG=$(VIEWS_OUT)/minnow_im_pg.v \
	    $(OPENROAD) flow/views/netlist.tcl > $(VIEWS_WORK)/netlist.log 2>&1 || $(call VIEWS_FAIL,netlist)

# ------------------------------------------------------------------------------
# Parasitics, one SPEF per corner
# ------------------------------------------------------------------------------
# The scales are make variables, so they are kept in a file that is rewritten
# only when they change, and the SPEFs are extracted again after an edit.
$(VIEWS_WORK)/cap_scale.txt: views-force
	mkdir -p $(dir $@)
	echo $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_CAP_SCALE_$(corner))) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

views-force:

$(VIEWS_SPEFS) &: $(VIEWS_ODB) $(VIEWS_RULES) $(VIEWS_WORK)/cap_scale.txt flow/views/extract.tcl $(VIEWS_SCRIPTS)
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_RULES=$(VIEWS_RULES) VIEWS_SPEFS="$(VIEWS_SCALED)" \
	    $(OPENROAD) flow/views/extract.tcl > $(VIEWS_WORK)/extract.log 2>&1 || $(call VIEWS_FAIL,extract)
	grep "^extract:" $(VIEWS_WORK)/extract.log

# ------------------------------------------------------------------------------
# Constraints, each mode at each corner
# ------------------------------------------------------------------------------
# The model copies leave out set_driving_cell, which write_timing_model would
# count into every arc.
$(VIEWS_WORK)/sdc.done: $(VIEWS_SPEFS) $(VIEWS_SRAM_LIBS) flow/views/sdc.tcl $(VIEWS_SCRIPTS) $(wildcard constraints/*.sdc)
	for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	    sram=$(FLOW_WORK)/kit/$(VIEWS_SRAM)_$${corner/m40C/m55C}.lib; \
	    VIEWS_LIBS="$(KIT_LIB)/sg13g2_stdcell_$$corner.lib $$sram" VIEWS_ODB=$(VIEWS_ODB) \
	    VIEWS_SPEF=$(VIEWS_OUT)/minnow_im_$$corner.spef VIEWS_MODE=$$mode VIEWS_CORNER=$$corner \
	    VIEWS_SDC=$(VIEWS_OUT)/minnow_im_$${mode}_$$corner.sdc \
	    VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_$${mode}_$$corner.sdc VIEWS_SLACKS=$(VIEWS_WORK)/slacks_$${mode}_$$corner.txt \
	        $(OPENROAD) flow/views/sdc.tcl > $(VIEWS_WORK)/sdc_$${mode}_$$corner.log 2>&1 || \
	        $(call VIEWS_FAIL,sdc_$${mode}_$$corner); \
	done; done
	touch $@

$(VIEWS_SDCS): $(VIEWS_WORK)/sdc.done

# ------------------------------------------------------------------------------
# Timing models, one corner per session
# ------------------------------------------------------------------------------
# With several corners in one session the fast model would take the slow
# clock-to-output delays.
$(VIEWS_OUT)/minnow_im_%.lib: $(VIEWS_OUT)/minnow_im_%.spef $(VIEWS_WORK)/sdc.done flow/views/timing_model.tcl
	corner=$*; sram=$(FLOW_WORK)/kit/$(VIEWS_SRAM)_$${corner/m40C/m55C}.lib; \
	VIEWS_LIBS="$(KIT_LIB)/sg13g2_stdcell_$$corner.lib $$sram" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SPEF=$< \
	VIEWS_CORNER=$$corner VIEWS_MODEL_SDC=$(VIEWS_WORK)/model_func_$$corner.sdc VIEWS_LIB=$@ \
	    $(OPENROAD) flow/views/timing_model.tcl > $(VIEWS_WORK)/timing_model_$$corner.log 2>&1 || \
	    $(call VIEWS_FAIL,timing_model_$$corner)

# ------------------------------------------------------------------------------
# Read-back check
# ------------------------------------------------------------------------------
$(VIEWS_OUT)/compare.rpt: $(VIEWS_LIBERTY) $(VIEWS_VERILOG) $(VIEWS_SPEFS) $(VIEWS_WORK)/sdc.done flow/views/compare.tcl
	$(VIEWS_CORNER_ENV) VIEWS_CORNERS="$(VIEWS_CORNERS)" VIEWS_MODES="$(VIEWS_MODES)" VIEWS_ODB=$(VIEWS_ODB) \
	VIEWS_OUT=$(VIEWS_OUT) VIEWS_WORK=$(VIEWS_WORK) VIEWS_VERILOG=$(VIEWS_VERILOG) VIEWS_REPORT=$@.partial \
	    $(OPENROAD) flow/views/compare.tcl > $(VIEWS_WORK)/compare.log 2>&1 || $(call VIEWS_FAIL,compare)
	mv $@.partial $@
	cat $@
