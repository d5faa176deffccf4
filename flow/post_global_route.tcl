# ==============================================================================
# post_global_route.tcl  Limit repair after the antenna diodes
# ==============================================================================

# The global route step repairs the design before it adds antenna diodes, and
# each diode is one more load. A net left at the fanout limit of 8 then ends
# at 9 (u_out_buffer/_3797_ in r11), so the repair runs again over the diodes.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
global_route -end_incremental

# Fanout left over the limit
sta::redirect_string_begin
report_check_types -max_fanout -violators
set fanout_report [sta::redirect_string_end]
set over [regexp -all -line {\(VIOLATED\)$} $fanout_report]
utl::info FLW 801 "Pins over their fanout limit after the repair: $over"
