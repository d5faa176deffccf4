# ==============================================================================
# eco_setup.tcl  Shared inputs and steps of the ECO stages
# ==============================================================================

set ::eco_repository [file normalize [file join [file dirname [info script]] ..]]
set ::eco_platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::eco_work       [file normalize $::env(ECO_WORK)]
set ::eco_kit        [file normalize $::env(ECO_KIT)]
set ::eco_sram       RM_IHPSG13_1P_1024x64_c2_bm_bist
set ::eco_started    [clock seconds]

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
set ::eco_liberty [dict create \
    slow [list $::eco_platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(ECO_SRAM_LIB_DIR)/${::eco_sram}_slow_1p08V_125C.lib] \
    typ  [list $::eco_platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib  $::env(ECO_SRAM_LIB_DIR)/${::eco_sram}_typ_1p20V_25C.lib] \
    fast [list $::eco_platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(ECO_SRAM_LIB_DIR)/${::eco_sram}_fast_1p32V_m55C.lib]]

# The rules are nominal only. Sign-off extracts once and takes the slow and fast
# corners at 1.12 and 0.88 times that capacitance, and so do the stages.
set ::eco_cap_scale [dict create slow 1.12 typ 1.0 fast 0.88]

set ::eco_routing_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

proc eco_fail {message} {
    puts "eco: FAIL $message"
    exit 1
}

proc eco_require {path} {
    if {![file readable $path]} {
        eco_fail "cannot read $path"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Banned cells
# ------------------------------------------------------------------------------
proc eco_banned_cells {} {
    set names {}
    set file [open [eco_require $::eco_kit/banned_cells.txt]]
    foreach line [split [read $file] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $file
    if {[llength $names] == 0} {
        eco_fail "$::eco_kit/banned_cells.txt names no cell"
    }
    return $names
}

# Every repair command takes the banned cells as dont_use, on top of the
# platform's list and the flow's delay cells.
proc eco_dont_use {} {
    set cells [concat [eco_banned_cells] $::env(ECO_DONT_USE)]
    foreach cell [lsort -unique $cells] {
        if {[get_lib_cells -quiet */$cell] ne ""} {
            set_dont_use [get_lib_cells */$cell]
        }
    }
}

# ------------------------------------------------------------------------------
# Design, libraries and parasitics
# ------------------------------------------------------------------------------
proc eco_read_design {odb corners {parasitics ""}} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [dict get $::eco_liberty $corner] {
            read_liberty -corner $corner [eco_require $lib]
        }
    }
    read_db [eco_require $odb]
    if {$parasitics ne ""} {
        foreach corner $corners {
            read_spef -corner $corner [eco_require $::eco_work/spef/${parasitics}_$corner.spef]
        }
    }
}

# The SDC files source their parts from the repository root and count the port
# budgets from the propagated clock arrivals, so parasitics come first.
proc eco_read_sdc {sdc} {
    set ::clock_tree_built 1
    set here [pwd]
    cd $::eco_repository
    read_sdc [eco_require $sdc]
    cd $here
}

# set_layer_rc keeps its figures in the database's layers, where stage 1 put
# the kit update's capacitance, so every estimate is taken from there.
proc eco_layer_rc {} {
    set tech [ord::get_db_tech]
    set dbu  [$tech getDbUnitsPerMicron]
    foreach name $::eco_routing_layers {
        set layer [$tech findLayer $name]
        set width [expr {double([$layer getWidth]) / $dbu}]
        set_layer_rc -layer $name \
            -resistance  [expr {[$layer getResistance] / $width / 1000.0}] \
            -capacitance [expr {[$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance]}]
    }
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} {
            set_layer_rc -via [$layer getName] -resistance [expr {[$layer getResistance] / 1000.0}]
        }
    }
    set_wire_rc -signal -layers {Metal2 Metal3}
    set_wire_rc -clock  -layers {Metal4 Metal5}
}

# ------------------------------------------------------------------------------
# Limit checks
# ------------------------------------------------------------------------------
# Antenna diodes load a net but are no fanout, as in sign-off.
proc eco_fanout {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return -1
    }
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return -1
    }
    set loads [llength [[$iterm getNet] getBTerms]]
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isInputSignal] && [[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr loads
        }
    }
    return $loads
}

# Pins over their slew, capacitance or fanout limit, each with its check
proc eco_limit_violators {{corner ""}} {
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators {*}$scope
    set text [sta::redirect_string_end]

    set pins {}
    set check ""
    foreach line [split $text \n] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> check]} {
            continue
        }
        if {![regexp {^(\S+)\s+(\S+)\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin limit]} {
            continue
        }
        if {$check eq "fanout" && [eco_fanout $pin] >= 0 && [eco_fanout $pin] <= $limit} {
            continue
        }
        dict lappend pins $pin $check
    }
    return $pins
}

proc eco_limit_counts {{corner ""}} {
    set counts [dict create slew 0 capacitance 0 fanout 0]
    dict for {pin checks} [eco_limit_violators $corner] {
        foreach check $checks {
            dict incr counts $check
        }
    }
    return $counts
}

# Slack per repair corner and limit misses, for the stage reports
proc eco_summary {report title} {
    set counts [eco_limit_counts]
    eco_report_line $report "$title"
    foreach corner {slow fast} {
        eco_report_line $report [format "  %-5s  setup WNS %7.3f ns  TNS %8.3f ns  hold WNS %7.3f ns  TNS %8.3f ns" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
    eco_report_line $report [format "  limit violations: slew %d, capacitance %d, fanout %d" \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout]]
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
# Cut resistances are taken from the updated technology LEF for the extraction,
# as sign-off does, and the flow's figures are put back afterwards.
proc eco_extract {name} {
    set kit_db [odb::dbDatabase_create]
    odb::read_lef $kit_db [eco_require $::eco_kit/sg13g2_tech.lef]
    set tech [ord::get_db_tech]
    set kept {}
    foreach layer [[$kit_db getTech] getLayers] {
        if {[$layer getType] ne "CUT" || [$layer getResistance] <= 0} {
            continue
        }
        set own [$tech findLayer [$layer getName]]
        dict set kept $own [$own getResistance]
        $own setResistance [$layer getResistance]
    }
    odb::dbDatabase_destroy $kit_db

    file mkdir $::eco_work/spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file [eco_require $::eco_kit/IHP_rcx_patterns.rules]
    set nominal $::eco_work/spef/${name}_nominal.spef
    write_spef $nominal
    dict for {layer resistance} $kept {
        $layer setResistance $resistance
    }

    dict for {corner scale} $::eco_cap_scale {
        eco_scale_spef $nominal $::eco_work/spef/${name}_$corner.spef $scale
    }
    file delete $nominal
}

proc eco_scale_spef {from to scale} {
    set in  [open $from]
    set out [open $to w]
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $scale}] $unit"
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
}

# ------------------------------------------------------------------------------
# Changes since the frozen start
# ------------------------------------------------------------------------------
# A net is touched when it is new, when its connections differ, or when one of
# its cells was added, resized, moved or turned.
proc eco_touched_nets {} {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db [eco_require $::env(ECO_START)]
    set start [[$start_db getChip] getBlock]
    set block [ord::get_db_block]

    set cells {}
    foreach inst [$start getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
            dict set changed $inst 1
        }
    }

    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set before [$start findNet [$net getName]]
        set hit    [expr {$before eq "NULL"}]
        set pins   {}
        foreach iterm [$net getITerms] {
            if {[dict exists $changed [$iterm getInst]]} {
                set hit 1
                break
            }
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        if {!$hit} {
            set old {}
            foreach iterm [$before getITerms] {
                lappend old [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            }
            set hit [expr {[lsort $pins] ne [lsort $old]}]
        }
        if {$hit} {
            lappend touched $net
        }
    }
    odb::dbDatabase_destroy $start_db
    return $touched
}

proc eco_destroy_wires {nets} {
    set count 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr count
        }
    }
    return $count
}

# ------------------------------------------------------------------------------
# Placement holds
# ------------------------------------------------------------------------------
# Unchanged cells are locked around each legalization, so only new and resized
# cells move. The set of cells to free is passed as a dict keyed by instance.
proc eco_lock_except {free} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc eco_unlock {locked} {
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# ------------------------------------------------------------------------------
# Repair steps
# ------------------------------------------------------------------------------
proc eco_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# insert_buffer crashes here (SIGSEGV in dbBlock::makeNewInstName), so the
# buffer is made by hand.
proc eco_add_buffer_after {driver} {
    set block [ord::get_db_block]
    for {set index 1} {[$block findInst eco_cap_buffer_$index] ne "NULL"} {incr index} {}
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_cap_buffer_$index]
    set inner  [odb::dbNet_create $block eco_cap_net_$index]
    set outer  [$driver getNet]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $outer
    $buffer setLocation {*}[[$driver getInst] getLocation]
    $buffer setPlacementStatus PLACED
}

# The driver of a net with a slew or capacitance miss
proc eco_violating_drivers {} {
    set drivers {}
    dict for {name checks} [eco_limit_violators] {
        if {"capacitance" ni $checks && "slew" ni $checks} {
            continue
        }
        set iterm [lindex [sta::sta_to_db_pin [sta::find_pin $name]] 0]
        if {$iterm eq "" || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                dict set drivers $other 1
            }
        }
    }
    return [dict keys $drivers]
}

# An extracted net keeps its parasitics, but the resizer buffers it by its own
# estimate, which finds it short, so repair_design leaves some drivers over
# their limits (12 flop outputs up to 0.03 pF over on r07 with the update, 8
# after the routing of stage 4). Each such driver is sized up to the next
# allowed cell of its kind, or at its largest size gets a buffer beside it.
proc eco_repair_extracted_limits {report} {
    set excluded [concat [eco_banned_cells] $::env(ECO_DONT_USE)]
    set resized  0
    set buffered 0
    for {set round 0} {$round < 3} {incr round} {
        set drivers [eco_violating_drivers]
        if {[llength $drivers] == 0} {
            break
        }
        foreach driver $drivers {
            set inst   [$driver getInst]
            set cell   [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
            set larger ""
            foreach other [get_lib_cells */*] {
                if {[get_name $other] in $excluded || [get_property $other dont_use] ||
                    [get_property $other area] <= [get_property $cell area] || ![sta::equiv_cells $cell $other]} {
                    continue
                }
                if {$larger eq "" || [get_property $other area] < [get_property $larger area]} {
                    set larger $other
                }
            }
            if {$larger ne ""} {
                replace_cell [$inst getName] [get_name $larger]
                incr resized
            } else {
                eco_add_buffer_after $driver
                incr buffered
            }
        }
    }
    eco_report_line $report "Limits on extracted nets: $resized drivers sized up, $buffered buffered"
}

# Cells added or resized since $before (instance name to master) are placed
# legally, with every other cell locked.
proc eco_legalize_changes {before report} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set free    {}
    set added   {}
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            dict set free $inst [$inst getLocation]
            dict incr added [[$inst getMaster] getName]
        } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
            dict set free $inst [$inst getLocation]
            incr resized
        }
    }
    set removed 0
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            incr removed
        }
    }
    eco_report_line $report "Resized $resized, removed $removed, added:"
    dict for {master count} $added {
        eco_report_line $report [format "  %-24s %6d" $master $count]
    }

    set locked [eco_lock_except $free]
    detailed_placement
    eco_unlock $locked
    if {[catch {check_placement -verbose} message]} {
        eco_fail "legalization: $message"
    }

    set moved   0
    set largest 0.0
    dict for {inst location} $free {
        lassign $location x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
        if {$distance > 0} {
            incr moved
            set largest [expr {max($largest, $distance)}]
        }
    }
    eco_report_line $report [format "Legalization: %d of %d free cells moved, at most %.2f um" \
        $moved [dict size $free] $largest]
}

# ------------------------------------------------------------------------------
# Stage end
# ------------------------------------------------------------------------------
proc eco_report_line {file text} {
    puts $text
    puts $file $text
}

proc eco_elapsed {} {
    return [expr {[clock seconds] - $::eco_started}]
}
