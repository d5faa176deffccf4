# ==============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ==============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

# Follow a clock pin back through clock gates, buffers and inverters to its port,
# and count the inversions on the way.
proc clock_source {iterm} {
    set inversions 0
    while {1} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inversions]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            utl::error FLW 501 "Clock net [$net getName] has no driver"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_*gcp_* { set iterm [$inst findITerm CLK] }
            sg13g2_buf_*  { set iterm [$inst findITerm A] }
            sg13g2_inv_*  { set iterm [$inst findITerm A]; incr inversions }
            default       { utl::error FLW 502 "Clock of [$inst getName] passes through $master" }
        }
    }
}

# ------------------------------------------------------------------------------
# Zones
# ------------------------------------------------------------------------------
# The SRAM columns at west and east leave channels between their rows. A chain
# that ran up a strip through a column would hop over an SRAM, and the router
# takes such a hop round the SRAM's end, about 1.5 mm for one bit in r07. The
# flops are therefore walked zone by zone, each channel of a column in turn
# and the centre between the columns, so that the only hops between zones are
# along a channel or up the column edge that faces the centre. The flow
# sources this hook inside a procedure, so the zone figures are global.
set ::sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend ::sram_boxes [$inst getBBox]
    }
}
set core        [$block getCoreArea]
set ::middle    [expr {([$core xMin] + [$core xMax]) / 2}]
set ::west_edge [$core xMin]
set ::east_edge [$core xMax]
foreach box $::sram_boxes {
    if {[$box xMax] < $::middle} {
        set ::west_edge [expr {max($::west_edge, [$box xMax])}]
    } else {
        set ::east_edge [expr {min($::east_edge, [$box xMin])}]
    }
}

# Side and channel of a point. The channel is the number of SRAMs of its
# column that start below it.
proc zone_of {x y} {
    if {$x < $::west_edge} {
        set side west
    } elseif {$x > $::east_edge} {
        set side east
    } else {
        return {centre 0}
    }
    set channel 0
    foreach box $::sram_boxes {
        if {([$box xMax] < $::middle) == ($side eq "west") && [$box yMin] < $y} {
            incr channel
        }
    }
    return [list $side $channel]
}

# Order cells zone by zone, in vertical strips within a zone, up one strip and
# down the next. West channels are walked from south to north, alternately
# towards the centre and away from it, then the centre from west to east,
# then the east channels from south to north, alternately from the die edge
# and towards it.
proc serpentine {flops strip} {
    set zones [dict create]
    foreach flop $flops {
        lassign [[lindex $flop 0] getLocation] x y
        dict set zones [zone_of $x $y] 1
    }
    set order {}
    foreach side {west centre east} {
        set channels [lsort -integer [lmap zone [dict keys $zones] {
            if {[lindex $zone 0] ne $side} continue
            lindex $zone 1
        }]]
        set index 0
        foreach channel $channels {
            set direction [expr {($index % 2 == 0) == ($side ne "east") ? 1 : -1}]
            dict set order [list $side $channel] [list [dict size $order] $direction]
            incr index
        }
    }

    set keyed {}
    foreach flop $flops {
        lassign [[lindex $flop 0] getLocation] x y
        lassign [dict get $order [zone_of $x $y]] rank direction
        set column [expr {$direction * ($x / $strip)}]
        lappend keyed [list $rank $column [expr {$column % 2 ? -$y : $y}] $flop]
    }
    set keyed [lsort -integer -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 $keyed]
    return [lmap item $keyed {lindex $item 3}]
}

# ------------------------------------------------------------------------------
# Scan flops by clock and edge
# ------------------------------------------------------------------------------
set pclk_flops    {}
set falling_flops {}
set rising_flops  {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [clock_source [$inst findITerm CLK]] port inversions
    set flop [list $inst $port]
    if {$port eq "pclk"} {
        lappend pclk_flops $flop
    } elseif {$port ne "clk"} {
        utl::error FLW 503 "[$inst getName] is clocked from port $port"
    } elseif {$inversions % 2} {
        lappend falling_flops $flop
    } else {
        lappend rising_flops $flop
    }
}

# ------------------------------------------------------------------------------
# Chain contents
# ------------------------------------------------------------------------------
# Chain 0 takes the pclk flops. The clk flops are shared evenly by chains 1 to 7,
# each starting with its share of falling-edge flops, so that no falling-edge flop
# follows a rising-edge one within a shift cycle.
set strip      [expr {round(60.0 * $dbu)}]
set clk_chains [expr {$chains - 1}]
set falling    [serpentine $falling_flops $strip]
set rising     [serpentine $rising_flops $strip]
set total      [expr {[llength $falling] + [llength $rising]}]

set chain(0) [serpentine $pclk_flops $strip]
set falling_start 0
set rising_start  0
for {set index 1} {$index <= $clk_chains} {incr index} {
    set size          [expr {$total * $index / $clk_chains - $total * ($index - 1) / $clk_chains}]
    set falling_count [expr {[llength $falling] * $index / $clk_chains - [llength $falling] * ($index - 1) / $clk_chains}]
    set chain($index) [concat \
        [lrange $falling $falling_start [expr {$falling_start + $falling_count - 1}]] \
        [lrange $rising $rising_start [expr {$rising_start + $size - $falling_count - 1}]]]
    incr falling_start $falling_count
    incr rising_start  [expr {$size - $falling_count}]
}

# A chain must not end on the first stage of a synchroniser, whose D comes from
# another clock or from a constant. The last flop that is none moves to the end.
proc first_stage {flop} {
    lassign $flop inst port
    set net [[$inst findITerm D] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 1
        }
        if {[string match sg13g2_sdf* $master]} {
            return [expr {[lindex [clock_source [$driver findITerm CLK]] 0] ne $port}]
        }
    }
    return 0
}

for {set index 0} {$index < $chains} {incr index} {
    set last [expr {[llength $chain($index)] - 1}]
    for {set position $last} {$position >= 0} {incr position -1} {
        if {![first_stage [lindex $chain($index) $position]]} {
            break
        }
    }
    if {$position < 0} {
        utl::error FLW 505 "Chain $index holds only synchroniser first stages"
    }
    if {$position < $last} {
        set moved [lindex $chain($index) $position]
        set chain($index) [lreplace $chain($index) $position $position]
        lappend chain($index) $moved
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------
set db          [ord::get_db]
# The flow has buffered the scan_en port; its buffer's output is the net that
# every scan-enable pin joins, so that the port keeps its one buffer.
set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads  [$scan_enable getITerms]
if {[llength $port_loads] == 1 &&
    [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set scan_enable [[[lindex $port_loads 0] getInst] findITerm X]
    set scan_enable [$scan_enable getNet]
}
utl::info FLW 507 "Scan-enable pins join net [$scan_enable getName]"

# The flow's port buffering passes over scan_mode, a case-analysis constant,
# so its port gets a buffer at the pin here, as scan_en has.
set mode_port [$block findBTerm scan_mode]
set port_net  [$mode_port getNet]
set buffer    [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_mode_buffer]
set net       [odb::dbNet_create $block scan_mode_net]
foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
}
[$buffer findITerm A] connect $port_net
[$buffer findITerm X] connect $net
set pin_box [[lindex [$mode_port getBPins] 0] getBBox]
set x [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, [$pin_box xMin]))}]
set y [expr {max([$core yMin], min([$core yMax] - 10 * $dbu, [$pin_box yMin]))}]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED

set scan_mode [[$block findBTerm scan_mode] getNet]
set port_loads [$scan_mode getITerms]
if {[llength $port_loads] == 1 &&
    [string match sg13g2_buf_* [[[[lindex $port_loads 0] getInst] getMaster] getName]]} {
    set scan_mode [[[[lindex $port_loads 0] getInst] findITerm X] getNet]
}
for {set index 0} {$index < $chains} {incr index} {
    # Each scan input gets a buffer of its own at its pin, because the chains
    # are stitched after the flow has buffered the other ports.
    set input    [$block findBTerm "scan_in\[$index\]"]
    set port_net [$input getNet]
    set buffer   [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_in_buffer_$index]
    set net      [odb::dbNet_create $block scan_in_net_$index]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
    }
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $net
    set pin_box [[lindex [$input getBPins] 0] getBBox]
    set core    [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 10 * $dbu, [$pin_box yMin]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach flop $chain($index) {
        set inst [lindex $flop 0]
        [$inst findITerm SCD] connect $net
        if {[[$inst findITerm SCE] getNet] ne $scan_enable} {
            [$inst findITerm SCE] connect $scan_enable
        }
        set output [$inst findITerm Q]
        set net    [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${index}_[llength $chain($index)]_[$inst getId]"]
            $output connect $net
        }
    }
    # Each scan output gets a buffer of its own beside the last flop, because
    # the last Q may also feed logic, and a gate and port buffer at its pin
    # that hold the port low while scan_mode is 0, as the RTL does. The last
    # flop of a clk chain has no reset, so the port would otherwise be unknown
    # out of reset. The gate sits by the pin because scan_mode is a constant
    # to the flow, which then never buffers its net.
    set port       [$block findBTerm "scan_out\[$index\]"]
    set buffer     [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_out_buffer_$index]
    set gate       [odb::dbInst_create $block [$db findMaster sg13g2_and2_2] scan_out_gate_$index]
    set driver     [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] scan_out_port_buffer_$index]
    set gate_net   [odb::dbNet_create $block scan_out_gate_net_$index]
    set driver_net [odb::dbNet_create $block scan_out_driver_net_$index]
    $port disconnect
    set port_net [odb::dbNet_create $block scan_out_net_$index]
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $gate_net
    [$gate findITerm A] connect $gate_net
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $driver_net
    [$driver findITerm A] connect $driver_net
    [$driver findITerm X] connect $port_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - 10 * $dbu, [$pin_box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - 10 * $dbu, [$pin_box yMin]))}]
    foreach cell [list $gate $driver] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}

# The tie cells that held the scan outputs low in the RTL now drive nothing
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            break
        }
    }
}

# Global placement buffered the scan-enable and scan-data nets as they stood
# before the stitch. The stitch takes every SCE and SCD pin off those trees, so
# their buffers and inverters drive nothing: 232 of them were left in r10's
# final database, and 711 with the cells that fed them. They are removed,
# leaves first, until none is left; the resizer then buffers the stitched
# nets afresh. Spare buffers and inverters drive nothing by design, and are
# held, so held cells are left alone.
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach other [$net getITerms] {
            if {[$other isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}
set swept 0
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            continue
        }
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
            [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            if {[drives_nothing $inst]} {
                lappend dead $inst
            }
        }
    }
    if {[llength $dead] == 0} {
        break
    }
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        incr swept
    }
}
utl::info FLW 506 "Removed $swept buffers and inverters that drove nothing after the stitch"

# ------------------------------------------------------------------------------
# Chain list
# ------------------------------------------------------------------------------
set lengths {}
for {set index 1} {$index < $chains} {incr index} {
    lappend lengths [llength $chain($index)]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
utl::info FLW 504 [format "Chain 0 holds %d pclk flops, chains 1 to %d hold %d to %d clk flops (%.1f%% apart)" \
    [llength $chain(0)] $clk_chains $shortest $longest [expr {100.0 * ($longest - $shortest) / $longest}]]

set list_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $list_file "# chain  position  clock  edge     instance"
for {set index 0} {$index < $chains} {incr index} {
    set position 0
    foreach flop $chain($index) {
        lassign $flop inst port
        set edge [expr {[lindex [clock_source [$inst findITerm CLK]] 1] % 2 ? "falling" : "rising"}]
        puts $list_file [format "%-7d  %-8d  %-5s  %-7s  %s" $index $position $port $edge [$inst getName]]
        incr position
    }
}
close $list_file
