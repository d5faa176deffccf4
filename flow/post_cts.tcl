# ==============================================================================
# post_cts.tcl  Propagated-clock constraints and repair after the tree
# ==============================================================================

# The port budgets count from the mean clock arrival, which only exists once the
# tree is built, so the constraints are read again with the tree in place.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The tree hook moves each clock gate among its flops, which can leave a long
# enable net behind, so slew and capacitance are repaired before timing.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# A net that carries an instance's name makes the written netlist unreadable
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        utl::warn FLW 601 "Net [$net getName] renamed, an instance has its name"
        $net rename [$net getName]_net
    }
}

report_clock_latency -clock clk
