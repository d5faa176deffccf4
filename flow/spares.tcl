# ==============================================================================
# spares.tcl  Spare cell clusters on a staggered lattice
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cluster contents
# ------------------------------------------------------------------------------
# Three rows of 45 sites, listed from south to north and west to east. Each cell
# is named spare_<cluster>_<kind><index>, the tie cells spare_<cluster>_<tie>.
set cluster_rows {
    {{flop0 sg13g2_sdfbbp_1} {mux0 sg13g2_mux2_1}}
    {{flop1 sg13g2_sdfbbp_1} {mux1 sg13g2_mux2_1}}
    {{nand0 sg13g2_nand2_1} {nor0 sg13g2_nor2_1} {inv0 sg13g2_inv_2} {xor0 sg13g2_xor2_1}
     {a21oi0 sg13g2_a21oi_1} {buf0 sg13g2_buf_2} {diode0 sg13g2_antennanp}
     {tielo sg13g2_tielo} {tielo1 sg13g2_tielo} {tiehi sg13g2_tiehi}}
}

# The 23 tied pins exceed two ties at the Liberty fanout limit of 8, so the
# cluster has a second low tie. Data inputs are held at 0 and the flops out of
# set and reset. The mux selects and the NAND inputs sit on the high tie to
# fill its share, which still leaves every output at a fixed level.
set tie_loads {
    tielo  {flop0/D flop1/D mux0/A0 mux0/A1 mux1/A0 mux1/A1 nor0/A nor0/B}
    tielo1 {inv0/A xor0/A xor0/B a21oi0/A1 a21oi0/A2 a21oi0/B1 buf0/A}
    tiehi  {flop0/SET_B flop0/RESET_B flop1/SET_B flop1/RESET_B mux0/S mux1/S nand0/A nand0/B}
}

set site        [[lindex [$block getRows] 0] getSite]
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set site_origin [[$block getCoreArea] xMin]
set row_origin  [[$block getCoreArea] yMin]
set cluster_width  [expr {45 * $site_width}]
set cluster_height [expr {3 * $row_height}]

# ------------------------------------------------------------------------------
# Lattice pitch
# ------------------------------------------------------------------------------
# Every cell of a cluster lies within its half diagonal e = 12.2 um of the
# cluster centre, so a lattice whose centres reach every point of the
# standard-cell regions within R = 150 - e = 137.8 um keeps each spare within
# 150 um of any cell.
#
# Rows of k and k + 1 centres alternate, so that the centres of one row stand
# midway between those of the next. With an in-row pitch a, the farthest point
# from every centre is the circumcentre of two neighbours in a row and the
# nearest centre of the next row, at (a^2/4 + b^2) / 2b for a row pitch b, so
# b may reach R + d with d = sqrt(R^2 - a^2/4). The rows of k end a/2 short of
# the region's sides and those of k + 1 on the sides, and the outer rows stand
# at most d from the region's edges. A region lower than 2d takes one row of k.
#
# The centre region (1,216.16 x 1,867.32 um) then takes ten rows of 5 and 6 at
# a = 243.2 um and b = 193.7 um, 55 clusters, and each bank channel
# (794.48 x 238.14 um) one row of 6 at a = 132.4 um: 79 clusters in all. A
# square lattice of the same reach (pitch R x sqrt(2) = 194.9 um) needs 70 in
# the centre region alone.
set reach  150.0
set extent [expr {hypot($cluster_width / 2.0, $cluster_height / 2.0) / $dbu}]
set radius [expr {$reach - $extent}]

# Centres in um of the lattice with the fewest points that covers a rectangle,
# over both row directions and every row length
proc staggered_lattice {x0 y0 x1 y1 radius} {
    set best {}
    foreach along {x y} {
        if {$along eq "x"} {
            set length [expr {$x1 - $x0}]
            set depth  [expr {$y1 - $y0}]
        } else {
            set length [expr {$y1 - $y0}]
            set depth  [expr {$x1 - $x0}]
        }
        for {set k 1} {$k <= 64} {incr k} {
            set pitch [expr {$length / $k}]
            if {$pitch / 2 >= $radius} {
                continue
            }
            set inset   [expr {sqrt($radius ** 2 - $pitch ** 2 / 4)}]
            set spacing [expr {$radius + $inset}]
            if {$depth <= 2 * $inset} {
                set rows  1
                set count $k
            } else {
                set rows  [expr {int(ceil(($depth - 2 * $inset) / $spacing)) + 1}]
                set count [expr {($rows + 1) / 2 * $k + $rows / 2 * ($k + 1)}]
            }
            if {$best eq "" || $count < [dict get $best count]} {
                set best [dict create count $count along $along k $k rows $rows pitch $pitch \
                    inset $inset spacing $spacing depth $depth]
            }
        }
    }
    dict with best {}

    # The rows are spread evenly over the depth, keeping the ratio of edge
    # inset to row pitch
    if {$rows == 1} {
        set offsets [list [expr {$depth / 2}]]
        set spacing 0.0
    } else {
        set scale   [expr {$depth / (2 * $inset + ($rows - 1) * $spacing)}]
        set spacing [expr {$scale * $spacing}]
        set offsets {}
        for {set row 0} {$row < $rows} {incr row} {
            lappend offsets [expr {$scale * $inset + $row * $spacing}]
        }
    }

    set points {}
    set row 0
    foreach offset $offsets {
        set positions {}
        if {$row % 2} {
            for {set j 0} {$j <= $k} {incr j} {
                lappend positions [expr {$j * $pitch}]
            }
        } else {
            for {set j 0} {$j < $k} {incr j} {
                lappend positions [expr {($j + 0.5) * $pitch}]
            }
        }
        foreach position $positions {
            if {$along eq "x"} {
                lappend points [list [expr {$x0 + $position}] [expr {$y0 + $offset}]]
            } else {
                lappend points [list [expr {$x0 + $offset}] [expr {$y0 + $position}]]
            }
        }
        incr row
    }
    return [list $points [dict create along $along k $k rows $rows pitch $pitch spacing $spacing]]
}

# Port that clocks a pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set next NULL
        foreach candidate [$net getITerms] {
            if {![$candidate isOutputSignal]} {
                continue
            }
            set inst [$candidate getInst]
            switch -glob [[$inst getMaster] getName] {
                sg13g2_*gcp_*              { set next [$inst findITerm CLK] }
                sg13g2_buf_* - sg13g2_inv_* { set next [$inst findITerm A] }
            }
        }
        set iterm $next
    }
    return ""
}

# ------------------------------------------------------------------------------
# Standard-cell regions
# ------------------------------------------------------------------------------
# Each row less the SRAM keep-outs, split at the keep-outs' sides, and the rows
# that share a span merged into rectangles: the centre region between the SRAM
# columns and the four bank channels.
set core     [$block getCoreArea]
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [$blockage getBBox]
    }
}
set cuts [list [$core xMin] [$core xMax]]
foreach box $keepouts {
    lappend cuts [$box xMin] [$box xMax]
}
set cuts [lsort -integer -unique $cuts]

set spans      [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_orient [$box yMin] [$row getOrient]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach keep $keepouts {
        if {[$keep yMin] >= [$box yMax] || [$keep yMax] <= [$box yMin]} {
            continue
        }
        set rest {}
        foreach span $free {
            lassign $span x0 x1
            if {[$keep xMax] <= $x0 || [$keep xMin] >= $x1} {
                lappend rest $span
                continue
            }
            if {[$keep xMin] > $x0} {
                lappend rest [list $x0 [$keep xMin]]
            }
            if {[$keep xMax] < $x1} {
                lappend rest [list [$keep xMax] $x1]
            }
        }
        set free $rest
    }
    foreach span $free {
        lassign $span x0 x1
        foreach cut $cuts {
            if {$cut > $x0 && $cut < $x1} {
                dict lappend spans [list $x0 $cut] [$box yMin]
                set x0 $cut
            }
        }
        dict lappend spans [list $x0 $x1] [$box yMin]
    }
}

set regions {}
dict for {span ys} $spans {
    lassign $span x0 x1
    set ys    [lsort -integer $ys]
    set start [lindex $ys 0]
    set end   $start
    foreach y [concat [lrange $ys 1 end] [list {}]] {
        if {$y ne "" && $y == $end + $row_height} {
            set end $y
            continue
        }
        lappend regions [list $x0 $start $x1 [expr {$end + $row_height}]]
        set start $y
        set end   $y
    }
}

# The bank bands keep other cells out, so no cluster may touch them
set bands {}
foreach region [$block getRegions] {
    lappend bands {*}[$region getBoundaries]
}

# ------------------------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------------------------
# Each lattice point becomes the centre of a cluster on whole sites and rows,
# kept within its region.
set clusters {}
foreach region $regions {
    lassign $region x0 y0 x1 y1
    if {$x1 - $x0 < $cluster_width || $y1 - $y0 < $cluster_height} {
        utl::warn FLW 1001 [format "No spare cluster fits the region at (%.2f %.2f), %.2f x %.2f um" \
            [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
        continue
    }
    lassign [staggered_lattice [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $radius] points plan
    foreach point $points {
        lassign $point x y
        set left  [expr {$site_origin + round(($x * $dbu - $cluster_width / 2 - $site_origin) / double($site_width)) * $site_width}]
        set lower [expr {$row_origin + round(($y * $dbu - $cluster_height / 2 - $row_origin) / double($row_height)) * $row_height}]
        set min_left [expr {$site_origin + int(ceil(double($x0 - $site_origin) / $site_width)) * $site_width}]
        set max_left [expr {$site_origin + int(floor(double($x1 - $cluster_width - $site_origin) / $site_width)) * $site_width}]
        set left  [expr {min(max($left, $min_left), $max_left)}]
        set lower [expr {min(max($lower, $y0), $y1 - $cluster_height)}]
        foreach band $bands {
            if {$left < [$band xMax] && $left + $cluster_width > [$band xMin] &&
                $lower < [$band yMax] && $lower + $cluster_height > [$band yMin]} {
                utl::error FLW 1002 [format "Spare cluster at (%.2f %.2f) overlaps a bank band" \
                    [expr {$left / double($dbu)}] [expr {$lower / double($dbu)}]]
            }
        }
        lappend clusters [list $left $lower]
    }
    set where [format "x %.2f to %.2f um, y %.2f to %.2f um" [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
        [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    dict with plan {}
    if {$rows == 1} {
        utl::info FLW 1003 [format "Spares in %s: one row of %d along %s, pitch %.1f um" $where $k $along $pitch]
    } else {
        utl::info FLW 1003 [format "Spares in %s: %d rows of %d and %d along %s, pitch %.1f um, rows %.1f um apart" \
            $where $rows $k [expr {$k + 1}] $along $pitch $spacing]
    }
}
set clusters [lsort -integer -index 0 $clusters]
set clusters [lsort -integer -index 1 $clusters]

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
# The clusters nearest the pclk registers of the APB and crossing logic take
# pclk: the two nearest, and a third when it lies within 150 um of one.
set pclk_registers {}
foreach inst [$block getInsts] {
    if {![regexp {^u_(apb_regs|cdc_handshake)/} [$inst getName]] || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    if {[clock_port [$inst findITerm CLK]] eq "pclk"} {
        lappend pclk_registers [$inst getLocation]
    }
}
if {[llength $pclk_registers] == 0} {
    utl::error FLW 1004 "No pclk register found in u_apb_regs or u_cdc_handshake"
}

set nearness {}
set number 0
foreach cluster $clusters {
    lassign $cluster left lower
    set x [expr {$left + $cluster_width / 2}]
    set y [expr {$lower + $cluster_height / 2}]
    set nearest 1e18
    foreach location $pclk_registers {
        lassign $location rx ry
        set nearest [expr {min($nearest, hypot($x - $rx, $y - $ry))}]
    }
    lappend nearness [list $number [expr {$nearest / $dbu}]]
    incr number
}
set nearness [lsort -real -index 1 $nearness]
set pclk_clusters [lmap entry [lrange $nearness 0 1] {lindex $entry 0}]
if {[llength $nearness] > 2 && [lindex $nearness 2 1] <= $reach} {
    lappend pclk_clusters [lindex $nearness 2 0]
}

# ------------------------------------------------------------------------------
# Cells and ties
# ------------------------------------------------------------------------------
# Spare gates, ties and tie nets are held (dont_touch) against repair. The
# flops stay free, because the tree builder cannot connect a held sink
# (ODB-0370), and are kept by the scan chain through their Q. Every cluster is
# placed FIRM, so that legalization and the later repairs leave it where the
# lattice put it.
set clock_nets [dict create \
    clk  [[$block findBTerm clk] getNet] \
    pclk [[$block findBTerm pclk] getNet]]
set created 0
set number  0
foreach cluster $clusters {
    lassign $cluster left lower
    set clock [expr {$number in $pclk_clusters ? "pclk" : "clk"}]
    set y $lower
    foreach cells $cluster_rows {
        set x $left
        foreach cell $cells {
            lassign $cell name master
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${number}_$name]
            $inst setOrient [dict get $row_orient $y]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [[$inst getMaster] getWidth]
            incr created
        }
        incr y $row_height
    }

    dict for {tie pins} $tie_loads {
        set inst [$block findInst spare_${number}_$tie]
        set net  [odb::dbNet_create $block spare_${number}_${tie}_net]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        foreach pin $pins {
            lassign [split $pin /] cell terminal
            [[$block findInst spare_${number}_$cell] findITerm $terminal] connect $net
        }
    }
    foreach flop {flop0 flop1} {
        [[$block findInst spare_${number}_$flop] findITerm CLK] connect [dict get $clock_nets $clock]
    }

    incr number
}

# A held cell takes no new connection, supply pins included, so the supplies
# are joined first and the hold comes last.
global_connect
for {set number 0} {$number < [llength $clusters]} {incr number} {
    foreach cells $cluster_rows {
        foreach cell $cells {
            if {![string match flop* [lindex $cell 0]]} {
                [$block findInst spare_${number}_[lindex $cell 0]] setDoNotTouch 1
            }
        }
    }
    foreach tie [dict keys $tie_loads] {
        [$block findNet spare_${number}_${tie}_net] setDoNotTouch 1
    }
}

set spares [expr {$created - [llength $clusters] * [dict size $tie_loads]}]
utl::info FLW 1005 [format "Spare clusters: %d, %d spare cells and %d ties, radius %.1f um from a cluster centre; clusters %s on pclk" \
    [llength $clusters] $spares [expr {$created - $spares}] $radius [join $pclk_clusters ", "]]
