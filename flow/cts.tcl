# ==============================================================================
# cts.tcl  Clock trunk, channel taps and tree setup
# ==============================================================================

global cts_dbu trunk_pitch channel_reach trunk_nets west_edge east_edge centre_y

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set sram_master          RM_IHPSG13_1P_1024x64_c2_bm_bist
set trunk_master         sg13g2_buf_16
set tap_master           sg13g2_buf_8
set sram_buffer_master   sg13g2_buf_4
set bank_inverter_master sg13g2_inv_4

# Trunk buffer pitch and channel reach (um), SRAM leaf chain length
set trunk_pitch   600
set channel_reach 250
set sram_stages   2

# Ungated flip-flops get these extra buffers ahead of their tap, in place of
# the clock gate and its buffer that every gated flip-flop sees.
set register_stages 5

set cts_dbu $dbu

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

# Places a buffer at (x, y) in DBU, driven from a net, and returns its output net
proc add_buffer {name master x y input_net} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [input_iterm $inst] connect $input_net
    [output_iterm $inst] connect $output
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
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
# Columns and channels
# ------------------------------------------------------------------------------
set core     [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set west_edge [$core xMin]
set east_edge [$core xMax]
set channels  {}
foreach iterm $srams {
    set box [[$iterm getInst] getBBox]
    if {[$box xMin] < $centre_x} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
        set side west
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
        set side east
    }
    # The clock pin sits on the edge that faces the channel
    set clock_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
    set row [expr {$clock_y < $centre_y ? 0 : 1}]
    dict lappend channels $side$row $iterm
}

# ------------------------------------------------------------------------------
# Bank inverters and clock gates
# ------------------------------------------------------------------------------
# Each bank inverter is made stronger and given a single buffer as its load.
# repair_clock_inverters then has nothing to clone, so the falling-edge
# registers keep one inverter per bank.
set gated_nets {}
foreach iterm $bank_inverters {
    set inst   [$iterm getInst]
    set output [[output_iterm $inst] getNet]
    lassign [centre_of $inst] x y
    $inst swapMaster [$db findMaster $bank_inverter_master]
    set loads {}
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            lappend loads $load
        }
    }
    regexp {g_bank\\?\[(\d)} [$inst getName] -> bank
    set net [add_buffer clk_inverted_bank$bank $tap_master $x [expr {$y + [um 4]}] $output]
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    lappend gated_nets $net
}

# The clock gates have the kit's weakest drive, so each gate gets a buffer
# beside it that drives the tree below it.
foreach inst [$block getInsts] {
    if {![string match sg13g2_*gcp_* [[$inst getMaster] getName]]} {
        continue
    }
    set gclk  [$inst findITerm GCLK]
    set gated [$gclk getNet]
    if {$gated eq "NULL"} {
        continue
    }
    lassign [centre_of $inst] x y
    set local [odb::dbNet_create $block [$gated getName]_local]
    $local setSigType CLOCK
    $gclk disconnect
    $gclk connect $local
    set buffer [odb::dbInst_create $block [$db findMaster $tap_master] [$gated getName]_buffer]
    [input_iterm $buffer] connect $local
    [output_iterm $buffer] connect $gated
    $buffer setLocation [expr {$x + [um 6]}] $y
    $buffer setPlacementStatus PLACED
    lappend gated_nets $gated
}

# ------------------------------------------------------------------------------
# Trunk
# ------------------------------------------------------------------------------
set trunk_nets {}
set pin_net [add_buffer clk_trunk_pin $trunk_master $pin_x [expr {$pin_y + [um 10]}] $clock_net]
lappend trunk_nets $pin_net
set centre_net [add_run clk_trunk_north $trunk_master [list $pin_x [expr {$pin_y + [um 10]}]] \
    [list $pin_x $centre_y] $pin_net]

set column_x [dict create west [expr {$west_edge + [um 20]}] east [expr {$east_edge - [um 20]}]]
set branch_net {}
foreach side {west east} {
    dict set branch_net $side [add_run clk_trunk_$side $trunk_master [list $pin_x $centre_y] \
        [list [dict get $column_x $side] $centre_y] $centre_net]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Each region has one tap for flip-flops and one for clock gates and bank
# inverters, so that the gated branches start from the same trunk point.
proc region_of {inst} {
    lassign [centre_of $inst] x y
    if {$x < $::west_edge + [um $::channel_reach]} {
        set side west
    } elseif {$x > $::east_edge - [um $::channel_reach]} {
        set side east
    } else {
        return centre
    }
    return $side[expr {$y < $::centre_y ? 0 : 1}]
}

set tap_point [dict create centre [list $pin_x $centre_y]]
foreach side {west east} {
    foreach row {0 1} {
        set ys {}
        foreach iterm [dict get $channels $side$row] {
            lappend ys [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
        }
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        dict set tap_point $side$row [list [dict get $column_x $side] $y]
    }
}

set tap_root [dict create centre $centre_net]
foreach side {west east} {
    foreach row {0 1} {
        dict set tap_root $side$row [add_run clk_trunk_$side$row $trunk_master \
            [list [dict get $column_x $side] $centre_y] [dict get $tap_point $side$row] \
            [dict get $branch_net $side]]
    }
}

set tap_loads [dict create]
foreach iterm $registers {
    dict lappend tap_loads "[region_of [$iterm getInst]] registers" $iterm
}
foreach iterm [concat $gates $bank_inverters] {
    dict lappend tap_loads "[region_of [$iterm getInst]] gates" $iterm
}

set tap_nets {}
dict for {tap loads} $tap_loads {
    lassign $tap region kind
    lassign [dict get $tap_point $region] x y
    set net [dict get $tap_root $region]
    if {$kind eq "registers"} {
        for {set stage 1} {$stage <= $register_stages} {incr stage} {
            set net [add_buffer clk_match_${region}_$stage $tap_master $x [expr {$y + [um 4] * ($stage + 1)}] $net]
        }
    }
    set net [add_buffer clk_tap_${region}_$kind $tap_master $x [expr {$y + [um 4]}] $net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets $net
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------
# The SRAM pairs stay off the tree builder, which would put them on a macro
# tree of their own and pad it. Each pair hangs on a short chain from its
# channel tap that matches the channel registers' latency.
foreach region [dict keys $channels] {
    lassign [dict get $tap_point $region] x y
    set net [dict get $tap_root $region]
    for {set stage 1} {$stage <= $sram_stages} {incr stage} {
        set net [add_buffer clk_sram_${region}_$stage $sram_buffer_master $x [expr {$y - [um 4] * $stage}] $net]
    }
    foreach iterm [dict get $channels $region] {
        $iterm disconnect
        $iterm connect $net
    }
}

# ------------------------------------------------------------------------------
# Trunk wiring rule
# ------------------------------------------------------------------------------
create_ndr -name clock_trunk -spacing {Metal1:Metal5 *2} -width {Metal1:Metal5 *2}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# ------------------------------------------------------------------------------
# Tree builder arguments
# ------------------------------------------------------------------------------
set leaf_nets {}
foreach net [concat $tap_nets $gated_nets] {
    lappend leaf_nets [$net getName]
}
# Every other clock is named after its port and gets a stock tree
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {$name ne "clk"} {
        lappend leaf_nets [[[$block findBTerm $name] getNet] getName]
    }
}

# The tree builder splits -clk_nets at spaces and looks each name up as
# written, so the list is joined without Tcl quoting.
set ::env(CTS_ARGS) [list \
    -clk_nets [join $leaf_nets " "] \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -root_buf $tap_master \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -apply_ndr none \
    -repair_clock_nets]
