# ==============================================================================
# rc_correlation.tcl  Layer RC fit and estimate check against extraction
# ==============================================================================

proc fail {message} {
    puts "rc_correlation: FAIL $message"
    exit 1
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc readable {name path} {
    if {$path eq "" || ![file readable $path]} {
        fail "$name file '$path' cannot be read"
    }
    return $path
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
if {![info exists ::env(FLOW_HOME)]} {
    fail "FLOW_HOME is not set"
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set odb_file   [readable ODB [setting ODB ""]]
set spef_file  [readable SPEF [setting SPEF ""]]
set base_rc    [readable BASE_RC [setting BASE_RC $platform/setRC.tcl]]
set liberty    [readable LIBERTY [setting LIBERTY $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]]
set ::env(TECH_LEF) [readable TECH_LEF [setting TECH_LEF $platform/lef/sg13g2_tech.lef]]
set layer_rc   [setting LAYER_RC ""]
if {$layer_rc ne ""} {
    readable LAYER_RC $layer_rc
}
set grt_tcl [setting GRT_TCL ""]
if {$grt_tcl ne ""} {
    readable GRT_TCL $grt_tcl
}

set min_length   [setting MIN_LENGTH 100]
set signal_count [setting SIGNAL_NETS 40]
set clock_count  [setting CLOCK_NETS 10]
set corner       [setting CORNER ""]
foreach {name value} [list MIN_LENGTH $min_length SIGNAL_NETS $signal_count CLOCK_NETS $clock_count] {
    if {![string is double -strict $value] || $value < 0} {
        fail "$name must be a number, not '$value'"
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
# A named corner lets the layer file apply its own spread for that corner.
if {[catch {
    if {$corner ne ""} {
        define_corners $corner
        read_liberty -corner $corner $liberty
    } else {
        read_liberty $liberty
    }
    read_db $odb_file
} message]} {
    fail "cannot load the design: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file holds no block"
}
set dbu   [$block getDbUnitsPerMicron]
set scene [lindex [sta::scenes] 0]

set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend routing_layers [$layer getName]
    }
}

# ------------------------------------------------------------------------------
# Kit values from the technology LEF
# ------------------------------------------------------------------------------
# The session's own technology holds whatever set_layer_rc last wrote, because
# the command overwrites the layer values in the database, so the LEF is read
# into a database of its own.
set kit [odb::dbDatabase_create]
if {[catch {odb::read_lef $kit $::env(TECH_LEF)} message] || [$kit getTech] eq "NULL"} {
    fail "cannot read $::env(TECH_LEF): $message"
}
foreach name $routing_layers {
    set layer [[$kit getTech] findLayer $name]
    set width [expr {double([$layer getWidth]) / [[$kit getTech] getDbUnitsPerMicron]}]
    set lef_cap($name) [expr {1e3 * ([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance])}]
    set lef_res($name) [expr {[$layer getResistance] / $width}]
    set cut [$layer getUpperLayer]
    if {$cut ne "NULL" && [$cut getType] eq "CUT"} {
        set lef_via([$cut getName]) [$cut getResistance]
    }
}
odb::dbDatabase_destroy $kit

# ------------------------------------------------------------------------------
# Routed length per layer and vias per net
# ------------------------------------------------------------------------------
set decoder [odb::dbWireDecoder]
set routed_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [set wire [$net getWire]] eq "NULL"} {
        continue
    }
    set lengths [dict create]
    set vias    [dict create]
    set last    ""
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                dict incr lengths [[$decoder getLayer] getName] [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            dict incr vias [[[[$decoder getTechVia] getBottomLayer] getUpperLayer] getName]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            dict incr vias [[[[$decoder getVia] getBottomLayer] getUpperLayer] getName]
        } elseif {$opcode != $::odb::dbWireDecoder_ITERM && $opcode != $::odb::dbWireDecoder_BTERM
                  && $opcode != $::odb::dbWireDecoder_RULE && $opcode != $::odb::dbWireDecoder_RECT} {
            set last ""
        }
    }
    set key [string map {\\ ""} [$net getName]]
    set total 0.0
    dict for {name length} $lengths {
        dict set lengths $name [expr {double($length) / $dbu}]
        set total [expr {$total + double($length) / $dbu}]
    }
    set routed($key) [list [$net getName] [$net getSigType] $total $lengths $vias]
    incr routed_nets
}
if {$routed_nets == 0} {
    fail "$odb_file holds no routed net"
}

# ------------------------------------------------------------------------------
# Extracted capacitance and resistance per net
# ------------------------------------------------------------------------------
# The total on each *D_NET line is ground plus coupling capacitance, without
# pin capacitance.
# Units in fF and ohm
proc spef_unit {scales fields line_number} {
    set unit [string toupper [lindex $fields 2]]
    if {![string is double -strict [lindex $fields 1]] || ![dict exists $scales $unit]} {
        fail "$::spef_file line $line_number cannot be read: [join $fields]"
    }
    return [expr {[lindex $fields 1] * [dict get $scales $unit]}]
}

set spef [open $spef_file]
set line_number 0
set section ""
set cap_unit ""
set res_unit ""
set extracted_nets 0
while {[gets $spef line] >= 0} {
    incr line_number
    set fields [regexp -inline -all {\S+} $line]
    switch -- [lindex $fields 0] {
        *C_UNIT {
            set cap_unit [spef_unit {PF 1e3 FF 1.0} $fields $line_number]
        }
        *R_UNIT {
            set res_unit [spef_unit {OHM 1.0 KOHM 1e3} $fields $line_number]
        }
        *NAME_MAP {
            set section names
        }
        *D_NET {
            set name [lindex $fields 1]
            if {[info exists spef_name($name)]} {
                set name $spef_name($name)
            }
            set current [string map {\\ ""} $name]
            if {![string is double -strict [lindex $fields 2]] || $cap_unit eq ""} {
                fail "$spef_file line $line_number cannot be read: $line"
            }
            set extracted_cap($current) [expr {[lindex $fields 2] * $cap_unit}]
            set extracted_res($current) 0.0
            incr extracted_nets
            set section net
        }
        *RES {
            set section res
        }
        *CAP - *CONN - *END - *PORTS - *POWER_NETS - *GROUND_NETS {
            set section other
        }
        default {
            if {$section eq "names" && [llength $fields] == 2} {
                set spef_name([lindex $fields 0]) [lindex $fields 1]
            } elseif {$section eq "res" && [llength $fields] == 4} {
                if {![string is double -strict [lindex $fields 3]] || $res_unit eq ""} {
                    fail "$spef_file line $line_number cannot be read: $line"
                }
                set extracted_res($current) [expr {$extracted_res($current) + [lindex $fields 3] * $res_unit}]
            }
        }
    }
}
close $spef
if {$extracted_nets == 0} {
    fail "$spef_file holds no *D_NET"
}

set matched {}
foreach key [array names routed] {
    if {[info exists extracted_cap($key)]} {
        lappend matched $key
    }
}
if {[llength $matched] < $routed_nets / 2} {
    fail "only [llength $matched] of $routed_nets routed nets are found in $spef_file"
}
puts [format "Nets: %d routed, %d extracted, %d matched (SPEF capacitance unit %g fF)" \
    $routed_nets $extracted_nets [llength $matched] $cap_unit]

# ------------------------------------------------------------------------------
# Per-layer fit
# ------------------------------------------------------------------------------
# Ordinary least squares without intercept, so the long nets near the
# capacitance limits carry the most weight.
proc least_squares {rows width} {
    for {set i 0} {$i < $width} {incr i} {
        for {set j 0} {$j <= $width} {incr j} {
            set normal($i,$j) 0.0
        }
    }
    foreach row $rows {
        lassign $row values target
        for {set i 0} {$i < $width} {incr i} {
            set vi [lindex $values $i]
            for {set j 0} {$j < $width} {incr j} {
                set normal($i,$j) [expr {$normal($i,$j) + $vi * [lindex $values $j]}]
            }
            set normal($i,$width) [expr {$normal($i,$width) + $vi * $target}]
        }
    }
    for {set k 0} {$k < $width} {incr k} {
        set pivot $k
        for {set i $k} {$i < $width} {incr i} {
            if {abs($normal($i,$k)) > abs($normal($pivot,$k))} {
                set pivot $i
            }
        }
        if {abs($normal($pivot,$k)) < 1e-12} {
            return {}
        }
        for {set j 0} {$j <= $width} {incr j} {
            set swap $normal($k,$j)
            set normal($k,$j) $normal($pivot,$j)
            set normal($pivot,$j) $swap
        }
        for {set i 0} {$i < $width} {incr i} {
            if {$i != $k} {
                set scale [expr {$normal($i,$k) / $normal($k,$k)}]
                for {set j $k} {$j <= $width} {incr j} {
                    set normal($i,$j) [expr {$normal($i,$j) - $scale * $normal($k,$j)}]
                }
            }
        }
    }
    set solution {}
    for {set i 0} {$i < $width} {incr i} {
        lappend solution [expr {$normal($i,$width) / $normal($i,$i)}]
    }
    return $solution
}

# Layers with less than 0.5% of the routed length, and cut layers with fewer
# than 100 vias, are left out of the fit
set fit_nets 0
foreach name $routing_layers {
    set layer_length($name) 0.0
}
foreach key $matched {
    lassign $routed($key) - - total lengths
    if {$total >= $min_length} {
        incr fit_nets
        dict for {name length} $lengths {
            set layer_length($name) [expr {$layer_length($name) + $length}]
        }
    }
}
if {$fit_nets == 0} {
    fail "no matched net is $min_length um or longer"
}
set all_length 0.0
foreach name $routing_layers {
    set all_length [expr {$all_length + $layer_length($name)}]
}
set fit_layers {}
foreach name $routing_layers {
    if {$layer_length($name) >= 0.005 * $all_length} {
        lappend fit_layers $name
    }
}
set cuts {}
foreach cut [lsort [array names lef_via]] {
    set count 0
    foreach key $matched {
        lassign $routed($key) - - total - vias
        if {$total >= $min_length && [dict exists $vias $cut]} {
            incr count [dict get $vias $cut]
        }
    }
    if {$count >= 100} {
        lappend cuts $cut
    }
}
set cap_rows {}
set res_rows {}
foreach key $matched {
    lassign $routed($key) - - total lengths vias
    if {$total < $min_length} {
        continue
    }
    set values {}
    foreach name $fit_layers {
        lappend values [expr {[dict exists $lengths $name] ? [dict get $lengths $name] : 0.0}]
    }
    lappend cap_rows [list $values $extracted_cap($key)]
    foreach cut $cuts {
        lappend values [expr {[dict exists $vias $cut] ? [dict get $vias $cut] : 0}]
    }
    lappend res_rows [list $values $extracted_res($key)]
}
set cap_fit [least_squares $cap_rows [llength $fit_layers]]
set res_fit [least_squares $res_rows [expr {[llength $fit_layers] + [llength $cuts]}]]
if {$cap_fit eq "" || $res_fit eq ""} {
    fail "the per-layer fit is singular"
}

# Values the base file gives each layer
proc layer_values {scene} {
    set values {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
            lappend values [$layer getName] [list \
                [expr {1e9 * [est::layer_capacitance $layer $scene]}] \
                [expr {[est::layer_resistance $layer $scene] * ([$layer getType] eq "CUT" ? 1 : 1e-6)}]]
        }
    }
    return $values
}
if {[catch {source $base_rc} message]} {
    fail "cannot source $base_rc: $message"
}
set base_values [layer_values $scene]

puts ""
puts "Per-layer fit over $fit_nets nets of $min_length um or more"
puts [format "%-10s %6s  %8s %8s %8s %7s  %8s %8s %8s %7s" \
    Layer Share "LEF C" "Base C" "Fit C" Factor "LEF R" "Base R" "Fit R" Factor]
puts [format "%-10s %6s  %8s %8s %8s %7s  %8s %8s %8s %7s" \
    "" % fF/um fF/um fF/um "" ohm/um ohm/um ohm/um ""]
set index 0
foreach name $fit_layers {
    set fit_cap [lindex $cap_fit $index]
    set fit_res [lindex $res_fit $index]
    lassign [dict get $base_values $name] base_cap base_res
    puts [format "%-10s %6.1f  %8.4f %8.4f %8.4f %7.3f  %8.3f %8.3f %8.3f %7.3f" $name \
        [expr {100 * $layer_length($name) / $all_length}] \
        $lef_cap($name) $base_cap $fit_cap [expr {$fit_cap / $lef_cap($name)}] \
        $lef_res($name) $base_res $fit_res [expr {$fit_res / $lef_res($name)}]]
    incr index
}
foreach cut $cuts {
    lassign [dict get $base_values $cut] - base_res
    set fit_res [lindex $res_fit $index]
    puts [format "%-10s %6s  %8s %8s %8s %7s  %8.2f %8.2f %8.2f %7.3f" $cut "" "" "" "" "" \
        $lef_via($cut) $base_res $fit_res [expr {$fit_res / $lef_via($cut)}]]
    incr index
}

# Layer mix of signal and clock nets
puts ""
puts "Routed length share and vias per um of wire, nets of $min_length um or more"
set header [format "%-8s" Type]
foreach name $fit_layers {
    append header [format " %8s" $name]
}
foreach cut $cuts {
    append header [format " %8s" $cut]
}
puts $header
foreach type {SIGNAL CLOCK} {
    set total_length 0.0
    foreach name $fit_layers {
        set type_length($name) 0.0
    }
    foreach cut $cuts {
        set type_vias($cut) 0
    }
    foreach key $matched {
        lassign $routed($key) - net_type total lengths vias
        if {$net_type ne $type || $total < $min_length} {
            continue
        }
        set total_length [expr {$total_length + $total}]
        foreach name $fit_layers {
            if {[dict exists $lengths $name]} {
                set type_length($name) [expr {$type_length($name) + [dict get $lengths $name]}]
            }
        }
        foreach cut $cuts {
            if {[dict exists $vias $cut]} {
                incr type_vias($cut) [dict get $vias $cut]
            }
        }
    }
    if {$total_length == 0} {
        continue
    }
    set line [format "%-8s" [string tolower $type]]
    foreach name $fit_layers {
        append line [format " %8.3f" [expr {$type_length($name) / $total_length}]]
    }
    foreach cut $cuts {
        append line [format " %8.4f" [expr {$type_vias($cut) / $total_length}]]
    }
    puts $line
}

# ------------------------------------------------------------------------------
# Sample of long nets
# ------------------------------------------------------------------------------
set signal_keys {}
set clock_keys  {}
foreach key $matched {
    lassign $routed($key) - type total
    if {$type eq "CLOCK"} {
        lappend clock_keys [list $key $total]
    } elseif {$type eq "SIGNAL"} {
        lappend signal_keys [list $key $total]
    }
}
set sample {}
foreach {keys count} [list $signal_keys $signal_count $clock_keys $clock_count] {
    foreach entry [lrange [lsort -real -decreasing -index 1 $keys] 0 [expr {$count - 1}]] {
        lappend sample [lindex $entry 0]
    }
}

proc record_estimates {column sample} {
    global routed estimate scene
    foreach key $sample {
        set net [get_nets -quiet [lindex $routed($key) 0]]
        set estimate($key,$column) [expr {$net eq "" ? "nan" : 1e15 * [$net wire_capacitance $scene max]}]
    }
}

set columns {base_placement}
estimate_parasitics -placement
record_estimates base_placement $sample
if {$grt_tcl ne ""} {
    if {[catch {source $grt_tcl; global_route -congestion_iterations 30} message]} {
        fail "global routing failed: $message"
    }
    estimate_parasitics -global_routing
    record_estimates base_global $sample
    lappend columns base_global
}
if {$layer_rc ne ""} {
    if {[catch {source $layer_rc} message]} {
        fail "cannot source $layer_rc: $message"
    }
    estimate_parasitics -placement
    record_estimates new_placement $sample
    lappend columns new_placement
    if {$grt_tcl ne ""} {
        estimate_parasitics -global_routing
        record_estimates new_global $sample
        lappend columns new_global
    }
}

puts ""
puts "Wire capacitance of the sample, fF (estimates over [file tail $base_rc] and [file tail $layer_rc])"
set header [format "%-48s %-6s %8s %9s" Net Type Length Extracted]
foreach column $columns {
    append header [format " %14s" $column]
}
puts $header
set table_file [setting TABLE ""]
if {$table_file ne ""} {
    set table [open $table_file w]
    puts $table "net,type,length_um,extracted_ff,[join $columns ,]"
}
foreach column $columns {
    set worst($column) 0.0
    set ratios($column) {}
}
foreach key $sample {
    lassign $routed($key) name type total
    set line [format "%-48s %-6s %8.1f %9.1f" [string range $key 0 47] $type $total $extracted_cap($key)]
    set row [list "\"$key\"" $type [format %.1f $total] [format %.2f $extracted_cap($key)]]
    foreach column $columns {
        set value $estimate($key,$column)
        append line [format " %14.1f" $value]
        lappend row [format %.2f $value]
        if {$value ne "nan" && $value > 0} {
            set ratio [expr {$extracted_cap($key) / $value}]
            lappend ratios($column) $ratio
            set worst($column) [expr {max($worst($column), $ratio)}]
        }
    }
    puts $line
    if {$table_file ne ""} {
        puts $table [join $row ,]
    }
}
if {$table_file ne ""} {
    close $table
}

# ------------------------------------------------------------------------------
# Spread and margin
# ------------------------------------------------------------------------------
# repair_design holds each limit at (100 - margin)%, so a net whose extracted
# value is r times its estimate stays legal with a margin of 100 * (1 - 1/r).
puts ""
puts [format "%-16s %8s %8s %8s %8s" Estimate Median P90 Max Margin]
foreach column $columns {
    set sorted [lsort -real $ratios($column)]
    set count [llength $sorted]
    if {$count == 0} {
        fail "no estimate for column $column"
    }
    puts [format "%-16s %8.2f %8.2f %8.2f %7.0f%%" $column \
        [lindex $sorted [expr {$count / 2}]] [lindex $sorted [expr {int(0.9 * ($count - 1))}]] \
        $worst($column) [expr {ceil(100 * (1 - 1 / $worst($column)))}]]
}
puts "rc_correlation: done"
