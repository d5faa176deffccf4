# ==============================================================================
# eco_2_replace.tcl  Banned cells replaced and legalized
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

set report [open $::eco_work/reports/eco_2_replace.rpt w]

eco_read_design $::eco_work/eco_1_extract.odb {slow fast} eco_1_extract
eco_layer_rc
eco_read_sdc constraints/minnow_im_flow.sdc
eco_dont_use

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set banned [eco_banned_cells]

# ------------------------------------------------------------------------------
# Replacement of each banned master
# ------------------------------------------------------------------------------
# The replacement is the smallest allowed cell of the same function and pins:
# the next drive for a buffer or inverter, a buffer for a delay cell. A latch
# has no allowed twin, so it stops the ECO.
proc cell_area {cell} {
    return [get_property $cell area]
}

set excluded [concat $banned $::env(ECO_DONT_USE)]
set replacement {}
foreach name $banned {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
        continue
    }
    set best ""
    foreach other [get_lib_cells */*] {
        set other_name [get_name $other]
        if {$other_name in $excluded || [get_property $other dont_use] || ![sta::equiv_cells $cell $other]} {
            continue
        }
        if {$best eq "" || [cell_area $other] < [cell_area $best]} {
            set best $other
        }
    }
    if {$best ne ""} {
        dict set replacement $name [get_name $best]
    }
}

set targets {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name ni $banned} {
        continue
    }
    if {![dict exists $replacement $name]} {
        eco_fail "[$inst getName] is a $name, for which the updated kit has no allowed cell"
    }
    lappend targets $inst
}

# ------------------------------------------------------------------------------
# Timing before the swap
# ------------------------------------------------------------------------------
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    return $pins
}

proc worst_setup {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set setup_before {}
foreach inst $targets {
    dict set setup_before $inst [worst_setup [input_pins $inst]]
}
set violators_before [eco_limit_violators]
set hold_before [sta::worst_slack -min]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
remove_fillers

set origin {}
set swaps  {}
foreach inst $targets {
    set from [[$inst getMaster] getName]
    set to   [dict get $replacement $from]
    dict set origin [$inst getName] [$inst getLocation]
    replace_cell [$inst getName] $to
    dict incr swaps "$from -> $to"
}

eco_report_line $report "Replacements"
dict for {swap count} $swaps {
    eco_report_line $report [format "  %-40s %6d" $swap $count]
}

# ------------------------------------------------------------------------------
# Rebuffering where the larger input breaks timing
# ------------------------------------------------------------------------------
# The stronger cell loads its driver more. Where that leaves the driver over
# its slew or capacitance limit, or makes the setup slack at the cell's input
# negative, the driving net is buffered again by the resizer.
set violators_after [eco_limit_violators]
set failing {}
foreach inst $targets {
    set pins [input_pins $inst]
    set slack [worst_setup $pins]
    if {$slack < 0 && $slack < [dict get $setup_before $inst]} {
        lappend failing $inst
        continue
    }
    foreach pin $pins {
        set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
        if {$driver ne "" && [dict exists $violators_after [get_full_name $driver]] &&
            ![dict exists $violators_before [get_full_name $driver]]} {
            lappend failing $inst
            break
        }
    }
}
eco_report_line $report "\nSwaps that break timing: [llength $failing]"
foreach inst [lrange $failing 0 19] {
    eco_report_line $report "  [$inst getName] ([[$inst getMaster] getName])"
}

set before_repair {}
foreach inst [$block getInsts] {
    dict set before_repair [$inst getName] [[$inst getMaster] getName]
}

# As in stage 3, the touched nets lose their wires and the resizer estimates
# what it changes from placement.
if {[llength $failing] > 0} {
    eco_destroy_wires [eco_touched_nets]
    est::set_parasitics_src placement
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,buffer" -skip_gate_cloning
}

# ------------------------------------------------------------------------------
# Legalization with unchanged cells held
# ------------------------------------------------------------------------------
set free  {}
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_repair $name]} {
        dict set origin $name [$inst getLocation]
        incr added
    } elseif {[dict get $before_repair $name] ne [[$inst getMaster] getName]} {
        if {![dict exists $origin $name]} {
            dict set origin $name [$inst getLocation]
        }
    } elseif {![dict exists $origin $name]} {
        continue
    }
    dict set free $inst 1
}
eco_report_line $report "Cells added by rebuffering: $added"

set locked [eco_lock_except $free]
detailed_placement
eco_unlock $locked
if {[catch {check_placement -verbose} message]} {
    eco_fail "legalization: $message"
}

set moved 0
set total 0.0
set largest 0.0
set largest_name ""
dict for {name location} $origin {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        continue
    }
    lassign $location x y
    lassign [$inst getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$distance > 0} {
        incr moved
        set total [expr {$total + $distance}]
        if {$distance > $largest} {
            set largest $distance
            set largest_name $name
        }
    }
}
eco_report_line $report "\nLegalization of [dict size $free] free cells, every other cell locked"
eco_report_line $report [format "  moved          %6d" $moved]
eco_report_line $report [format "  mean           %9.2f um (of moved cells)" [expr {$moved ? $total / $moved : 0.0}]]
eco_report_line $report [format "  largest        %9.2f um (%s)" $largest $largest_name]

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
eco_report_line $report "\nFlow SDC, stage 1 parasitics on unchanged wires"
foreach corner {slow fast} {
    eco_report_line $report [format "  %-5s  setup WNS %7.3f ns  hold WNS %7.3f ns" $corner \
        [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
eco_report_line $report [format "  hold WNS before the swap %7.3f ns" $hold_before]

write_db $::eco_work/eco_2_replace.odb
eco_report_line $report "\neco_2_replace: [eco_elapsed] s"
close $report
