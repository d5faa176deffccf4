# ==============================================================================
# check_net_pins.tcl  Every net pin reached by its routed metal
# ==============================================================================
# Usage: ODB=path/to/6_final.odb openroad -exit -threads 2 scripts/check_net_pins.tcl
#
# Connectivity is taken from touching shapes alone, never from the junctions of
# the wire encoding, because the wire ordering run by OpenRCX can drop a joint
# that the metal makes.

proc give_up {message} {
    puts "check_net_pins: FAIL cannot run: $message"
    exit 2
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    give_up "no readable database in ODB"
}
if {[catch {read_db $::env(ODB)} message]} {
    give_up "read_db $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$::env(ODB) holds no block"
}

# ------------------------------------------------------------------------------
# Via rectangles on routing layers, relative to the via origin
# ------------------------------------------------------------------------------
set via_boxes {}
proc via_rects {via x y} {
    global via_boxes
    if {![dict exists $via_boxes $via]} {
        set boxes {}
        foreach box [$via getBoxes] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set via_boxes $via $boxes
    }
    lmap box [dict get $via_boxes $via] {
        lassign $box layer x1 y1 x2 y2
        list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    }
}

# ------------------------------------------------------------------------------
# Union-find over shape groups
# ------------------------------------------------------------------------------
proc find {node} {
    upvar 1 parent parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

# Each group is a list of {layer x1 y1 x2 y2} rectangles that are connected by
# construction (one segment, one via, one pin). Returns the root of each group.
proc connect_groups {groups} {
    array set parent {}
    set rects {}
    set index 0
    foreach group $groups {
        set parent($index) $index
        foreach rect $group { lappend rects [list {*}$rect $index] }
        incr index
    }
    set rects [lsort -integer -index 1 [lsort -index 0 $rects]]

    # Sweep each layer along x
    set by_layer {}
    foreach rect $rects { dict lappend by_layer [lindex $rect 0] $rect }
    dict for {layer list} $by_layer {
        set count [llength $list]
        for {set i 0} {$i < $count} {incr i} {
            lassign [lindex $list $i] - ax1 ay1 ax2 ay2 a
            for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
                lassign [lindex $list $j] - bx1 by1 bx2 by2 b
                if {$bx1 > $ax2} break
                if {$by1 > $ay2 || $by2 < $ay1} continue
                set ra [find $a]
                set rb [find $b]
                if {$ra != $rb} { set parent($ra) $rb }
            }
        }
    }
    lmap index [lsort -integer [array names parent]] { find $index }
}

# ------------------------------------------------------------------------------
# Routed shapes of one net
# ------------------------------------------------------------------------------
set opcodes {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE}

# One decoder serves every net. Deleting it from Tcl corrupts the heap.
set decoder [odb::dbWireDecoder]

proc wire_groups {wire} {
    global decoder
    set groups {}
    $decoder begin $wire
    set drawn 0
    while {[set opcode [lindex $::opcodes [$decoder next]]] ne "END_DECODE"} {
        switch -- $opcode {
            PATH - SHORT - VWIRE {
                set drawn 0
            }
            JUNCTION {
                lassign [$decoder getPoint] x y
                set drawn 1
            }
            POINT - POINT_EXT {
                if {$opcode eq "POINT"} {
                    lassign [$decoder getPoint] x y
                } else {
                    lassign [$decoder getPoint_ext] x y
                }
                if {$drawn} {
                    set shape [$wire getShape [$decoder getJunctionId]]
                    lappend groups [list [list [[$shape getTechLayer] getName] \
                        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
                }
                set drawn 1
            }
            TECH_VIA {
                lappend groups [via_rects [$decoder getTechVia] $x $y]
                set drawn 1
            }
            VIA {
                lappend groups [via_rects [$decoder getVia] $x $y]
                set drawn 1
            }
            RECT {
                # The decoder gives no Tcl access to the patch offsets, so they
                # are read from the four words of the opcode.
                set at [$decoder getJunctionId]
                lassign [lmap k {0 1 2 3} { $wire getData [expr {$at + $k}] }] x1 y1 x2 y2
                lappend groups [list [list [[$decoder getLayer] getName] \
                    [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
            }
        }
    }
    return $groups
}

proc pin_group {term} {
    set rects {}
    if {[string match *dbITerm* $term]} {
        foreach {layer rect} [join [$term getGeometries]] {
            if {[$layer getType] ne "ROUTING"} continue
            lappend rects [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    } else {
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $rects
}

# ------------------------------------------------------------------------------
# Check every signal and clock net
# ------------------------------------------------------------------------------
set checked 0
set failed  0
set status [catch {
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set terms [concat [$net getITerms] [$net getBTerms]]
        if {[llength $terms] < 2} continue
        incr checked

        set wire [$net getWire]
        if {$wire eq "NULL"} {
            puts "unrouted [$net getName]"
            incr failed
            continue
        }
        if {[llength [$net getSWires]]} {
            puts "special wiring not checked [$net getName]"
            incr failed
            continue
        }

        set groups [wire_groups $wire]
        set first_pin [llength $groups]
        foreach term $terms {
            set rects [pin_group $term]
            if {![llength $rects]} { give_up "pin [$term getName] of [$net getName] has no shape" }
            lappend groups $rects
        }
        set roots [connect_groups $groups]

        # Pins outside the driver's piece of metal
        set pin_roots [lrange $roots $first_pin end]
        set main [lindex $pin_roots 0]
        foreach term $terms root $pin_roots {
            set port [string match *dbBTerm* $term]
            if {[$term getIoType] eq [expr {$port ? "INPUT" : "OUTPUT"}]} { set main $root; break }
        }
        set apart [lmap term $terms root $pin_roots { if {$root == $main} continue; $term getName }]
        if {[llength $apart]} {
            puts "open [$net getName]: [join $apart { }]"
            incr failed
        }
    }
} message]
if {$status == 1} { give_up $message }

if {$checked == 0} { give_up "no net with two pins in [$block getName]" }
if {$failed} {
    puts "check_net_pins: FAIL $failed nets"
    exit 1
}
puts "check_net_pins: PASS"
