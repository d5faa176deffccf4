# ==============================================================================
# eco_report.tcl  Slack and limit checks of one mode per corner
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

set mode   $::env(ECO_MODE)
set sdc    constraints/minnow_im_$mode.sdc
set report [open $::env(ECO_REPORT) a]

eco_read_design $::env(ECO_ODB) {slow typ fast} $::env(ECO_PARASITICS)
eco_read_sdc $sdc

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
eco_report_line $report "\nMode $mode ($sdc), parasitics $::env(ECO_PARASITICS)"
eco_report_line $report "Corner  setup WNS  setup TNS  hold WNS  hold TNS   slew   cap  fanout"
foreach corner {slow typ fast} {
    set counts [eco_limit_counts $corner]
    eco_report_line $report [format "%-6s  %9.3f  %9.3f  %8.3f  %8.3f  %5d %5d  %6d" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min] \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}
close $report
