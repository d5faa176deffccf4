# ==============================================================================
# cts.tcl  Clock trunk, channel taps and balanced clk tree
# ==============================================================================

global cts_dbu trunk_pitch trunk_nets channel_box tap_point mouth_x keepouts gate_spots held_buffers \
    leaf_branches sram_master trunk_master tap_master gate_buffer_master pad_master pad_stage pad_passes \
    pad_count

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells and distances
# ------------------------------------------------------------------------------
set sram_master          RM_IHPSG13_1P_1024x64_c2_bm_bist
set trunk_master         sg13g2_buf_16
set tap_master           sg13g2_buf_8
set gate_buffer_master   sg13g2_buf_8
set pad_master           sg13g2_buf_2
set bank_inverter_master sg13g2_inv_8

# Distances in um, pad stage in ns
set trunk_pitch          1000
set subtree_pitch        150
set pad_stage            0.12
set pad_passes           3

set cts_dbu              $dbu
set pad_count            0
set held_buffers         {}

proc um {value} {
    return [expr {round($value * $::cts_dbu)}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc move_loads {loads net} {
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
}

# Places a buffer at (x, y) in DBU, driven from a net, and returns its output net
proc add_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    # A net may not share its name with an instance in a Verilog netlist
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [input_iterm $inst] connect $input_net
    [output_iterm $inst] connect $output
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus FIRM
    lappend ::held_buffers $inst
    return $output
}

# Buffers in a straight run from one point to another, each at most
# trunk_pitch apart. Returns the net at the far end.
proc add_run {prefix master from to input_net} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count  [expr {max(1, int(ceil($length / double([um $::trunk_pitch]))))}]
    set net $input_net
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
        set net [add_buffer ${prefix}_$i $master $x $y $net]
        lappend ::trunk_nets $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Clock sinks
# ------------------------------------------------------------------------------
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [$pin_box yMax]

set srams {}
set gates {}
set bank_inverters {}
set registers {}
foreach iterm [$clock_net getITerms] {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $sram_master} {
        lappend srams $iterm
    } elseif {[string match sg13g2_*gcp_* $master]} {
        lappend gates $iterm
    } elseif {[string match sg13g2_inv_* $master] && [string match {g_bank*u_bank/*} [$inst getName]]} {
        lappend bank_inverters $iterm
    } elseif {[$iterm isInputSignal]} {
        lappend registers $iterm
    }
}
utl::info FLW 401 [format "clk drives %d registers, %d clock gates, %d bank inverters and %d SRAMs" \
    [llength $registers] [llength $gates] [llength $bank_inverters] [llength $srams]]

# ------------------------------------------------------------------------------
# Channels
# ------------------------------------------------------------------------------
# A channel is the space between the facing pin edges of one SRAM pair. Its
# tap sits midway between the two SRAM clock pins.
set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set channels [dict create]
set bank_channel [dict create]
foreach iterm $srams {
    set box [[$iterm getInst] getBBox]
    set side [expr {[$box xMin] < $centre_x ? "west" : "east"}]
    set clock_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set row [expr {$clock_y < $centre_y ? 0 : 1}]
    dict lappend channels $side$row $iterm
    regexp {g_bank\\?\[(\d)} [[$iterm getInst] getName] -> bank
    dict set bank_channel $bank $side$row
}

set channel_box [dict create]
set tap_point   [dict create centre [list $pin_x $centre_y]]
dict for {channel pins} $channels {
    set xs {}
    set ys {}
    set x0 {}
    set x1 {}
    foreach iterm $pins {
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
        lappend ys [expr {([$pin yMin] + [$pin yMax]) / 2}]
        set box [[$iterm getInst] getBBox]
        lappend x0 [$box xMin]
        lappend x1 [$box xMax]
    }
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    dict set channel_box $channel [list [tcl::mathfunc::min {*}$x0] $y0 [tcl::mathfunc::max {*}$x1] $y1]
    dict set tap_point $channel [list [expr {round([tcl::mathfunc::max {*}$xs])}] [expr {($y0 + $y1) / 2}]]
}

proc region_of {inst} {
    return [region_at {*}[centre_of $inst]]
}

proc region_at {x y} {
    dict for {channel box} $::channel_box {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $channel
        }
    }
    return centre
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
# North from the pin to the core centre, then west and east to the mouths of
# the SRAM columns, then into each channel as far as its SRAM clock pins.
set trunk_nets {}
set pin_net [add_buffer clk_trunk_pin $trunk_master $pin_x [expr {$pin_y + [um 10]}] $clock_net]
lappend trunk_nets $pin_net
set centre_net [add_run clk_trunk_north $trunk_master [list $pin_x [expr {$pin_y + [um 10]}]] \
    [list $pin_x $centre_y] $pin_net]

set mouth_x [dict create]
dict for {channel box} $channel_box {
    lassign $box x0 y0 x1 y1
    set side [string range $channel 0 3]
    dict set mouth_x $side [expr {$side eq "west" ? $x1 + [um 20] : $x0 - [um 20]}]
}

set branch_net [dict create]
foreach side {west east} {
    dict set branch_net $side [add_run clk_trunk_$side $trunk_master [list $pin_x $centre_y] \
        [list [dict get $mouth_x $side] $centre_y] $centre_net]
}

set tap_root [dict create centre $centre_net]
dict for {channel point} $tap_point {
    if {$channel eq "centre"} {
        continue
    }
    set side [string range $channel 0 3]
    dict set tap_root $channel [add_run clk_trunk_$channel $trunk_master \
        [list [dict get $mouth_x $side] $centre_y] $point [dict get $branch_net $side]]
}
foreach side {west east} {
    dict set tap_point $side [list [dict get $mouth_x $side] $centre_y]
    dict set tap_root  $side [dict get $branch_net $side]
}

# ------------------------------------------------------------------------------
# Clock gates
# ------------------------------------------------------------------------------
# Every gate has the kit's weakest drive, so it drives one buffer beside it
# and that buffer drives the subtree of the gated net. A gated net with
# flip-flops in more than one region is split into one part a region, each
# with a buffer amid its flip-flops, because a single subtree would run
# over the SRAMs with long, slow wires.
#
# Each part is fed by its own run of strong buffers. A single buffer that
# drove every part as one star net was routed with over twice the wire
# capacitance that placement estimated, and set the latest branch.

# Buffers a gate and returns the nets that get subtrees
proc buffer_gate {inst} {
    set block [ord::get_db_block]
    set gclk  [$inst findITerm GCLK]
    set gated [$gclk getNet]
    lassign [centre_of $inst] x y

    set parts [dict create]
    foreach load [loads_of $gated] {
        dict lappend parts [region_of [$load getInst]] $load
    }
    if {[dict exists $parts centre]} {
        set halves [split_at_gap [dict get $parts centre] 400]
        if {[llength $halves] == 2} {
            dict unset parts centre
            dict set parts centre [lindex $halves 0]
            dict set parts centre2 [lindex $halves 1]
        }
    }
    set master [expr {[dict size $parts] < 2 ? $::gate_buffer_master : $::trunk_master}]

    set local [odb::dbNet_create $block [$gated getName]_local]
    $local setSigType CLOCK
    $gclk disconnect
    $gclk connect $local
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$gated getName]_buffer]
    [input_iterm $buffer] connect $local
    [output_iterm $buffer] connect $gated
    $buffer setLocation [expr {$x + [um 6]}] $y
    $buffer setPlacementStatus FIRM
    lappend ::held_buffers $buffer
    if {[dict size $parts] < 2} {
        return [list $gated]
    }

    # Runs that share a corner share its buffer
    set reached [dict create]
    set nets {}
    dict for {region loads} $parts {
        set point [middle_of $loads]
        set from [list $x $y]
        set net  $gated
        set leg  0
        set towards [expr {$region eq "centre2" ? "centre" : $region}]
        foreach corner [concat [corners_towards $towards $from $point] [list $point]] {
            incr leg
            if {[dict exists $reached $corner]} {
                set net [dict get $reached $corner]
            } else {
                set net [add_run [$gated getName]_${region}_$leg $::trunk_master $from $corner $net]
                dict set reached $corner $net
            }
            set from $corner
        }
        move_loads $loads $net
        lappend nets $net
    }
    return $nets
}

# A gated net's registers in the centre region that leave a gap of more than
# the given distance along their longer side are split there. Under one
# subtree, such a group (u_in_buffer/pop_clk in r23, 18 registers from
# x = 787 to 1,980 um) spread its sinks over 0.46 ns, which sets the skew.
proc split_at_gap {loads limit} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    if {[llength $loads] < 2} {
        return [list $loads]
    }
    set xs [lmap iterm $loads {lindex [centre_of [$iterm getInst]] 0}]
    set ys [lmap iterm $loads {lindex [centre_of [$iterm getInst]] 1}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index 0 [lmap iterm $loads {
        list [lindex [centre_of [$iterm getInst]] $axis] $iterm
    }]]
    set gap 0
    set cut 0
    for {set k 1} {$k < [llength $sorted]} {incr k} {
        set step [expr {[lindex $sorted $k 0] - [lindex $sorted [expr {$k - 1}] 0]}]
        if {$step > $gap} {
            set gap $step
            set cut $k
        }
    }
    if {$gap <= $limit * $dbu} {
        return [list $loads]
    }
    return [list [lmap entry [lrange $sorted 0 [expr {$cut - 1}]] {lindex $entry 1}] \
                 [lmap entry [lrange $sorted $cut end] {lindex $entry 1}]]
}

# A run into a channel from outside its band turns twice at the column mouth,
# so that none of its buffers lands on an SRAM. A run that leaves a channel
# for the centre turns once. Corners within 30 um of the start are dropped.
proc corners_towards {region from to} {
    lassign $from x y
    set corners {}
    if {$region ne "centre"} {
        lassign [dict get $::channel_box $region] x0 y0 x1 y1
        if {$y < $y0 || $y > $y1} {
            set mouth [dict get $::mouth_x [string range $region 0 3]]
            lappend corners [list $mouth $y] [list $mouth [lindex $to 1]]
        }
    } else {
        set start [region_at $x $y]
        if {$start ne "centre"} {
            lappend corners [list [dict get $::mouth_x [string range $start 0 3]] $y]
        }
    }
    if {[llength $corners] > 0} {
        lassign [lindex $corners 0] cx cy
        if {abs($cx - $x) + abs($cy - $y) < [um 30]} {
            set corners [lrange $corners 1 end]
        }
    }
    return $corners
}

# Middle of the bounding box of some pins, moved off any SRAM keep-out
proc middle_of {iterms} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach iterm $iterms {
        lassign [centre_of [$iterm getInst]] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    set x [expr {round(($x0 + $x1) / 2)}]
    set y [expr {round(($y0 + $y1) / 2)}]

    # Flip-flops on both sides of an SRAM are reached around its end, so the
    # point leaves it sideways towards the core centre. Otherwise it goes to
    # the nearer long edge.
    set core        [[ord::get_db_block] getCoreArea]
    set core_centre [expr {([$core xMin] + [$core xMax]) / 2}]
    for {set round 0} {$round < 4} {incr round} {
        set inside {}
        foreach box $::keepouts {
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                set inside $box
                break
            }
        }
        if {$inside eq ""} {
            break
        }
        if {$y0 < [$inside yMin] && $y1 > [$inside yMax]} {
            set x [expr {[$inside xMin] < $core_centre ? [$inside xMax] + [um 5] : [$inside xMin] - [um 5]}]
        } elseif {$y - [$inside yMin] < [$inside yMax] - $y} {
            set y [expr {[$inside yMin] - [um 5]}]
        } else {
            set y [expr {[$inside yMax] + [um 5]}]
        }
    }
    return [list $x $y]
}

# Each gate moves to the middle of its flip-flops, or to the nearest free
# point when that lies on an SRAM, so that its subtree is as shallow as the
# spread of its flip-flops allows. Gates whose flip-flops fill both channels
# of a column end up at the column mouth.
set gate_spots [dict create]
set keepouts {}
foreach blockage [$block getBlockages] {
    lappend keepouts [$blockage getBBox]
}

proc move_gate {inst} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        return
    }
    lassign [middle_of [loads_of $gated]] x y

    # The tree builder drops sinks that sit exactly on top of each other
    while {[dict exists $::gate_spots $x,$y]} {
        set y [expr {$y + [um 4]}]
    }
    dict set ::gate_spots $x,$y 1
    $inst setLocation $x $y
}

proc nearest_tap {inst} {
    lassign [centre_of $inst] x y
    set best ""
    dict for {name point} $::tap_point {
        lassign $point px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

foreach iterm $gates {
    move_gate [$iterm getInst]
}

set leaf_branches {}
foreach iterm $gates {
    if {[[[$iterm getInst] findITerm GCLK] getNet] ne "NULL"} {
        lappend leaf_branches {*}[buffer_gate [$iterm getInst]]
    }
}

# ------------------------------------------------------------------------------
# Bank inverters
# ------------------------------------------------------------------------------
# Each bank inverter moves to its channel tap and hangs on the tap root. It
# drives a single buffer, which feeds the write data gate and a second buffer
# for the other falling-edge registers. With one load, repair_clock_inverters
# leaves the inverter alone, so every bank keeps exactly one.
set inverter_roots [dict create]
foreach iterm $bank_inverters {
    set inst [$iterm getInst]
    regexp {g_bank\\?\[(\d)} [$inst getName] -> bank
    set channel [dict get $bank_channel $bank]
    lassign [dict get $tap_point $channel] x y
    $inst swapMaster [$db findMaster $bank_inverter_master]
    $inst setLocation [expr {$x + [um 8]}] [expr {$y - [um 8]}]
    set inverted [[output_iterm $inst] getNet]
    set registers_only {}
    foreach load [loads_of $inverted] {
        if {[string match sg13g2_*gcp_* [[[$load getInst] getMaster] getName]]} {
            set din_gate [$load getInst]
        } else {
            lappend registers_only $load
        }
    }
    set root [add_buffer clk_inverted_bank$bank $tap_master [expr {$x + [um 20]}] [expr {$y - [um 8]}] $inverted]
    move_loads [list [$din_gate findITerm CLK]] $root
    set net [add_buffer clk_falling_bank$bank $tap_master [expr {$x + [um 32]}] [expr {$y - [um 8]}] $root]
    move_loads $registers_only $net
    lappend leaf_branches $net
    move_gate $din_gate
    lappend leaf_branches {*}[buffer_gate $din_gate]
    dict set inverter_roots $channel $iterm
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Each region has one tap for flip-flops and one or more for clock gates, all
# at one trunk point, so that every gated branch starts where the free ones do.
# The spare flip-flops of a region take a tap of their own. On the centre
# tap, spread over the whole spare lattice, they widened its subtree from 0.25
# to 0.34 ns at this step and left 0.579 ns of skew at slow after routing
# (0.649 ns with the kit update). Their own subtree spans 0.05 ns.
set tap_loads [dict create]
foreach iterm $registers {
    set kind [expr {[string match spare_* [[$iterm getInst] getName]] ? "spares" : "registers"}]
    dict lappend tap_loads "[region_of [$iterm getInst]] $kind" $iterm
}
foreach iterm $gates {
    dict lappend tap_loads "[nearest_tap [$iterm getInst]] gates" $iterm
}

# ------------------------------------------------------------------------------
# Spare clock gates
# ------------------------------------------------------------------------------
# Spare flip-flops are clocked only once an ECO uses them. Each group of them
# hangs on a clock gate that is open only while scan_en is high, so that the
# spares still shift, and a metal-only ECO moves the gate's enable to the high
# tie beside it. The enable pin takes scan_en and the test pin a low tie,
# because the timer takes a gate whose enable pin is constant 0 as a stopped
# clock whatever its test pin: in r23, with the tie on the enable, the spares
# and the 86 scan cells after them were untimed in shift mode. The centre
# region's spares are split into quadrants about their middle, so that an ECO
# turns on only the quadrant that it uses.
proc spare_groups {region loads} {
    if {$region ne "centre"} {
        return [list $loads]
    }
    lassign [middle_of $loads] x y
    set groups [dict create 0 {} 1 {} 2 {} 3 {}]
    foreach iterm $loads {
        lassign [centre_of [$iterm getInst]] load_x load_y
        dict lappend groups [expr {($load_x >= $x) + 2 * ($load_y >= $y)}] $iterm
    }
    return [lmap k {0 1 2 3} {dict get $groups $k}]
}

# The scan-enable net with a free load that lies nearest a point
proc scan_enable_near {x y} {
    set block [ord::get_db_block]
    set nets [list [[$block findBTerm scan_en] getNet]]
    set best NULL
    set best_distance 1e18
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        set loads [loads_of $net]
        if {[llength $loads] < 8 && [driver_of $net] ne "NULL"} {
            lassign [centre_of [[driver_of $net] getInst]] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        foreach load $loads {
            set inst [$load getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[output_iterm $inst] getNet]
            }
        }
    }
    if {$best eq "NULL"} {
        utl::error FLW 411 "No scan-enable net with a free load for a spare clock gate"
    }
    return $best
}

# Adds a gate and its buffer at (x, y) below a net, and returns the gated net
proc add_spare_gate {name x y input_net} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set gate  [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] clk_spare_gate_$name]
    [$gate findITerm CLK] connect $input_net
    [$gate findITerm GATE] connect [scan_enable_near $x $y]
    $gate setLocation $x $y
    $gate setPlacementStatus FIRM
    lappend ::held_buffers $gate

    foreach {tie master pin level} {tielo sg13g2_tielo L_LO low tiehi sg13g2_tiehi L_HI high} {
        set cell [odb::dbInst_create $block [$db findMaster $master] clk_spare_gate_${name}_$tie]
        set net  [odb::dbNet_create $block clk_spare_gate_${name}_$level]
        [$cell findITerm $pin] connect $net
        $cell setLocation [expr {$x + [um 2]}] [expr {$y - [um 4]}]
        $cell setPlacementStatus PLACED
        if {$tie eq "tielo"} {
            [$gate findITerm SCE] connect $net
        }
    }

    set local [odb::dbNet_create $block clk_spare_gate_${name}_local]
    $local setSigType CLOCK
    [$gate findITerm GCLK] connect $local
    return [add_buffer clk_tap_${name}_spares $::tap_master [expr {$x + [um 6]}] $y $local]
}

set tap_nets {}
dict for {tap loads} $tap_loads {
    lassign $tap region kind
    lassign [dict get $tap_point $region] x y
    if {$kind eq "registers"} {
        set net [add_buffer clk_tap_${region}_registers $tap_master $x [expr {$y + [um 4]}] \
            [dict get $tap_root $region]]
        move_loads $loads $net
        lappend tap_nets $net
        lappend leaf_branches $net
        continue
    }
    if {$kind eq "spares"} {
        set net [add_buffer clk_tap_${region}_spares $tap_master $x [expr {$y + [um 8]}] \
            [dict get $tap_root $region]]
        set groups [spare_groups $region $loads]
        for {set k 0} {$k < [llength $groups]} {incr k} {
            set gated [add_spare_gate ${region}_$k [expr {$x + [um 12] * ($k + 1)}] [expr {$y + [um 8]}] $net]
            move_loads [lindex $groups $k] $gated
            lappend tap_nets $gated
            lappend leaf_branches $gated
        }
        continue
    }

    # Gates are driven straight from the tap in sectors of at most 8, the
    # fanout limit, because a tree builder subtree puts two or three buffer
    # stages in front of every gate and so sets the latest branch.
    set sorted [lsort -real -index 0 [lmap iterm $loads {
        lassign [centre_of [$iterm getInst]] gate_x gate_y
        list [expr {atan2($gate_y - $y, $gate_x - $x)}] $iterm
    }]]
    set sectors [expr {int(ceil([llength $sorted] / 8.0))}]
    for {set k 0} {$k < $sectors} {incr k} {
        set first [expr {$k * [llength $sorted] / $sectors}]
        set last  [expr {($k + 1) * [llength $sorted] / $sectors - 1}]
        set net [add_buffer clk_tap_${region}_gates$k $trunk_master [expr {$x + [um 8] * $k}] \
            [expr {$y - [um 4]}] [dict get $tap_root $region]]
        move_loads [lmap entry [lrange $sorted $first $last] {lindex $entry 1}] $net
    }
}

dict for {channel iterm} $inverter_roots {
    $iterm disconnect
    $iterm connect [dict get $tap_root $channel]
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# Both SRAMs of a channel hang on one buffer at the channel tap, which the
# tree builder leaves alone. Left to it, they would get a macro tree of their
# own, padded against the registers.
dict for {channel pins} $channels {
    lassign [dict get $tap_point $channel] x y
    set net [add_buffer clk_sram_$channel $tap_master $x [expr {$y - [um 12]}] [dict get $tap_root $channel]]
    move_loads $pins $net
    lappend leaf_branches $net
}

# ------------------------------------------------------------------------------
# Trunk wiring rule
# ------------------------------------------------------------------------------
create_ndr -name clock_trunk -spacing {Metal1:Metal5 *2} -width {Metal1:Metal5 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------------
# Each leaf branch is padded at its root until its latest sink meets the
# latest sink of the whole tree. Sinks are counted at their active edge, so a
# falling-edge register counts from the fall of clk.
proc sink_latencies {} {
    estimate_parasitics -placement
    set half [expr {[get_property [get_clocks clk] period] / 2.0}]
    set latency [dict create]
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        dict set latency [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    foreach pin [all_registers -fall_clock clk -edge_triggered -clock_pins] {
        dict set latency [get_full_name $pin] [expr {[get_property $pin arrival_max_rise] - $half}]
    }
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::sram_master"] \
                     -filter "name == A_CLK"] {
        dict set latency [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    return $latency
}

proc branch_range {net latency} {
    set earliest 1e9
    set latest  -1e9
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach load [loads_of $current] {
            set inst [$load getInst]
            set name [string map {\\ ""} [$inst getName]]/[[$load getMTerm] getName]
            if {[dict exists $latency $name]} {
                set value [dict get $latency $name]
                set earliest [expr {min($earliest, $value)}]
                set latest   [expr {max($latest, $value)}]
            } elseif {[string match {sg13g2_[bi][un][fv]_*} [[$inst getMaster] getName]]} {
                # Dummy loads from the tree builder have no output net
                set output [[output_iterm $inst] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return [list $earliest $latest]
}

proc add_pads {net count} {
    set block  [ord::get_db_block]
    set driver [driver_of $net]
    lassign [centre_of [$driver getInst]] x y
    incr ::pad_count
    set input [odb::dbNet_create $block clk_pad$::pad_count]
    $input setSigType CLOCK
    # The last pad takes the driver's master, so that the branch keeps its
    # drive, and the pads ahead of it are small.
    set last_master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$last_master getName]]} {
        set last_master [[ord::get_db] findMaster sg13g2_buf_8]
    }
    $driver disconnect
    $driver connect $input
    for {set i 1} {$i <= $count} {incr i} {
        set master [expr {$i < $count ? [[ord::get_db] findMaster $::pad_master] : $last_master}]
        set inst [odb::dbInst_create $block $master clk_pad${::pad_count}_$i]
        [input_iterm $inst] connect $input
        if {$i < $count} {
            set input [odb::dbNet_create $block clk_pad${::pad_count}_${i}_net]
            $input setSigType CLOCK
            [output_iterm $inst] connect $input
        } else {
            [output_iterm $inst] connect $net
        }
        $inst setLocation [expr {$x + [um 4] * $i}] $y
        $inst setPlacementStatus PLACED
    }
}

proc balance_branches {} {
    set_propagated_clock [all_clocks]
    for {set pass 1} {$pass <= $::pad_passes} {incr pass} {
        set latency [sink_latencies]
        set ranges [dict create]
        set target -1e9
        set floor   1e9
        foreach net $::leaf_branches {
            set range [branch_range $net $latency]
            # A branch with no clk sink at its active edge is left as built
            if {[lindex $range 0] > [lindex $range 1]} {
                continue
            }
            dict set ranges $net $range
            set target [expr {max($target, [lindex $range 1])}]
            set floor  [expr {min($floor, [lindex $range 0])}]
        }
        utl::info FLW 402 [format "Balancing pass %d: sinks from %.3f to %.3f ns" $pass $floor $target]
        if {$pass == 1} {
            foreach {net range} [lsort -stride 2 -index {1 1} -real -decreasing $ranges] {
                utl::report [format "  %-60s %6.3f %6.3f" [$net getName] {*}$range]
            }
        }
        set padded 0
        dict for {net range} $ranges {
            set count [expr {int(floor(($target - [lindex $range 1]) / $::pad_stage))}]
            if {$count > 0} {
                add_pads $net $count
                incr padded $count
            }
        }
        if {$padded == 0} {
            break
        }
    }
    unset_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Tree builder arguments
# ------------------------------------------------------------------------------
# Every other clock and its gated nets get a stock tree
set subtree_nets {}
foreach net [concat $tap_nets $leaf_branches] {
    if {[lsearch -exact $subtree_nets [$net getName]] < 0} {
        lappend subtree_nets [$net getName]
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name eq "clk"} {
        continue
    }
    set root [[$block findBTerm $name] getNet]
    lappend subtree_nets [$root getName]
    foreach iterm [$root getITerms] {
        if {[string match sg13g2_*gcp_* [[[$iterm getInst] getMaster] getName]]} {
            set gated [[[$iterm getInst] findITerm GCLK] getNet]
            if {$gated ne "NULL"} {
                lappend subtree_nets [$gated getName]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Fanout of tree buffers
# ------------------------------------------------------------------------------
# On a small gated net the tree builder can drive all sixteen buffers of its
# fourth level straight from the root buffer, twice the fanout limit. Such a
# net's loads are split by angle around the driver into groups of at most 8,
# and each group gets a buffer of the driver's master (sg13g2_buf_8 behind an
# inverter or a gate) at its centre.
proc split_wide_clock_nets {} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        set loads  [loads_of $net]
        if {$driver eq "NULL" || [llength $loads] <= 8} {
            continue
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            set master sg13g2_buf_8
        }
        lassign [centre_of $inst] x y
        set sorted [lsort -real -index 0 [lmap iterm $loads {
            lassign [centre_of [$iterm getInst]] load_x load_y
            list [expr {atan2($load_y - $y, $load_x - $x)}] $iterm
        }]]
        set groups [expr {int(ceil([llength $sorted] / 8.0))}]
        if {$groups > 8} {
            utl::error FLW 407 "Clock net [$net getName] has [llength $loads] loads, more than two levels of 8"
        }
        for {set k 0} {$k < $groups} {incr k} {
            set first [expr {$k * [llength $sorted] / $groups}]
            set last  [expr {($k + 1) * [llength $sorted] / $groups - 1}]
            set group [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
            lassign [middle_of $group] group_x group_y
            set name   [$net getName]_split$k
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [input_iterm $buffer] connect $net
            [output_iterm $buffer] connect $output
            move_loads $group $output
            $buffer setLocation [expr {$group_x - [[$buffer getMaster] getWidth] / 2}] $group_y
            $buffer setPlacementStatus PLACED
        }
        incr split
    }
    utl::info FLW 408 "Split $split clock nets with more than 8 loads"
}

# A small gated net can take registers from two channels into one leaf, such
# as pop_clk_centre in r12 (six registers 900 um apart), and the router then
# puts antenna diodes on it until its fanout passes 8. A leaf whose registers
# leave a gap of more than 500 um along its longer side is split at the
# widest gap, each part under a buffer of the driver's master at its middle.
# In r12 this took the three such leaves (gaps of 881 to 1,157 um) and none
# of the leaves that span one SRAM or channel (gaps of 150 to 410 um).
proc split_spread_leaves {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [driver_of $net]
        set loads  [loads_of $net]
        if {$driver eq "NULL" || [llength $loads] < 2} {
            continue
        }
        set leaf 1
        foreach iterm $loads {
            if {![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
        }
        if {!$leaf} {
            continue
        }
        set xs [lmap iterm $loads {lindex [centre_of [$iterm getInst]] 0}]
        set ys [lmap iterm $loads {lindex [centre_of [$iterm getInst]] 1}]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set axis   [expr {$width >= $height ? 0 : 1}]
        set sorted [lsort -integer -index 0 [lmap iterm $loads {
            list [lindex [centre_of [$iterm getInst]] $axis] $iterm
        }]]
        set gap 0
        set cut 0
        for {set k 1} {$k < [llength $sorted]} {incr k} {
            set step [expr {[lindex $sorted $k 0] - [lindex $sorted [expr {$k - 1}] 0]}]
            if {$step > $gap} {
                set gap $step
                set cut $k
            }
        }
        if {$gap <= 500 * $dbu} {
            continue
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master]} {
            set master sg13g2_buf_8
        }
        foreach {part first last} [list 0 0 [expr {$cut - 1}] 1 $cut end] {
            set group [lmap entry [lrange $sorted $first $last] {lindex $entry 1}]
            lassign [middle_of $group] group_x group_y
            set name   [$net getName]_part$part
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set output [odb::dbNet_create $block ${name}_net]
            $output setSigType CLOCK
            [input_iterm $buffer] connect $net
            [output_iterm $buffer] connect $output
            move_loads $group $output
            $buffer setLocation [expr {$group_x - [[$buffer getMaster] getWidth] / 2}] $group_y
            $buffer setPlacementStatus PLACED
        }
        utl::info FLW 409 [format "Leaf %s split at a gap of %.0f um" [$net getName] [expr {$gap / double($dbu)}]]
        incr split
    }
    utl::info FLW 410 "Split $split clock leaves with registers far apart"
}

# The tree builder sizes its last level for the longest wire that it may
# meet, so most leaf buffers are sg13g2_buf_16 or sg13g2_buf_8 for eight
# flip-flops within 100 um, and their internal power follows their size. A
# leaf buffer whose sinks are all registers, gates or SRAMs takes sg13g2_buf_4
# when its net spans at most 120 um, and sg13g2_buf_8 up to 300 um. A branch
# whose latest sink then ends later than the latest sink of the whole tree
# before the change, or whose sinks spread further apart than those of the
# widest branch, gets its buffers back, so that the balancing target and the
# widest spread stay as built.
proc leaf_buffers_under {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets current]
        foreach load [loads_of $current] {
            set inst [$load getInst]
            if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[output_iterm $inst] getNet]
            if {$output eq "NULL"} {
                continue
            }
            lappend nets $output
            if {[string match clkbuf_* [$inst getName]]} {
                lappend leaves $inst
            }
        }
    }
    return $leaves
}

proc leaf_size {inst} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[$inst getMaster] getName]
    if {$master ni {sg13g2_buf_8 sg13g2_buf_16}} {
        return $master
    }
    lassign [centre_of $inst] x0 y0
    set x1 $x0
    set y1 $y0
    foreach load [loads_of [[output_iterm $inst] getNet]] {
        set sink [$load getInst]
        if {![[$sink getMaster] isSequential] && ![string match sg13g2_*gcp_* [[$sink getMaster] getName]] &&
            [[$sink getMaster] getType] ne "BLOCK"} {
            return $master
        }
        lassign [centre_of $sink] x y
        set x0 [expr {min($x0, $x)}]
        set y0 [expr {min($y0, $y)}]
        set x1 [expr {max($x1, $x)}]
        set y1 [expr {max($y1, $y)}]
    }
    set span [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
    if {$span <= 120} {
        return sg13g2_buf_4
    }
    if {$span <= 300} {
        return sg13g2_buf_8
    }
    return $master
}

proc downsize_leaf_buffers {} {
    set db [ord::get_db]
    set_propagated_clock [all_clocks]

    set latency [sink_latencies]
    set target -1e9
    set spread [dict create]
    foreach net $::leaf_branches {
        lassign [branch_range $net $latency] earliest latest
        set target [expr {max($target, $latest)}]
        dict set spread [$net getName] [expr {$latest - $earliest}]
    }
    set widest [tcl::mathfunc::max {*}[dict values $spread]]

    set swapped [dict create]
    foreach net $::leaf_branches {
        foreach inst [leaf_buffers_under $net] {
            set master [[$inst getMaster] getName]
            set size   [leaf_size $inst]
            if {$size ne $master} {
                $inst swapMaster [$db findMaster $size]
                dict lappend swapped [$net getName] [list $inst $master]
            }
        }
    }

    set latency [sink_latencies]
    set kept 0
    set restored 0
    dict for {name changes} $swapped {
        set net [[ord::get_db_block] findNet $name]
        lassign [branch_range $net $latency] earliest latest
        if {$latest > $target || $latest - $earliest > $widest} {
            foreach change $changes {
                lassign $change inst master
                $inst swapMaster [$db findMaster $master]
            }
            incr restored [llength $changes]
        } else {
            incr kept [llength $changes]
        }
    }
    utl::info FLW 412 [format "Leaf clock buffers made smaller: %d, restored in branches that end past %.3f ns or spread further: %d" \
        $kept $target $restored]

    unset_propagated_clock [all_clocks]
}

# The tree builder splits -clk_nets at spaces and looks each name up as
# written, so the list is joined without Tcl quoting.
set ::env(CTS_ARGS) [list \
    -clk_nets [join $subtree_nets " "] \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $subtree_pitch \
    -root_buf $tap_master \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -dont_use_dummy_load \
    -apply_ndr none \
    -repair_clock_nets]

# The trunk, tap and gate buffers are held in place while the tree builder
# runs, because it moves the driver of each net that it is given to the root
# of that net's tree. A clock gate would then drive the whole way.
#
# The branches can only be balanced on the built tree, and a second call of
# the tree builder in one session stops in characterization (CTS-0065). The
# balancing is therefore chained to the flow's own call, which follows this
# hook.
if {[info commands build_clock_tree] eq ""} {
    rename clock_tree_synthesis build_clock_tree
    proc clock_tree_synthesis {args} {
        build_clock_tree {*}$args
        foreach inst $::held_buffers {
            $inst setPlacementStatus PLACED
        }
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match sg13g2_*gcp_* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] eq "NULL"} {
                utl::error FLW 403 "Clock gate [$inst getName] lost its clock in the tree builder"
            }
        }
        split_wide_clock_nets
        split_spread_leaves
        downsize_leaf_buffers
        balance_branches
    }
}
