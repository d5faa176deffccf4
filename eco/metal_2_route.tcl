# ==============================================================================
# metal_2_route.tcl  Route of the touched nets beside held wires
# ==============================================================================

set metal_script     [file normalize [info script]]
set metal_repository [file normalize [file join [file dirname $metal_script] ..]]
set metal_work       [file normalize $::env(METAL_WORK)]
set metal_start      [file normalize $::env(METAL_START)]
set metal_passes     [expr {[info exists ::env(METAL_ROUTE_PASSES)] ? $::env(METAL_ROUTE_PASSES) : 10}]
set metal_sessions   [expr {[info exists ::env(METAL_SESSIONS)] ? $::env(METAL_SESSIONS) : 6}]
set metal_reach      [expr {[info exists ::env(METAL_DIODE_REACH)] ? $::env(METAL_DIODE_REACH) : 100}]
set metal_session    [expr {[info exists ::env(METAL_SESSION)] ? $::env(METAL_SESSION) : 1}]
set metal_started    [expr {[info exists ::env(METAL_STARTED)] ? $::env(METAL_STARTED) : [clock seconds]}]

file mkdir $metal_work/reports
set report [open $metal_work/reports/metal_2_route.rpt [expr {$metal_session == 1 ? "w" : "a"}]]

proc report_line {text} {
    puts $text
    puts $::report $text
}

proc seconds_since {start} {
    return [expr {([clock milliseconds] - $start) / 1000}]
}

proc fail {message} {
    report_line "metal_2_route: FAIL $message"
    close $::report
    exit 1
}

proc signal_net {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

# Net names are read line by line, since escaped bus names do not survive as
# a Tcl list.
proc read_lines {path} {
    set lines {}
    if {![file exists $path]} {
        return $lines
    }
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} {
            lappend lines [regexp -all -inline {\S+} $line]
        }
    }
    close $file
    return $lines
}

proc append_line {path text} {
    set file [open $path a]
    puts $file $text
    close $file
}

# ------------------------------------------------------------------------------
# Wire geometry
# ------------------------------------------------------------------------------
# dbWirePathItr gives segments and vias but skips the RECT patches that the
# router writes for minimum area (some 72,000 on this block), so those are read
# from the decoder, which leaves the current point and layer to its caller.
proc wire_shapes {wire} {
    set shapes {}
    set path  [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    set walk  [odb::new_dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $shape]} {
            set piece [odb::dbWirePathShape_shape_get $shape]
            if {[$piece isVia]} {
                set via [$piece getTechVia]
                if {$via eq "NULL"} {
                    set via [$piece getVia]
                }
                set point [odb::dbWirePathShape_point_get $shape]
                lappend shapes [list via [$via getName] [$point getX] [$point getY]]
            } else {
                set box [$piece getBox]
                lappend shapes [list [[$piece getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $walk
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $shape

    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set x 0
    set y 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $opcode \
            $::odb::dbWireDecoder_PATH     { set layer [$decoder getLayer] } \
            $::odb::dbWireDecoder_JUNCTION { set layer [$decoder getLayer] } \
            $::odb::dbWireDecoder_SHORT    { set layer [$decoder getLayer] } \
            $::odb::dbWireDecoder_POINT    { lassign [$decoder getPoint] x y } \
            $::odb::dbWireDecoder_POINT_EXT { lassign [$decoder getPoint_ext] x y } \
            $::odb::dbWireDecoder_TECH_VIA { set layer [via_far_layer [$decoder getTechVia] $layer] } \
            $::odb::dbWireDecoder_VIA      { set layer [via_far_layer [$decoder getVia] $layer] } \
            $::odb::dbWireDecoder_RECT {
                set index [$decoder getJunctionId]
                set offsets {}
                for {set item $index} {$item < $index + 4} {incr item} {
                    lappend offsets [$wire getData $item]
                }
                lassign $offsets x1 y1 x2 y2
                lappend shapes [list [$layer getName] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
            }
    }
    odb::delete_dbWireDecoder $decoder
    return [lsort $shapes]
}

proc via_far_layer {via layer} {
    if {[$via getBottomLayer] eq $layer} {
        return [$via getTopLayer]
    }
    return [$via getBottomLayer]
}

# The raw encoding, compared first because it is quick and exact
proc wire_code {wire} {
    set code {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend code [$wire getOpcode $index] [$wire getData $index]
    }
    return $code
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            set layer [expr {[$sbox isVia] ? "via" : [[$sbox getTechLayer] getName]}]
            lappend shapes [list $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
    return [lsort $shapes]
}

# ------------------------------------------------------------------------------
# Held wiring
# ------------------------------------------------------------------------------
# The detailed router rips up any regular net in its way, whatever its wire
# type. A held net is therefore made special for the route, with its shapes
# copied as special wires, and its own wire is set aside untouched.
proc hold_net {net} {
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set wire  [$net getWire]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes $wire] {
        if {[lindex $shape 0] eq "via"} {
            lassign $shape kind name x y
            set via [$tech findVia $name]
            if {$via eq "NULL"} {
                set via [$block findVia $name]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            lassign $shape name x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE
        }
    }
    $wire detach
    $net setSpecial
    dict set ::held $net $wire
}

proc release_net {net} {
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    [dict get $::held $net] attach $net
    dict unset ::held $net
}

# ------------------------------------------------------------------------------
# Start and patch
# ------------------------------------------------------------------------------
read_db [file join $metal_work metal_1_patch.odb]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc read_start {} {
    if {![info exists ::start_block]} {
        set database [odb::dbDatabase_create]
        odb::read_db $database $::metal_start
        set ::start_block [[$database getChip] getBlock]
    }
    return $::start_block
}

# A metal-only change keeps every cell, fill and decaps included, with its
# master, place and orientation.
proc placement_changes {} {
    set cells {}
    foreach inst [[read_start] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]} {
            dict incr counts added
            continue
        }
        lassign [dict get $cells $name] master location orient
        if {[[$inst getMaster] getName] ne $master} {
            dict incr counts resized
        }
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            dict incr counts moved
        }
        dict unset cells $name
    }
    dict set counts removed [dict size $cells]
    return $counts
}

proc check_placement_kept {title} {
    set counts [placement_changes]
    report_line [format "%s: cells added %d, removed %d, resized %d, moved %d" $title \
        [dict get $counts added] [dict get $counts removed] [dict get $counts resized] [dict get $counts moved]]
    dict for {kind count} $counts {
        if {$count > 0} {
            fail "$title: $count cells $kind"
        }
    }
}

proc pin_names {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# A listed net that the patch removed is kept by name for the comparison
if {![file readable $metal_work/touched_nets.txt]} {
    fail "cannot read $metal_work/touched_nets.txt"
}
set touched {}
set removed {}
foreach line [read_lines $metal_work/touched_nets.txt] {
    set name [lindex $line 0]
    set net  [$block findNet $name]
    if {$net eq "NULL"} {
        if {[[read_start] findNet $name] eq "NULL"} {
            fail "touched net $name is in neither the patch nor [file tail $metal_start]"
        }
        dict set removed $name 1
        continue
    }
    if {![signal_net $net]} {
        fail "touched net $name is a supply or special net"
    }
    dict set touched $net 1
}
if {[dict size $touched] + [dict size $removed] == 0} {
    fail "touched_nets.txt names no net"
}

set signal 0
foreach net [$block getNets] {
    incr signal [signal_net $net]
}

# A net that changed pins or lost its wire in the patch must be listed, because
# holding it would keep metal on pins that now belong to other nets.
if {$metal_session == 1} {
    file delete $metal_work/freed_nets.txt $metal_work/joined_diodes.txt
    close [open $metal_work/freed_nets.txt w]
    check_placement_kept "Patch against [file tail $metal_start]"

    set unlisted {}
    foreach net [$block getNets] {
        if {![signal_net $net] || [dict exists $touched $net]} {
            continue
        }
        set before [[read_start] findNet [$net getName]]
        if {$before eq "NULL" || [pin_names $net] ne [pin_names $before] ||
            ([$net getWire] eq "NULL" && [$before getWire] ne "NULL")} {
            lappend unlisted [$net getName]
        }
    }
    foreach net [[read_start] getNets] {
        if {[$block findNet [$net getName]] eq "NULL" && ![dict exists $removed [$net getName]]} {
            lappend unlisted [$net getName]
        }
    }
    if {[llength $unlisted] > 0} {
        report_line "Nets changed by the patch but not listed as touched:"
        foreach name [lrange $unlisted 0 19] {
            report_line "  $name"
        }
        fail "[llength $unlisted] changed nets are missing from touched_nets.txt"
    }
    report_line "Touched nets [dict size $touched] of $signal, [dict size $removed] more removed by the patch"
}

# ------------------------------------------------------------------------------
# Route set
# ------------------------------------------------------------------------------
# Held nets freed and spare diodes joined by earlier sessions
set freed {}
foreach line [read_lines $metal_work/freed_nets.txt] {
    dict set freed [$block findNet [lindex $line 0]] 1
}
set joined [read_lines $metal_work/joined_diodes.txt]
foreach line $joined {
    lassign $line diode name
    set inst [$block findInst $diode]
    $inst setDoNotTouch 0
    [$inst findITerm A] connect [$block findNet $name]
    $inst setDoNotTouch 1
}

set routed [dict merge $touched $freed]
foreach net [dict keys $routed] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

# Stored guides are dropped from every net. The router stops on those of held
# nets (DRT-0218) and on those of a touched net left with one pin (DRT-0222).
set held {}
set start [clock milliseconds]
foreach net [$block getNets] {
    $net clearGuides
    if {[signal_net $net] && ![dict exists $routed $net] && [$net getWire] ne "NULL"} {
        hold_net $net
    }
}
report_line "\nSession $metal_session: [dict size $routed] nets routed ([dict size $freed] freed), [dict size $held] held: [seconds_since $start] s"

set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $metal_repository/flow/routing_layers.tcl

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The pin access that the database keeps from the routes of the kit-update
# ECO is stale. The global router then misses pins, and the detailed router
# segfaults at its end (dbITerm::setAccessPoint). It is cleared before each
# router.
proc clear_pin_access {} {
    set largest 0
    foreach inst [$::block getInsts] {
        set largest [expr {max($largest, [$inst getPinAccessIdx])}]
        foreach iterm [$inst getITerms] {
            $iterm clearPrefAccessPoints
        }
    }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            for {set index 0} {$index <= $largest} {incr index} {
                $master clearPinAccess $index
            }
        }
    }
}

set start [clock milliseconds]
clear_pin_access
global_route -congestion_iterations 30 -congestion_report_file $metal_work/reports/metal_2_congestion.rpt
repair_antennas -jumper_only
report_line "Global route with layer jumps: [seconds_since $start] s"

set start [clock milliseconds]
clear_pin_access
if {[catch {detailed_route -output_drc $metal_work/reports/metal_2_route_drc.rpt \
                -droute_end_iter $metal_passes -verbose 1} message]} {
    fail "detailed_route stopped: $message"
}
set violations [drt::detailed_route_num_drvs]
report_line "Detailed route: [seconds_since $start] s, $violations violations"

# ------------------------------------------------------------------------------
# Next session
# ------------------------------------------------------------------------------
# A second detailed route in one session stops on nets that were held in the
# first (DRT-0218, their pins not covered by the new guides), and ord::clear
# crashes the next read_db. A held net in the way, or a diode joined, is
# therefore routed in a new session, which starts again from the patch.
proc next_session {why} {
    report_line "  $why: next session"
    close $::report
    set ::env(METAL_SESSION) [expr {$::metal_session + 1}]
    set ::env(METAL_STARTED) $::metal_started
    if {[catch {exec openroad -no_init -no_splash -threads [ord::thread_count] -exit $::metal_script >@ stdout 2>@ stderr}]} {
        exit 1
    }
    exit 0
}

# Held nets named in the router's remaining violations
proc blocking_nets {} {
    set file [open $::metal_work/reports/metal_2_route_drc.rpt]
    set text [read $file]
    close $file
    set nets {}
    foreach {all sources} [regexp -all -inline {srcs:([^\n]*)} $text] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {![string match net:* $source]} {
                continue
            }
            set net [$::block findNet [string range $source 4 end]]
            if {$net ne "NULL" && [dict exists $::held $net]} {
                dict set nets $net 1
            }
        }
    }
    return [dict keys $nets]
}

set more [expr {$metal_session < $metal_sessions}]
if {$violations > 0 && $more} {
    set blocking [blocking_nets]
    foreach net $blocking {
        append_line $metal_work/freed_nets.txt [$net getName]
        report_line "  held net in the way: [$net getName]"
    }
    if {[llength $blocking] > 0} {
        next_session "[llength $blocking] held nets freed"
    }
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
# A violation left after the layer jumps takes a spare sg13g2_antennanp within
# reach of one of the net's inputs: an unconnected diode that the patch left
# in the layout. No diode is added.
proc antenna_nets {} {
    set nets {}
    foreach net [dict keys $::routed] {
        if {[check_antennas -net [$net getName]] > 0} {
            lappend nets $net
        }
    }
    return $nets
}

proc nearest_spare_diode {net} {
    set best     ""
    set distance [expr {$::metal_reach * $::dbu}]
    foreach diode [$::block getInsts] {
        if {[[$diode getMaster] getName] ne "sg13g2_antennanp" || [[$diode findITerm A] getNet] ne "NULL"} {
            continue
        }
        lassign [$diode getLocation] x y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            lassign [[$iterm getInst] getLocation] pin_x pin_y
            set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
            if {$gap <= $distance} {
                set best     $diode
                set distance $gap
            }
        }
    }
    return [list $best [expr {double($distance) / $::dbu}]]
}

set antenna [antenna_nets]
report_line "Antenna violations on routed nets: [llength $antenna]"
if {[llength $antenna] > 0 && $more} {
    set count 0
    foreach net $antenna {
        lassign [nearest_spare_diode $net] diode distance
        if {$diode eq ""} {
            report_line "  no spare diode within $metal_reach um of [$net getName]"
            continue
        }
        # Spare cells are dont_touch against repair, which also bars the join
        $diode setDoNotTouch 0
        [$diode findITerm A] connect $net
        $diode setDoNotTouch 1
        append_line $metal_work/joined_diodes.txt "[$diode getName] [$net getName]"
        report_line [format "  %s joined to %s, %.1f um from an input" [$diode getName] [$net getName] $distance]
        incr count
    }
    if {$count > 0} {
        next_session "$count spare diodes joined"
    }
}

# ------------------------------------------------------------------------------
# Wires set back
# ------------------------------------------------------------------------------
set kept [dict size $held]
foreach net [dict keys $held] {
    release_net $net
}
report_line "\nHeld wires set back on $kept nets"
report_line "Freed nets [dict size $freed], spare diodes joined [llength $joined]"
foreach net [dict keys $freed] {
    report_line "  freed [$net getName]"
}
foreach line $joined {
    report_line "  joined [join $line " to "]"
}

set antennas [check_antennas -report_file $metal_work/reports/metal_2_antennas.rpt]
report_line "Antenna violations: $antennas"
report_line "Routing violations: $violations"

# ------------------------------------------------------------------------------
# Wires against the start
# ------------------------------------------------------------------------------
# Each signal net's wire is compared by its encoding, and where that differs,
# by its shapes. Special nets are compared by their shapes.
check_placement_kept "Result against [file tail $metal_start]"

set start [clock milliseconds]
set table [dict create]
foreach group {touched freed other} {
    dict set table $group [dict create same 0 differ 0]
}
set differing {}
foreach net [$block getNets] {
    set name   [$net getName]
    set before [[read_start] findNet $name]
    if {[dict exists $touched $net]} {
        set group touched
    } elseif {[dict exists $freed $net]} {
        set group freed
    } else {
        set group other
    }
    if {$before eq "NULL"} {
        set equal 0
    } elseif {[$net isSpecial] || [$before isSpecial]} {
        set equal [expr {[$net isSpecial] == [$before isSpecial] && [special_shapes $net] eq [special_shapes $before]}]
    } elseif {[$net getWire] eq "NULL" || [$before getWire] eq "NULL"} {
        set equal [expr {[$net getWire] eq "NULL" && [$before getWire] eq "NULL"}]
    } else {
        set equal [expr {[wire_code [$net getWire]] eq [wire_code [$before getWire]] ||
                         [wire_shapes [$net getWire]] eq [wire_shapes [$before getWire]]}]
    }
    dict update table $group counts {
        dict incr counts [expr {$equal ? "same" : "differ"}]
    }
    if {!$equal && $group eq "other"} {
        lappend differing $name
    }
}
foreach net [[read_start] getNets] {
    set name [$net getName]
    if {[$block findNet $name] ne "NULL"} {
        continue
    }
    set group [expr {[dict exists $removed $name] ? "touched" : "other"}]
    dict update table $group counts {
        dict incr counts differ
    }
    if {$group eq "other"} {
        lappend differing $name
    }
}
report_line "\nWires against [file tail $metal_start] ([seconds_since $start] s)"
report_line "Nets          same   differ"
foreach group {touched freed other} {
    report_line [format "%-9s  %7d  %7d" $group [dict get $table $group same] [dict get $table $group differ]]
}
foreach name [lrange $differing 0 19] {
    report_line "  differs, neither touched nor freed: $name"
}

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------
if {$violations > 0 || $antennas > 0 || [llength $differing] > 0 || ![design_is_routed]} {
    write_db $metal_work/metal_2_failed.odb
    fail "$violations routing and $antennas antenna violations, [llength $differing] untouched nets differ"
}

write_db $metal_work/metal_final.odb

# As in the kit-update ECO, routing obstructions are left out of the DEF and
# physical-only cells out of the netlist.
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
write_def $metal_work/metal_final.def

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        foreach pattern {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP*} {
            if {[string match $pattern [$master getType]]} {
                lappend physical [$master getName]
            }
        }
    }
}
write_verilog -remove_cells $physical $metal_work/metal_final.v

report_line "\nmetal_2_route: $metal_session sessions, [expr {[clock seconds] - $metal_started}] s"
close $report
