# ==============================================================================
# post_global_route.tcl  Power recovery and limit repair after the diodes
# ==============================================================================

# The global route step repairs the design before it adds antenna diodes, and
# each diode is one more load. A net left at the fanout limit of 8 then ends
# at 9 (u_out_buffer/_3797_ in r11), so the repair runs again over the diodes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Power recovery
# Cells on paths with more setup slack than the margin are taken down in
# size. Global-route parasitics read setup worse than extraction does, so the
# margin here leaves the signed-off slack in hand. Slew and capacitance are
# repaired again over the smaller drivers.
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental

# Fanout left over the limit
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_report [sta::redirect_string_end]
set over [regexp -all -line {\(VIOLATED\)$} $fanout_report]
utl::info FLW 801 "Pins over their fanout limit after the repair: $over"
