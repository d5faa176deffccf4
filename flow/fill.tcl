# ==============================================================================
# fill.tcl  Decap placement ahead of the plain fillers
# ==============================================================================

# Both sides of a cell edge count towards the Metal1 spacing (M1.b). A decap
# draws its supply Metal1 close to its side edges, so a decap may only face a
# master whose own Metal1 leaves the rest of the spacing. Masters are judged
# from their LEF shapes. The supply rails span the whole cell and merge with
# the neighbour's, so they are left out.
proc fill_metal1_clearance {master} {
    set width [$master getWidth]
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    set left  $width
    set right $width
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ne "Metal1"} {
            continue
        }
        if {[$box xMin] <= 0 && [$box xMax] >= $width} {
            continue
        }
        set left  [expr {min($left, [$box xMin])}]
        set right [expr {min($right, $width - [$box xMax])}]
    }
    return [list $left $right]
}

set fill_block   [ord::get_db_block]
set fill_dbu     [$fill_block getDbUnitsPerMicron]
set fill_spacing [[[ord::get_db_tech] findLayer Metal1] getSpacing]
set fill_decaps  {sg13g2_decap_8 sg13g2_decap_4}

# ------------------------------------------------------------------------------
# Decaps in every gap that takes one
# ------------------------------------------------------------------------------
# Gaps narrower than a decap, and the ends of gaps, take plain fillers.
filler_placement [concat $fill_decaps sg13g2_fill_2 sg13g2_fill_1]

# ------------------------------------------------------------------------------
# Facing masters
# ------------------------------------------------------------------------------
set fill_clearance {}
set fill_rows {}
foreach inst [$fill_block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $fill_clearance $master]} {
        dict set fill_clearance $master [fill_metal1_clearance $master]
    }
    set box [$inst getBBox]
    dict set fill_rows [$box yMin] [$box xMin] $inst
    dict set fill_rows [$box yMin] "end[$box xMax]" $inst
}

set fill_removed {}
set fill_facing  {}
foreach inst [$fill_block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $fill_decaps} {
        continue
    }
    lassign [dict get $fill_clearance $master] left right
    set box [$inst getBBox]
    set row [dict get $fill_rows [$box yMin]]
    set neighbours {}
    if {[dict exists $row "end[$box xMin]"]} {
        set neighbour [dict get $row "end[$box xMin]"]
        lappend neighbours [expr {$left + [lindex [dict get $fill_clearance [$neighbour getMaster]] 1]}] $neighbour
    }
    if {[dict exists $row [$box xMax]]} {
        set neighbour [dict get $row [$box xMax]]
        lappend neighbours [expr {$right + [lindex [dict get $fill_clearance [$neighbour getMaster]] 0]}] $neighbour
    }
    foreach {gap neighbour} $neighbours {
        if {$gap < $fill_spacing} {
            dict incr fill_facing [[$neighbour getMaster] getName]
            lappend fill_removed $inst
            break
        }
    }
}

# A decap that would face such a master gives its sites to plain fillers
set fill_plain {}
foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    lappend fill_plain [[ord::get_db] findMaster $name]
}
foreach inst [lsort -unique $fill_removed] {
    set x      [[$inst getBBox] xMin]
    set y      [[$inst getBBox] yMin]
    set end    [[$inst getBBox] xMax]
    set orient [$inst getOrient]
    set name   [$inst getName]
    odb::dbInst_destroy $inst
    foreach master $fill_plain {
        while {$x + [$master getWidth] <= $end} {
            set filler [odb::dbInst_create $fill_block $master "${name}_[$master getName]_$x"]
            $filler setOrient $orient
            $filler setLocation $x $y
            $filler setPlacementStatus PLACED
            incr x [$master getWidth]
        }
    }
}

set fill_counts {}
foreach inst [$fill_block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $fill_decaps} {
        dict incr fill_counts $name
    }
}
utl::info FLW 901 [format "Decaps placed: %s; Metal1 spacing %.3f um; decaps removed beside a facing master: %d" \
    [join [lmap {name count} $fill_counts {string cat "$count $name"}] ", "] \
    [expr {double($fill_spacing) / $fill_dbu}] [llength [lsort -unique $fill_removed]]]
dict for {name count} $fill_facing {
    utl::info FLW 902 "  facing master $name: $count"
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
global_connect
