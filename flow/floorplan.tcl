# ==============================================================================
# floorplan.tcl  Core and die size from the synthesized netlist
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set row_height  3.78
set site_width  0.48
set margin_x    10.08
set margin_y    11.34
set tie_fanout  8

# ------------------------------------------------------------------------------
# Cell area after scan replacement
# ------------------------------------------------------------------------------
# Buffers from synthesis are removed right after this step, and every tie net is
# later split into tie cells of at most eight loads, so both are counted that way.
set cell_area  0.0
set macro_area 0.0
set scan_flops 0
set macro_height 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area   [expr {$macro_area + $area}]
        set macro_height [expr {double([$master getHeight]) / $dbu}]
        continue
    }
    if {[string match sg13g2_buf_* $name]} {
        continue
    }
    if {[string match sg13g2_tie* $name]} {
        set loads 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set loads [expr {[llength [[$iterm getNet] getITerms]] - 1}]
            }
        }
        set cell_area [expr {$cell_area + $area * max(1, ceil($loads / double($tie_fanout)))}]
        continue
    }
    set twin [$db findMaster [regsub {^sg13g2_(dfrbpq?_\d)$} $name {sg13g2_s\1}]]
    if {$twin ne "NULL" && [$twin getName] ne $name} {
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
        incr scan_flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# ------------------------------------------------------------------------------
# Core rectangle
# ------------------------------------------------------------------------------
set utilization  $::env(CORE_UTILIZATION_TARGET)
set aspect       $::env(CORE_ASPECT_RATIO_TARGET)
set core_area    [expr {($cell_area + $macro_area) / $utilization}]
set core_height  [expr {$row_height * round(sqrt($core_area / $aspect) / $row_height)}]
set core_width   [expr {$site_width * round($core_area / $core_height / $site_width)}]

# From RTL freeze on the outline is fixed, and the starting utilization is
# what the netlist then gives in it.
if {[info exists ::env(FROZEN_CORE)] && $::env(FROZEN_CORE) ne ""} {
    lassign $::env(FROZEN_CORE) core_width core_height
    set utilization [format %.4f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
}
set channel      [expr {($core_height - 4 * $macro_height) / 2}]

if {$channel < 230.0 || $channel > 310.0} {
    utl::error FLW 101 [format "SRAM channel of %.1f um is outside 230 to 310 um" $channel]
}

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $margin_x}]
set die_y1  [expr {$core_y1 + $margin_y}]

set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
set ::env(DIE_AREA)  [format "%.2f %.2f %.2f %.2f" 0 0 $die_x1 $die_y1]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/floorplan_size.txt w]
foreach {label value} [list \
    "Standard cell area after scan (um2)" [format %.0f $cell_area] \
    "Scan flip-flops"                     $scan_flops \
    "SRAM area (um2)"                     [format %.0f $macro_area] \
    "Starting utilization"                $utilization \
    "Core (um)"                           [format "%.2f x %.2f" $core_width $core_height] \
    "Aspect ratio"                        [format %.3f [expr {$core_width / $core_height}]] \
    "SRAM channel height (um)"            [format %.2f $channel] \
    "Die (um)"                            [format "%.2f x %.2f" $die_x1 $die_y1]] {
    puts $report [format "%-38s %s" $label $value]
    puts [format "%-38s %s" $label $value]
}
close $report
