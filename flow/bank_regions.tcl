# ==============================================================================
# bank_regions.tcl  Placement regions for the cube banks
# ==============================================================================

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set keepout     [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set reach_limit [expr {round(100 * $dbu)}]
set fill        0.4

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set row_origin  [[$block getCoreArea] yMin]
set site_origin [[$block getCoreArea] xMin]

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
    utl::error FLW 701 "Expected four cube banks, found [dict keys $members]"
}

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------
# Each bank gets two bands in its channel, one along the pin edge of each SRAM
# and well within 100 um of it. The regions are inclusive, but the detailed
# placer still keeps other cells out of them, so the bands are sized to the
# bank and the rest of the channel stays open to other logic and the clock.
#
# The global placer stops on these regions (GPL-0304), because it counts the
# SRAMs against each region's free area. The regions are therefore made after
# global placement, and the members are moved into them for legalization.
foreach bank [lsort [dict keys $members]] {
    set boxes {}
    dict for {name sram} [dict get $srams $bank] {
        lappend boxes [$sram getBBox]
    }
    if {[llength $boxes] != 2} {
        utl::error FLW 702 "Bank $bank has [llength $boxes] SRAMs"
    }
    lassign [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes] lower upper

    set x0 [expr {max([$lower xMin], [$upper xMin])}]
    set x1 [expr {min([$lower xMax], [$upper xMax])}]
    set x0 [expr {$site_origin + int(ceil(double($x0 - $site_origin) / $site_width)) * $site_width}]
    set x1 [expr {$site_origin + int(floor(double($x1 - $site_origin) / $site_width)) * $site_width}]
    set south_pins [$lower yMax]
    set north_pins [$upper yMin]
    if {$north_pins - $south_pins < 2 * ($keepout + $reach_limit)} {
        utl::error FLW 703 "Bank $bank SRAMs do not face a wide enough channel"
    }

    # Each band is sized for half of the bank's cell area at 40% fill, on
    # whole rows
    set area 0
    foreach inst [dict get $members $bank] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set rows   [expr {int(ceil($area / 2 / ($x1 - $x0) / $fill / $row_height))}]
    set height [expr {min($rows * $row_height, $reach_limit - $keepout)}]
    set south0 [expr {$row_origin + int(ceil(double($south_pins + $keepout - $row_origin) / $row_height)) * $row_height}]
    set north1 [expr {$row_origin + int(floor(double($north_pins - $keepout - $row_origin) / $row_height)) * $row_height}]
    set bands  [list $south0 [expr {$south0 + $height}] [expr {$north1 - $height}] $north1]

    set region [odb::dbRegion_create $block bank_$bank]
    $region setRegionType INCLUSIVE
    foreach {y0 y1} $bands {
        odb::dbBox_create $region $x0 $y0 $x1 $y1
    }

    set group [odb::dbGroup_create $region bank_$bank]
    foreach inst [dict get $members $bank] {
        $group addInst $inst
    }

    # Move each member to the nearest point of its band
    set middle [expr {($south_pins + $north_pins) / 2}]
    foreach inst [dict get $members $bank] {
        lassign [$inst getLocation] x y
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($x, $x0), $x1 - $width)}]
        if {$y < $middle} {
            lassign [lrange $bands 0 1] y0 y1
        } else {
            lassign [lrange $bands 2 3] y0 y1
        }
        $inst setLocation $x [expr {min(max($y, $y0), $y1 - $row_height)}]
    }
    utl::info FLW 704 [format "Bank %s region bank_%s: %d cells, x %.1f to %.1f, y %.1f to %.1f and %.1f to %.1f" \
        $bank $bank [llength [dict get $members $bank]] \
        [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        {*}[lmap value $bands {expr {$value / double($dbu)}}]]
}
