# ==============================================================================
# synth_report.tcl  Synthesized cell count by unit
# ==============================================================================

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]

set units {}
array set count {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set path   [split [$inst getName] /]
    set unit   [expr {[llength $path] > 1 ? [lindex $path 0] : "(top level)"}]
    switch -glob $master {
        sg13g2_buf_* { set kind buffers }
        sg13g2_tie*  { set kind ties }
        default      { set kind cells }
    }
    if {$unit ni $units} {
        lappend units $unit
    }
    foreach key [list $unit,$kind (total),$kind] {
        set count($key) [expr {[info exists count($key)] ? $count($key) + 1 : 1}]
    }
}

set report [open $::env(REPORTS_DIR)/synth_cells_by_unit.txt w]
set line [format "%-24s %8s %8s %8s" unit cells buffers ties]
puts $report $line
puts $line
foreach unit [concat [lsort -dictionary $units] (total)] {
    set line [format "%-24s" $unit]
    foreach kind {cells buffers ties} {
        append line [format " %8d" [expr {[info exists count($unit,$kind)] ? $count($unit,$kind) : 0}]]
    }
    puts $report $line
    puts $line
}
close $report
