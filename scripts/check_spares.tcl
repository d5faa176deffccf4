# ==============================================================================
# check_spares.tcl  Spare clusters, their use and their reach
# ==============================================================================
# Usage: ODB=path/to/6_final.odb [SPARES_MODE=base|report] [SPARES_DISTANCES=file] \
#        openroad -no_init -no_splash -exit scripts/check_spares.tcl
#
# Placed cells are the placed instances of LEF class CORE, CORE ANTENNACELL,
# CORE TIEHIGH, CORE TIELOW and CORE FEEDTHRU, spares and their ties included.
# Fill and decap cells (CORE SPACER), taps, end caps and the SRAMs are left out.
# The reach of a cell is the distance from its centre to the centre of the
# bounding box of the nearest cluster whose unused spares still hold every
# kind. The cluster's own cells are not judged. In base mode the spares must
# be 1.5% to 2.5% of the placed cells, every cluster whole and unused, and
# every cell within 150 um. Report mode fails only when it cannot run.

proc give_up {message} {
    puts "check_spares: FAIL cannot run: $message"
    exit 2
}

set mode [expr {[info exists ::env(SPARES_MODE)] ? $::env(SPARES_MODE) : "base"}]
if {$mode ni {base report}} {
    give_up "SPARES_MODE is $mode, not base or report"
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
set dbu [$block getDbUnitsPerMicron]

set reach      150.0
set low_share  1.5
set high_share 2.5

# Kind, master and count in each cluster
set kinds {
    flop   {sg13g2_sdfbbp_1   2}
    mux    {sg13g2_mux2_1     2}
    nand   {sg13g2_nand2_1    1}
    nor    {sg13g2_nor2_1     1}
    inv    {sg13g2_inv_2      1}
    xor    {sg13g2_xor2_1     1}
    a21oi  {sg13g2_a21oi_1    1}
    buf    {sg13g2_buf_2      1}
    diode  {sg13g2_antennanp  1}
}
set tie_masters {tielo sg13g2_tielo tiehi sg13g2_tiehi}

set problems {}
proc problem {message} {
    lappend ::problems $message
}

# ------------------------------------------------------------------------------
# Placed cells and cluster members
# ------------------------------------------------------------------------------
set placed   0
set cells    {}
set spares   [dict create]
set ties     [dict create]
set members  [dict create]
set unknown  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW CORE_FEEDTHRU} ||
        ![$inst isPlaced]} {
        continue
    }
    incr placed
    set name [$inst getName]
    if {![string match spare_* $name]} {
        lappend cells $inst
        continue
    }
    if {![regexp {^spare_(\d+)_([a-z0-9]*[a-z])(\d*)$} $name -> cluster kind index]} {
        problem "$name is named as no spare"
        incr unknown
        continue
    }
    if {[dict exists $kinds $kind]} {
        set expected [lindex [dict get $kinds $kind] 0]
        dict lappend spares $cluster [list $kind $inst]
    } elseif {[dict exists $tie_masters $kind]} {
        set expected [dict get $tie_masters $kind]
        dict lappend ties $cluster [list $kind $inst]
    } else {
        problem "$name is of no spare kind"
        incr unknown
        continue
    }
    if {[$master getName] ne $expected} {
        problem "$name is a [$master getName], not a $expected"
    }
    dict lappend members $cluster $inst
}
if {$placed == 0} {
    give_up "$::env(ODB) holds no placed standard cell"
}
if {[dict size $spares] == 0} {
    give_up "$::env(ODB) holds no spare cell"
}

# ------------------------------------------------------------------------------
# Use
# ------------------------------------------------------------------------------
# A gate is used once an input leaves its cluster's ties or its output drives
# a pin or port. A flop is used once D, SET_B or RESET_B leaves its tie, or
# its Q reaches anything but one SCD pin, through repair buffers, or Q_N any
# pin. The diode is used once its pin has a net.
proc loads_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set loads [$net getBTerms]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc scan_successors {net} {
    set ends {}
    foreach load [loads_of $net] {
        if {[string match *BTerm* $load]} {
            lappend ends $load
            continue
        }
        set inst [$load getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            lappend ends {*}[scan_successors [[$inst findITerm X] getNet]]
        } else {
            lappend ends $load
        }
    }
    return $ends
}

proc tie_nets {members kind} {
    set nets {}
    foreach entry $members {
        lassign $entry member inst
        if {$kind ne "" && $member ne $kind} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

proc use_of {kind inst low high all} {
    set reasons {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$kind eq "diode"} {
            if {$net ne "NULL"} {
                lappend reasons "$pin on [$net getName]"
            }
        } elseif {$kind eq "flop"} {
            switch -- $pin {
                D {
                    if {$net ni $low} {
                        lappend reasons "D off its tie"
                    }
                }
                SET_B - RESET_B {
                    if {$net ni $high} {
                        lappend reasons "$pin off its tie"
                    }
                }
                Q {
                    set ends [scan_successors $net]
                    if {[llength $ends] != 1 || [string match *BTerm* [lindex $ends 0]] ||
                        [[[lindex $ends 0] getMTerm] getName] ne "SCD"} {
                        lappend reasons "Q reaches [llength $ends] pins other than one SCD"
                    }
                }
                Q_N {
                    if {[llength [loads_of $net]] > 0} {
                        lappend reasons "Q_N drives [llength [loads_of $net]] pins"
                    }
                }
            }
        } elseif {[$iterm isInputSignal]} {
            if {$net ni $all} {
                lappend reasons "$pin off its tie"
            }
        } elseif {[$iterm isOutputSignal] && [llength [loads_of $net]] > 0} {
            lappend reasons "$pin drives [llength [loads_of $net]] pins"
        }
    }
    return $reasons
}

# Port that clocks a pin, and whether a tree buffer drives it
proc clock_of {iterm} {
    set leaf "port"
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $leaf]
            }
        }
        set next NULL
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} {
                continue
            }
            set inst [$candidate getInst]
            switch -glob [[$inst getMaster] getName] {
                sg13g2_*gcp_*               { set next [$inst findITerm CLK] }
                sg13g2_buf_* - sg13g2_inv_* { set next [$inst findITerm A] }
            }
            if {$leaf eq "port"} {
                set leaf [[$inst getMaster] getName]
            }
        }
        set iterm $next
    }
    return [list none $leaf]
}

set used      {}
set used_kind [dict create]
set found     [dict create]
set complete  {}
set centres   [dict create]
set clusters  [lsort -integer [dict keys $members]]
set cluster_lines {}
foreach cluster $clusters {
    set cluster_ties   [expr {[dict exists $ties $cluster] ? [dict get $ties $cluster] : {}}]
    set cluster_spares [expr {[dict exists $spares $cluster] ? [dict get $spares $cluster] : {}}]
    set low  [tie_nets $cluster_ties tielo]
    set high [tie_nets $cluster_ties tiehi]
    set all  [concat $low $high]
    set free [dict create]
    set count 0
    set cluster_used 0
    set clock ""
    foreach entry $cluster_spares {
        lassign $entry kind inst
        incr count
        dict incr found $kind
        set reasons [use_of $kind $inst $low $high $all]
        if {[llength $reasons]} {
            lappend used [format "  %-24s %s" [$inst getName] [join $reasons ", "]]
            dict incr used_kind $kind
            incr cluster_used
        } else {
            dict incr free $kind
        }
        if {$kind eq "flop" && $clock eq ""} {
            lassign [clock_of [$inst findITerm CLK]] port leaf
            set clock [expr {$leaf eq "port" ? "$port, no tree" : "$port via $leaf"}]
        }
    }

    set x0 1e18
    set y0 1e18
    set x1 -1e18
    set y1 -1e18
    foreach inst [dict get $members $cluster] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set x [expr {($x0 + $x1) / 2.0 / $dbu}]
    set y [expr {($y0 + $y1) / 2.0 / $dbu}]
    dict set centres $cluster [list $x $y]

    set whole 1
    set missing {}
    dict for {kind spec} $kinds {
        lassign $spec master expected
        set held [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]
        if {$held == 0} {
            lappend missing $kind
        }
        set present [llength [lsearch -all -index 0 $cluster_spares $kind]]
        if {$present != $expected} {
            set whole 0
        }
    }
    if {[llength $missing] == 0} {
        lappend complete $cluster
    }
    if {!$whole} {
        problem "cluster $cluster does not hold its set of spares"
    }
    if {$cluster_used} {
        problem "cluster $cluster has $cluster_used used spares"
    }
    lappend cluster_lines [format "  %7d  %8.2f %8.2f  %-28s %6d  %4d  %s" $cluster $x $y $clock $count $cluster_used \
        [expr {[llength $missing] ? "lacks [join $missing {, }]" : "every kind"}]]
}

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------
set total 0
dict for {kind count} $found {
    incr total $count
}
set share [expr {100.0 * $total / $placed}]

puts "check_spares: $::env(ODB), mode $mode"
puts [format "  %-6s  %-18s  %11s  %6s  %5s" kind master "per cluster" found used]
dict for {kind spec} $kinds {
    lassign $spec master expected
    puts [format "  %-6s  %-18s  %11d  %6d  %5d" $kind $master $expected \
        [expr {[dict exists $found $kind] ? [dict get $found $kind] : 0}] \
        [expr {[dict exists $used_kind $kind] ? [dict get $used_kind $kind] : 0}]]
}
puts [format "  %7s  %8s %8s  %-28s %6s  %4s  %s" cluster "x um" "y um" clock spares used "unused spares"]
foreach line $cluster_lines {
    puts $line
}
puts [format "check_spares: %d spares in %d clusters, %.2f%% of %d placed cells; %d clusters hold every kind unused" \
    $total [llength $clusters] $share $placed [llength $complete]]
if {$share < $low_share || $share > $high_share} {
    problem [format "spares are %.2f%% of the placed cells, not %.1f%% to %.1f%%" $share $low_share $high_share]
}
puts "check_spares: [llength $used] used spares"
foreach line $used {
    puts $line
}

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------
set targets [lmap cluster $complete {list $cluster {*}[dict get $centres $cluster]}]
set within  0
set worst   -1.0
set worst_cell ""
set bins    [dict create 50 0 100 0 150 0 more 0]
if {[info exists ::env(SPARES_DISTANCES)] && $::env(SPARES_DISTANCES) ne ""} {
    set distances [open $::env(SPARES_DISTANCES) w]
    puts $distances "# cell  x_um  y_um  cluster  distance_um"
}
foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set best  1e18
    set which none
    foreach target $targets {
        lassign $target cluster cx cy
        set squared [expr {($x - $cx) ** 2 + ($y - $cy) ** 2}]
        if {$squared < $best} {
            set best  $squared
            set which $cluster
        }
    }
    set distance [expr {sqrt($best)}]
    if {$distance <= $reach} {
        incr within
    }
    if {$distance > $worst} {
        set worst $distance
        set worst_cell [format "%s at (%.2f %.2f), cluster %s" [$inst getName] $x $y $which]
    }
    dict incr bins [expr {$distance <= 50 ? 50 : $distance <= 100 ? 100 : $distance <= 150 ? 150 : "more"}]
    if {[info exists distances]} {
        puts $distances [format "%s  %.2f  %.2f  %s  %.2f" [$inst getName] $x $y $which $distance]
    }
}
if {[info exists distances]} {
    close $distances
}

set judged [llength $cells]
puts [format "check_spares: %d cells, %.2f%% within %.0f um of a cluster that holds every kind unused" \
    $judged [expr {$judged ? 100.0 * $within / $judged : 0.0}] $reach]
puts [format "  up to 50 um %d, 50 to 100 um %d, 100 to 150 um %d, beyond %d" \
    [dict get $bins 50] [dict get $bins 100] [dict get $bins 150] [dict get $bins more]]
if {[llength $targets] == 0} {
    puts "  worst: no cluster holds every kind unused"
    problem "no cluster holds every kind unused"
} else {
    puts [format "  worst %.2f um: %s" $worst $worst_cell]
}
if {$within < $judged} {
    problem "[expr {$judged - $within}] cells lie beyond $reach um of a whole unused cluster"
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {$mode eq "report"} {
    foreach message $problems {
        puts "  note: $message"
    }
    puts "check_spares: PASS"
    exit 0
}
foreach message $problems {
    puts "  $message"
}
if {[llength $problems]} {
    puts "check_spares: FAIL [llength $problems] problems"
    exit 1
}
puts "check_spares: PASS"
