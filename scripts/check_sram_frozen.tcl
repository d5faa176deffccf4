# ==============================================================================
# check_sram_frozen.tcl  SRAMs where and as the frozen layout has them
# ==============================================================================
# Usage: ODB=path/to/eco.odb FROZEN_ODB=path/to/6_final.odb \
#        openroad -no_init -no_splash -exit scripts/check_sram_frozen.tcl

set sram RM_IHPSG13_1P_1024x64_c2_bm_bist
set expected_count 8

proc fail {message} {
    puts "check_sram_frozen: FAIL $message"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
foreach variable {ODB FROZEN_ODB} {
    if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
        fail "no readable file in $variable"
    }
}
if {[catch {read_db $::env(ODB)} message]} {
    fail $message
}
set frozen_db [odb::dbDatabase_create]
if {[catch {odb::read_db $frozen_db $::env(FROZEN_ODB)} message]} {
    fail $message
}

proc srams {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::sram} {
            set box [$inst getBBox]
            dict set found [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
    }
    return $found
}

set block  [ord::get_db_block]
set frozen [srams [[$frozen_db getChip] getBlock]]
set now    [srams $block]
set dbu    [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------
if {[dict size $frozen] != $expected_count} {
    fail "the frozen layout has [dict size $frozen] $sram, not $expected_count"
}

set failures 0
dict for {name place} $frozen {
    lassign $place location orient status box
    if {![dict exists $now $name]} {
        puts "  $name is missing"
        incr failures
        continue
    }
    lassign [dict get $now $name] new_location new_orient new_status new_box
    if {$new_location ne $location || $new_orient ne $orient || $new_box ne $box} {
        puts [format "  %s at (%.3f %.3f) %s, frozen at (%.3f %.3f) %s" $name \
            [expr {[lindex $new_location 0] / double($dbu)}] [expr {[lindex $new_location 1] / double($dbu)}] $new_orient \
            [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}] $orient]
        incr failures
    }
    if {$new_status ni {FIRM LOCKED COVER}} {
        puts "  $name is $new_status, so a later legalization may move it"
        incr failures
    }
}
foreach name [dict keys $now] {
    if {![dict exists $frozen $name]} {
        puts "  $name is not in the frozen layout"
        incr failures
    }
}

if {$failures > 0} {
    fail "$failures SRAM differences"
}
puts "check_sram_frozen: PASS [dict size $now] SRAMs at their frozen place and orientation"
