# ==============================================================================
# abstract.tcl  LEF abstract with TopMetal2 left to the SoC
# ==============================================================================

set views_step abstract
source [file join [file dirname [info script]] load.tcl]
require VIEWS_ODB VIEWS_LEF

if {[catch {read_db $::env(VIEWS_ODB)} message]} {
    fail $message
}
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Nothing of the block on TopMetal2
# ------------------------------------------------------------------------------
# The SoC routes over the block on TopMetal2, so a shape of the block there
# stops the hand-off rather than being hidden under a removed obstruction.
set top [[[ord::get_db] getTech] findLayer TopMetal2]
set decoder [odb::dbWireDecoder]
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
            }
            if {$layer eq $top} {
                incr shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$step == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer eq $top} {
            incr shapes
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $top} {
                incr shapes
            }
        }
    }
}
if {$shapes} {
    fail "the block has $shapes shapes on TopMetal2"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Each layer that the block uses is obstructed over the extent of its shapes.
file mkdir [file dirname $::env(VIEWS_LEF)]
set written $::env(VIEWS_LEF).raw
if {[catch {write_abstract_lef -bloat_occupied_layers $written} message]} {
    fail $message
}

set source [open $written]
set lines [split [read $source] \n]
close $source
file delete $written

set kept {}
set section ""
set dropped 0
set skipping 0
foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    switch -glob -- [lindex $words 0] {
        OBS     { set section obs }
        PIN     { set section pin:[lindex $words 1] }
        END     { if {$section eq "obs"} { set section ""; set skipping 0 } }
        LAYER   { set skipping [expr {$section eq "obs" && [lindex $words 1] eq "TopMetal2"}] }
    }
    if {$skipping} {
        incr dropped
        continue
    }
    lappend kept $line
}
set output [open $::env(VIEWS_LEF) w]
puts -nonewline $output [join $kept \n]
close $output
puts "abstract: $dropped lines of TopMetal2 obstruction removed"

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
set pin_layers [dict create]
set obs_layers {}
set section ""
set size ""
foreach line $kept {
    set words [regexp -inline -all {\S+} $line]
    switch -- [lindex $words 0] {
        SIZE  { set size [list [lindex $words 1] [lindex $words 3]] }
        OBS   { set section obs }
        PIN   { set section [lindex $words 1]; dict set pin_layers $section {} }
        END   { if {$section eq "obs" || $section eq [lindex $words 1]} { set section "" } }
        LAYER {
            if {$section eq "obs"} {
                lappend obs_layers [lindex $words 1]
            } elseif {$section ne ""} {
                dict lappend pin_layers $section [lindex $words 1]
            }
        }
    }
}

set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set die_size [list [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
if {[llength $size] != 2 || abs([lindex $size 0] - [lindex $die_size 0]) > 0.001 ||
        abs([lindex $size 1] - [lindex $die_size 1]) > 0.001} {
    fail "SIZE $size differs from the die, $die_size"
}

set expected {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
if {[lsort -unique $obs_layers] ne [lsort $expected]} {
    fail "obstructions on [lsort -unique $obs_layers], expected $expected"
}

set missing {}
foreach bterm [$block getBTerms] {
    if {![dict exists $pin_layers [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    fail "[llength $missing] ports have no PIN: [lrange $missing 0 9]"
}

set counts [dict create]
dict for {pin layers} $pin_layers {
    set layers [lsort -unique $layers]
    if {![llength $layers]} {
        fail "PIN $pin has no shape"
    }
    if {"TopMetal2" in $layers} {
        fail "PIN $pin lies on TopMetal2"
    }
    if {$pin in {VDD VSS}} {
        if {$layers ne "TopMetal1"} {
            fail "supply PIN $pin lies on $layers, not TopMetal1 alone"
        }
    } elseif {"TopMetal1" in $layers} {
        fail "signal PIN $pin lies on TopMetal1"
    }
    dict incr counts $layers
}
dict for {layers count} $counts {
    puts [format "abstract: %4d pins on %s" $count $layers]
}
puts "abstract: obstructions on $expected, none on TopMetal2"
