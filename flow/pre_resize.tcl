# ==============================================================================
# pre_resize.tcl  Bank regions, spare cells, then scan stitching
# ==============================================================================

# The chains are stitched after the bank registers have been moved into their
# channels, so that neighbours on a chain are neighbours in the layout. The
# spare clusters keep clear of the bank bands and bring flops to the chains,
# so they come in between.
set flow_dir [file dirname [info script]]
source $flow_dir/bank_regions.tcl
source $flow_dir/spares.tcl
source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Column write data
# ------------------------------------------------------------------------------
# Each write-data register drives the din_falling registers of the two banks
# of its column, in channels 930 um apart. Their nets extracted at 320 to
# 367 fF in r10 and r11, over the 300 fF that sg13g2_sdfrbpq_1 may drive, and
# the estimates missed some of them, so every copy takes the double drive.
set block  [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set count  0
foreach inst [$block getInsts] {
    if {[regexp {^u_in_buffer/write_data_(west|east)\\\[\d+\\\]} [$inst getName]] &&
        [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        $inst swapMaster $strong
        incr count
    }
}
utl::info FLW 508 "Column write-data registers sized to sg13g2_sdfrbpq_2: $count"

# ------------------------------------------------------------------------------
# scan_mode tree
# ------------------------------------------------------------------------------
# scan_mode is a case-analysis constant, so the resizer leaves the net of its
# pin buffer as it stands: 16 pins, the reset synchronisers and scan-out gates
# near the pin and the SRAM disables of the four banks at the column mouths.
# The far pins are reached by a trunk north from the pin and a branch west or
# east at the height of each, with buffers at most 500 um apart and one beside
# each far pin. The near pins share buffers in groups of eight.
set ::mode_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::mode_count  0
set dbu  [$block getDbUnitsPerMicron]
set step [expr {500 * $dbu}]

proc mode_buffer {x y input} {
    set block [ord::get_db_block]
    set name  scan_mode_tree_[incr ::mode_count]
    set inst  [odb::dbInst_create $block $::mode_master $name]
    set net   [odb::dbNet_create $block ${name}_net]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $net
}

# Buffers evenly along a straight run, at most step apart, ending on its far
# point. Returns the net there.
proc mode_run {from to net step} {
    lassign $from x0 y0
    lassign $to x1 y1
    set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($step)))}]
    for {set i 1} {$i <= $count} {incr i} {
        set net [mode_buffer [expr {$x0 + ($x1 - $x0) * $i / double($count)}] \
            [expr {$y0 + ($y1 - $y0) * $i / double($count)}] $net]
    }
    return $net
}

set root     [$block findInst scan_mode_buffer]
set root_net [[$root findITerm X] getNet]
lassign [$root getLocation] root_x root_y
set near {}
set far  {}
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $root_x) + abs($y - $root_y) <= $step} {
        lappend near [list $x $y $iterm]
    } else {
        lappend far [list $x $y $iterm]
    }
}

set near [lsort -integer -index 0 $near]
for {set first 0} {$first < [llength $near]} {incr first 8} {
    set group [lrange $near $first [expr {$first + 7}]]
    set xs [lmap entry $group {lindex $entry 0}]
    set ys [lmap entry $group {lindex $entry 1}]
    set net [mode_buffer [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}] $root_net]
    foreach entry $group {
        [lindex $entry 2] disconnect
        [lindex $entry 2] connect $net
    }
}

set trunk_y   $root_y
set trunk_net $root_net
foreach entry [lsort -integer -index 1 $far] {
    lassign $entry x y iterm
    if {$y != $trunk_y} {
        set trunk_net [mode_run [list $root_x $trunk_y] [list $root_x $y] $trunk_net $step]
        set trunk_y   $y
    }
    set net [mode_run [list $root_x $y] [list $x $y] $trunk_net $step]
    $iterm disconnect
    $iterm connect $net
}
utl::info FLW 509 "scan_mode tree: [llength $near] near and [llength $far] far pins, $::mode_count buffers"
