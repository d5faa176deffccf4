# ==============================================================================
# timing_model.tcl  Liberty model of the block at one corner
# ==============================================================================

set views_step timing_model
source [file join [file dirname [info script]] load.tcl]
require VIEWS_CORNER VIEWS_MODEL_SDC VIEWS_LIB

load_corner
if {[catch {read_sdc $::env(VIEWS_MODEL_SDC)} message]} {
    fail $message
}

# The arcs take the propagated insertion delay and no source latency
set_clock_latency -source 0 [all_clocks]

file mkdir [file dirname $::env(VIEWS_LIB)]
if {[catch {write_timing_model -library_name minnow_im_$::env(VIEWS_CORNER) \
        -cell_name minnow_im $::env(VIEWS_LIB)} message]} {
    fail $message
}
