# ==============================================================================
# check_floorplan.tcl  Placed design against the floorplan and scan targets
# ==============================================================================

set results    $::env(RESULTS_DIR)
set placed_db  [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$results/3_place.odb"}]
set floor_db   $results/2_floorplan.odb
set chain_file $results/scan_chains.txt

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "ok:   $message"
}
# Repair inserts buffers on long nets, so a connection may pass through them.
proc net_reaches {from to} {
    for {set depth 0} {$depth < 32 && $to ne "NULL"} {incr depth} {
        if {$to eq $from} {
            return 1
        }
        set next NULL
        foreach iterm [$to getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                set next [[$inst findITerm A] getNet]
            }
            # The gate at a scan output passes A while scan_mode is 1
            set mode [[[ord::get_db_block] findBTerm scan_mode] getNet]
            if {[string match sg13g2_and2_* $master] && [net_reaches $mode [[$inst findITerm B] getNet]]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set to $next
    }
    return 0
}

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        fail "flow setting $name is not set"
        return ""
    }
    return [dict get $settings $name]
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------
set settings {}
set config [open $::env(FLOW_CONFIG)]
foreach line [split [read $config] \n] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $config

set keepout [setting MACRO_KEEPOUT]
foreach {name expected} {MIN_ROUTING_LAYER Metal2 MAX_ROUTING_LAYER Metal5 CORE_UTILIZATION_TARGET 0.52 CORE_ASPECT_RATIO_TARGET 1.5} {
    if {[setting $name] ne $expected} {
        fail "$name is [setting $name], not $expected"
    } else {
        pass "$name = $expected"
    }
}

# ------------------------------------------------------------------------------
# Starting utilization and aspect
# ------------------------------------------------------------------------------
set floor_database [odb::dbDatabase_create]
odb::read_db $floor_database $floor_db
set floor_block [[$floor_database getChip] getBlock]
set dbu  [$floor_block getDbUnitsPerMicron]
set core [$floor_block getCoreArea]
set used 0.0
foreach inst [$floor_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
set aspect      [expr {double([$core dx]) / [$core dy]}]
if {abs($utilization - 52.0) > 1.0} {
    fail [format "starting utilization %.2f%% is not within 1 point of 52%%" $utilization]
} else {
    pass [format "starting utilization %.2f%%" $utilization]
}
if {abs($aspect - 1.5) > 0.01} {
    fail [format "core aspect %.3f is not 1.5" $aspect]
} else {
    pass [format "core aspect %.3f (%.2f x %.2f um)" $aspect [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
}

# ------------------------------------------------------------------------------
# Placed design
# ------------------------------------------------------------------------------
read_db $placed_db
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ------------------------------------------------------------------------------
# SRAM columns and orientation
# ------------------------------------------------------------------------------
set expected {
    0 lo west 0 MX
    0 hi west 1 R0
    1 lo west 2 MX
    1 hi west 3 R0
    2 lo east 0 MX
    2 hi east 1 R0
    3 lo east 2 MX
    3 hi east 3 R0
}
set srams {}
set columns {west {} east {}}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {![regexp {bank\\?\[?(\d)\\?\]?\.?[^/]*/.*sram_(lo|hi)} [$inst getName] -> bank half]} {
        fail "macro [$inst getName] belongs to no bank"
        continue
    }
    dict set srams $bank $half $inst
    if {[$box xMin] == [$core xMin]} {
        dict lappend columns west [list [$box yMin] $bank $half]
    } elseif {[$box xMax] == [$core xMax]} {
        dict lappend columns east [list [$box yMin] $bank $half]
    } else {
        fail "SRAM [$inst getName] stands on neither core edge"
    }
}
foreach {bank half column slot orient} $expected {
    set entries [lsort -integer -index 0 [dict get $columns $column]]
    set entry   [lindex $entries $slot]
    if {[lrange $entry 1 2] ne [list $bank $half]} {
        fail "$column slot $slot holds [lrange $entry 1 2], not bank $bank $half"
        continue
    }
    set inst [dict get $srams $bank $half]
    if {[$inst getOrient] ne $orient} {
        fail "bank $bank $half is [$inst getOrient], not $orient"
    } else {
        pass "bank $bank $half at $column slot $slot, $orient"
    }
}
foreach column {west east} {
    set boxes [lmap entry [lsort -integer -index 0 [dict get $columns $column]] {
        [dict get $srams [lindex $entry 1] [lindex $entry 2]] getBBox}]
    if {[llength $boxes] != 4} {
        continue
    }
    set low  [expr {([[lindex $boxes 1] yMin] - [[lindex $boxes 0] yMax]) / double($dbu)}]
    set high [expr {([[lindex $boxes 3] yMin] - [[lindex $boxes 2] yMax]) / double($dbu)}]
    foreach height [list $low $high] {
        if {$height < 230.0 || $height > 310.0} {
            fail [format "$column channel of %.2f um is outside 230 to 310 um" $height]
        }
    }
    if {[[lindex $boxes 1] yMax] != [[lindex $boxes 2] yMin]} {
        fail "$column slots 1 and 2 are not back to back"
    }
    if {[[lindex $boxes 0] yMin] != [$core yMin] || [[lindex $boxes 3] yMax] != [$core yMax]} {
        fail "$column slots 0 and 3 are not on the core edge"
    }
    pass [format "$column channels %.2f and %.2f um" $low $high]
    dict set channel_span $column [list \
        [list [[lindex $boxes 0] yMax] [[lindex $boxes 1] yMin]] \
        [list [[lindex $boxes 2] yMax] [[lindex $boxes 3] yMin]]]
    dict set column_edge $column [expr {$column eq "west" ? [[lindex $boxes 0] xMax] : [[lindex $boxes 0] xMin]}]
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------
set margin  [expr {round($keepout * $dbu) - 1}]
set intrude 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict for {bank halves} $srams {
        dict for {half sram} $halves {
            set keep [$sram getBBox]
            if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
                [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
                incr intrude
                if {$intrude <= 5} {
                    fail "[$inst getName] lies within $keepout um of bank $bank $half"
                }
            }
        }
    }
}
if {$intrude == 0} {
    pass "no cell within $keepout um of an SRAM"
} elseif {$intrude > 5} {
    fail "[expr {$intrude - 5}] more cells within $keepout um of an SRAM"
}

# ------------------------------------------------------------------------------
# Pin sides
# ------------------------------------------------------------------------------
proc pin_box {bterm} {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return $box
        }
    }
    return NULL
}

set west_spans [dict get $channel_span west]
set east_spans [dict get $channel_span east]
set centre     [list [dict get $column_edge west] [dict get $column_edge east]]
set clk_x      {}
set misplaced  0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set box [pin_box $bterm]
    if {$box eq "NULL"} {
        fail "port $name has no pin"
        incr misplaced
        continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[string match in_* $name]} {
        set side west
        set ok [expr {[$box xMin] == [$die xMin] &&
            (($y > [lindex $west_spans 0 0] && $y < [lindex $west_spans 0 1]) ||
             ($y > [lindex $west_spans 1 0] && $y < [lindex $west_spans 1 1]))}]
    } elseif {[string match out_* $name]} {
        set side east
        set ok [expr {[$box xMax] == [$die xMax] &&
            (($y > [lindex $east_spans 0 0] && $y < [lindex $east_spans 0 1]) ||
             ($y > [lindex $east_spans 1 0] && $y < [lindex $east_spans 1 1]))}]
    } else {
        set side south
        set ok [expr {[$box yMin] == [$die yMin] && $x > [lindex $centre 0] && $x < [lindex $centre 1]}]
    }
    if {$name eq "clk"} {
        set clk_x $x
    }
    if {!$ok} {
        fail "port $name is not on the $side edge within its opening"
        incr misplaced
    }
}
if {$misplaced == 0} {
    pass "every port on its edge and opening"
}
set middle [expr {([lindex $centre 0] + [lindex $centre 1]) / 2.0}]
if {$clk_x eq "" || abs($clk_x - $middle) > 5 * $dbu} {
    fail "clk is not at the middle of the centre region"
} else {
    pass "clk at the middle of the south edge"
}

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne "NULL" && [[$wire getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2"} {
                incr top_metal2
            }
            if {[$bterm getSigType] ni {POWER GROUND} && $layer ni {Metal2 Metal3 Metal4 Metal5}} {
                fail "signal port [$bterm getName] is on $layer"
            }
        }
    }
}
if {$top_metal2} {
    fail "$top_metal2 shapes on TopMetal2"
} else {
    pass "nothing on TopMetal2"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
set chains {}
if {![file exists $chain_file]} {
    fail "no chain list $chain_file"
} else {
    set handle [open $chain_file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^\s*#} $line] || [string trim $line] eq ""} {
            continue
        }
        # Names keep their escaped brackets, so the line is split without Tcl list parsing.
        regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> chain position clock edge name
        dict lappend chains $chain [list $clock $edge $name]
    }
    close $handle
}

if {[llength [dict keys $chains]] != 8} {
    fail "[llength [dict keys $chains]] chains instead of 8"
}
set scan_enable [[$block findBTerm scan_en] getNet]
set listed {}
dict for {chain flops} $chains {
    set clocks [lsort -unique [lmap flop $flops {lindex $flop 0}]]
    if {($chain == 0 && $clocks ne "pclk") || ($chain != 0 && $clocks ne "clk")} {
        fail "chain $chain holds clocks $clocks"
    }
    set seen_rising 0
    foreach flop $flops {
        if {[lindex $flop 1] eq "rising"} {
            set seen_rising 1
        } elseif {$seen_rising} {
            fail "chain $chain has a falling-edge flop after a rising-edge one"
            break
        }
    }

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        set inst [$block findInst [lindex $flop 2]]
        if {$inst eq "NULL"} {
            fail "chain $chain lists a missing flop [lindex $flop 2]"
            break
        }
        dict set listed [$inst getName] 1
        set scd [$inst findITerm SCD]
        if {[$scd getNet] eq "NULL" || ![net_reaches $net [$scd getNet]]} {
            fail "chain $chain is broken at [$inst getName]"
            break
        }
        if {![net_reaches $scan_enable [[$inst findITerm SCE] getNet]]} {
            fail "SCE of [$inst getName] is not scan_en"
            break
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {![net_reaches $net [[$block findBTerm "scan_out\[$chain\]"] getNet]]} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    }
}

set lengths [lmap chain [lrange [lsort -integer [dict keys $chains]] 1 end] {llength [dict get $chains $chain]}]
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    if {$longest - $shortest > 0.05 * $longest} {
        fail "clk chains range from $shortest to $longest flops"
    } else {
        pass "chain 0 holds [llength [dict get $chains 0]] pclk flops, chains 1 to 7 hold $shortest to $longest"
    }
}

set unlisted 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match *gcp* [$master getName]]} {
        if {![string match sg13g2_sdf* [$master getName]]} {
            fail "[$inst getName] is no scan flop"
        } elseif {![dict exists $listed [$inst getName]]} {
            incr unlisted
        }
    }
}
if {$unlisted} {
    fail "$unlisted scan flops are on no chain"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: all checks passed"
