# ==============================================================================
# post_cts.tcl  Propagated-clock constraints and repair after the tree
# ==============================================================================

# The port budgets count from the mean clock arrival, which only exists once the
# tree is built, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_clock_latency -clock clk
