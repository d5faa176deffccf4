# ==============================================================================
# pin_place.tcl  Port groups on the channel openings and south edge
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc ports_matching {block patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${pattern}\$" [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

proc spread {names from to} {
    set count [llength $names]
    set pitch [expr {($to - $from) / double($count)}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
        lappend places [lindex $names $index] [expr {$from + ($index + 0.5) * $pitch}]
    }
    return $places
}

# ------------------------------------------------------------------------------
# Channel openings from the placed SRAMs
# ------------------------------------------------------------------------------
set west {}
set east {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] == [$core xMin]} {
        lappend west [list [$box yMin] [$box yMax] [$box xMax]]
    } else {
        lappend east [list [$box yMin] [$box yMax] [$box xMin]]
    }
}
set west [lsort -integer -index 0 $west]
set east [lsort -integer -index 0 $east]

# A channel spans from the top of the SRAM in slot 0 (or 2) to the bottom of the next one.
set channel(CW0) [list [lindex $west 0 1] [lindex $west 1 0]]
set channel(CW1) [list [lindex $west 2 1] [lindex $west 3 0]]
set channel(CE0) [list [lindex $east 0 1] [lindex $east 1 0]]
set channel(CE1) [list [lindex $east 2 1] [lindex $east 3 0]]
set centre [list [lindex $west 0 2] [lindex $east 0 2]]

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------
# Channels 0 and 1 of a cell enter beside the lo SRAMs of bank 0, channels 2
# and 3 beside bank 1, and leave the same way on the east edge.
set groups [list \
    CW0 left  [ports_matching $block {in_valid in_ready {in_data\[([0-9]|[1-5][0-9]|6[0-3])\]}}] \
    CW1 left  [ports_matching $block {{in_data\[([6-9][4-9]|[7-9][0-9]|1[0-2][0-9])\]}}] \
    CE0 right [ports_matching $block {out_valid out_ready {out_flag\[[01]\]} {out_data\[([0-9]|[1-5][0-9]|6[0-3])\]}}] \
    CE1 right [ports_matching $block {{out_flag\[[23]\]} {out_data\[([6-9][4-9]|[7-9][0-9]|1[0-2][0-9])\]}}]]

set south_west [ports_matching $block {apb_psel apb_penable apb_pwrite {apb_paddr\[\d+\]} {apb_pwdata\[\d+\]} {apb_prdata\[\d+\]} apb_pready apb_pslverr pclk presetn}]
set south_east [ports_matching $block {rst_n scan_en scan_mode {scan_in\[\d\]} {scan_out\[\d\]}}]

# ------------------------------------------------------------------------------
# West and east edges
# ------------------------------------------------------------------------------
set edge_pitch  [expr {round(0.42 * $dbu)}]
set south_pitch [expr {round(0.48 * $dbu)}]
set margin      [expr {round(20.0 * $dbu)}]

foreach {name side ports} $groups {
    lassign $channel($name) bottom top
    set x [expr {$side eq "left" ? [$die xMin] : [$die xMax]}]
    foreach {port y} [spread $ports [expr {$bottom + $margin}] [expr {$top - $margin}]] {
        set y [expr {$edge_pitch * round($y / $edge_pitch)}]
        place_pin -pin_name $port -layer Metal3 -pin_size {1.0 0.2} \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -force_to_die_boundary
    }
}

# ------------------------------------------------------------------------------
# South edge
# ------------------------------------------------------------------------------
# clk sits at the middle of the centre region, where the clock trunk starts.
# The register port and pclk take the west half, resets and scan the east half.
set middle [expr {([lindex $centre 0] + [lindex $centre 1]) / 2}]
set middle [expr {$south_pitch * round($middle / $south_pitch)}]
set gap    [expr {round(30.0 * $dbu)}]
set pitch  [expr {round(4.8 * $dbu)}]

set south [list clk $middle]
set x [expr {$middle - $gap - $pitch * [llength $south_west]}]
foreach port $south_west {
    lappend south $port $x
    incr x $pitch
}
set x [expr {$middle + $gap}]
foreach port $south_east {
    lappend south $port $x
    incr x $pitch
}

foreach {port x} $south {
    place_pin -pin_name $port -layer Metal2 -pin_size {0.2 1.0} \
        -location [list [expr {$x / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# Every port placed
# ------------------------------------------------------------------------------
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 401 "Port [$bterm getName] belongs to no pin group"
    }
}
