# ==============================================================================
# macro_place.tcl  SRAM columns, channels and keep-outs
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set row_height [expr {round(3.78 * $dbu)}]
set keepout    [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]

# ------------------------------------------------------------------------------
# SRAMs by bank and half
# ------------------------------------------------------------------------------
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        continue
    }
    if {![regexp {bank\\?\[?(\d)\\?\]?\.?[^/]*/.*sram_(lo|hi)} [$inst getName] -> bank half]} {
        utl::error FLW 301 "SRAM [$inst getName] has no bank and half in its name"
    }
    dict set srams $bank $half $inst
}
if {[llength [dict keys $srams]] != 4} {
    utl::error FLW 302 "Expected four SRAM banks, found [dict keys $srams]"
}

# ------------------------------------------------------------------------------
# Column slots
# ------------------------------------------------------------------------------
# Pins are on the south edge of the master. Slots 0 and 2 are mirrored (MX) so
# that their pins face north into the channel above, slots 1 and 3 face south
# into the channel below, and slots 1 and 2 stand back to back.
set master      [[dict get $srams 0 lo] getMaster]
set sram_width  [$master getWidth]
set sram_height [$master getHeight]
set free_height [expr {[$core dy] - 4 * $sram_height}]
set channel     [expr {$row_height * round($free_height / 2.0 / $row_height)}]

set slot_y [list \
    [$core yMin] \
    [expr {[$core yMin] + $sram_height + $channel}] \
    [expr {[$core yMin] + 2 * $sram_height + $channel}] \
    [expr {[$core yMax] - $sram_height}]]
set slot_orient {MX R0 MX R0}
set column_x [dict create west [$core xMin] east [expr {[$core xMax] - $sram_width}]]

# Bank 0 and 1 fill the west channels, bank 2 and 3 the east ones. In each bank
# the SRAM with channels 0 and 1 (lo) sits south of its channel.
set placement {
    0 lo west 0
    0 hi west 1
    1 lo west 2
    1 hi west 3
    2 lo east 0
    2 hi east 1
    3 lo east 2
    3 hi east 3
}

foreach {bank half column slot} $placement {
    set inst [dict get $srams $bank $half]
    $inst setOrient [lindex $slot_orient $slot]
    $inst setLocation [dict get $column_x $column] [lindex $slot_y $slot]
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    utl::info FLW 303 [format "Bank %s %s at %s slot %d, %s, (%.2f %.2f)" $bank $half $column $slot \
        [$inst getOrient] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
foreach {bank half column slot} $placement {
    set box [[dict get $srams $bank $half] getBBox]
    set x0 [expr {max([$core xMin], [$box xMin] - $keepout)}]
    set y0 [expr {max([$core yMin], [$box yMin] - $keepout)}]
    set x1 [expr {min([$core xMax], [$box xMax] + $keepout)}]
    set y1 [expr {min([$core yMax], [$box yMax] + $keepout)}]
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}
