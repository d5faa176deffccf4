# ==============================================================================
# bank_regions.tcl  Placement regions for the cube banks
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set reach   [expr {round(100 * $dbu)}]

# ------------------------------------------------------------------------------
# Bank members
# ------------------------------------------------------------------------------
set members {}
foreach inst [$block getInsts] {
    if {![regexp {^g_bank\\?\[(\d)\\?\]\.u_bank/} [$inst getName] -> bank]} {
        continue
    }
    if {[[$inst getMaster] isBlock]} {
        dict set srams $bank [$inst getName] $inst
    } else {
        dict lappend members $bank $inst
    }
}
if {[llength [dict keys $members]] != 4} {
    utl::error FLW 501 "Expected four cube banks, found [dict keys $members]"
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Each bank gets two bands in its channel, one along the pin edge of each SRAM
# and within 100 um of it. The middle of the channel stays free for the clock
# taps and repeaters. The regions are inclusive, so the placer can still use
# the spare room in them for other cells.
foreach bank [lsort [dict keys $members]] {
    set boxes {}
    dict for {name sram} [dict get $srams $bank] {
        lappend boxes [$sram getBBox]
    }
    if {[llength $boxes] != 2} {
        utl::error FLW 502 "Bank $bank has [llength $boxes] SRAMs"
    }
    lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper

    set x0 [expr {max([$lower xMin], [$upper xMin])}]
    set x1 [expr {min([$lower xMax], [$upper xMax])}]
    set south_pins [$lower yMax]
    set north_pins [$upper yMin]
    if {$north_pins - $south_pins < 2 * $keepout} {
        utl::error FLW 503 "Bank $bank SRAMs do not face a channel"
    }
    set middle [expr {($south_pins + $north_pins) / 2}]

    set region [odb::dbRegion_create $block bank_$bank]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [expr {$south_pins + $keepout}] \
        $x1 [expr {min($middle, $south_pins + $reach)}]
    odb::dbBox_create $region $x0 [expr {max($middle, $north_pins - $reach)}] \
        $x1 [expr {$north_pins - $keepout}]

    set group [odb::dbGroup_create $region bank_$bank]
    foreach inst [dict get $members $bank] {
        $group addInst $inst
    }
    utl::info FLW 504 [format "Bank %s region bank_%s: %d cells, x %.1f to %.1f, y %.1f to %.1f and %.1f to %.1f" \
        $bank $bank [llength [dict get $members $bank]] \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {($south_pins + $keepout) / double($dbu)}] \
        [expr {min($middle, $south_pins + $reach) / double($dbu)}] \
        [expr {max($middle, $north_pins - $reach) / double($dbu)}] \
        [expr {($north_pins - $keepout) / double($dbu)}]]
}
