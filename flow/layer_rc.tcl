# ==============================================================================
# layer_rc.tcl  Layer and wire RC calibrated to extraction
# ==============================================================================

# ------------------------------------------------------------------------------
# Calibration
# ------------------------------------------------------------------------------
# Each factor is the extracted value per um of wire over the value the tech LEF
# gives (CPERSQDIST x width + 2 x EDGECAPACITANCE, RPERSQ / width). They are the
# least-squares fit over the 6823 routed nets of 100 um or more in run r07
# (6_final.odb against the sign-off's typical SPEF, scripts/rc_correlation.tcl).
# The values follow the LEF, so a kit that changes the LEF moves the estimates
# with it. Metal1 carries no routing in this block and takes the Metal2 factors.
#
#   Layer    LEF C   Fit C   Cap     LEF R   Fit R   Res
#            fF/um   fF/um   factor  ohm/um  ohm/um  factor
#   Metal2   0.0930  0.1563  1.681   0.515   0.435   0.845
#   Metal3   0.0920  0.1414  1.537   0.515   0.440   0.853
#   Metal4   0.0918  0.1707  1.859   0.515   0.438   0.851
#   Metal5   0.0888  0.1724  1.941   0.515   0.440   0.855
set layer_factors {
    Metal1  {1.681 0.845}
    Metal2  {1.681 0.845}
    Metal3  {1.537 0.853}
    Metal4  {1.859 0.851}
    Metal5  {1.941 0.855}
}

# ------------------------------------------------------------------------------
# Kit values
# ------------------------------------------------------------------------------
# The LEF is read into a database of its own. set_layer_rc writes its values
# into the session's technology, and those are saved with every odb, so the
# loaded layers no longer hold the kit's figures after the first stage.
set kit_db [odb::dbDatabase_create]
odb::read_lef $kit_db $::env(TECH_LEF)
set kit_tech [$kit_db getTech]
if {$kit_tech eq "NULL"} {
    odb::dbDatabase_destroy $kit_db
    error "layer_rc: no technology in $::env(TECH_LEF)"
}
set kit_dbu [$kit_tech getDbUnitsPerMicron]

# Capacitance in pF/um and resistance in kohm/um or kohm per via
set layer_values [dict create]
dict for {name factors} $layer_factors {
    set layer [$kit_tech findLayer $name]
    set width [expr {double([$layer getWidth]) / $kit_dbu}]
    dict set layer_values $name [list \
        [expr {[lindex $factors 1] * 1e-3 * [$layer getResistance] / $width}] \
        [expr {[lindex $factors 0] * ([$layer getCapacitance] * $width + 2 * [$layer getEdgeCapacitance])}] \
        [$layer getDirection]]
}

# The fitted via resistance is within 1% of the LEF's 20 ohm, so every via
# takes its LEF value.
set via_layers {Via1 Via2 Via3 Via4 TopVia1 TopVia2}
set via_values [dict create]
foreach name $via_layers {
    dict set via_values $name [expr {1e-3 * [[$kit_tech findLayer $name] getResistance]}]
}
odb::dbDatabase_destroy $kit_db

# ------------------------------------------------------------------------------
# Layers and vias
# ------------------------------------------------------------------------------
# Without a corner the values also go into the database layers, which is where
# set_wire_rc -layers looks when it is given no corner.
dict for {name values} $layer_values {
    set_layer_rc -layer $name -resistance [lindex $values 0] -capacitance [lindex $values 1]
}
dict for {name res} $via_values {
    set_layer_rc -via $name -resistance $res
}

# ------------------------------------------------------------------------------
# Wire RC for placement estimates
# ------------------------------------------------------------------------------
# Placement estimates have no vias, so each wire carries the resistance of the
# vias routed per um of it. Horizontal and vertical layers are mixed apart.
# ORFS sources this file inside load_design, so the proc is handed its data
# rather than reading global variables.
proc layer_mix_rc {layer_values via_values share vias spread} {
    set via_per_um 0.0
    dict for {name count} $vias {
        set via_per_um [expr {$via_per_um + $count * [dict get $via_values $name]}]
    }
    set result {}
    foreach axis {HORIZONTAL VERTICAL} {
        set weight 0.0
        set cap 0.0
        set res 0.0
        dict for {name part} $share {
            lassign [dict get $layer_values $name] layer_res layer_cap direction
            if {$direction eq $axis} {
                set weight [expr {$weight + $part}]
                set cap [expr {$cap + $part * $layer_cap}]
                set res [expr {$res + $part * $layer_res}]
            }
        }
        lappend result [expr {$res / $weight + $via_per_um}] [expr {$spread * $cap / $weight}]
    }
    return $result
}

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
# Routed length share and vias per um of wire, same run and nets
#            Metal2  Metal3  Metal4  Metal5     Via1    Via2    Via3    Via4
#   Signal   0.121   0.331   0.244   0.304      0.0116  0.0154  0.0042  0.0035
#   Clock    0.144   0.206   0.327   0.323      0.0260  0.0282  0.0124  0.0127
set signal_share {Metal2 0.121 Metal3 0.331 Metal4 0.244 Metal5 0.304}
set signal_vias  {Via1 0.0116 Via2 0.0154 Via3 0.0042 Via4 0.0035}
set clock_share  {Metal2 0.144 Metal3 0.206 Metal4 0.327 Metal5 0.323}
set clock_vias   {Via1 0.0260 Via2 0.0282 Via3 0.0124 Via4 0.0127}

# The sign-off scales extracted capacitance by 1.12 at its slow corner and by
# 0.88 at its fast corner, so the flow corners of those names do the same.
set corner_spread {slow 1.12 fast 0.88}

foreach corner [sta::scenes] {
    set spread [expr {[dict exists $corner_spread $corner] ? [dict get $corner_spread $corner] : 1.0}]
    dict for {name values} $layer_values {
        set_layer_rc -layer $name -corner $corner -resistance [lindex $values 0] \
            -capacitance [expr {$spread * [lindex $values 1]}]
    }
    lassign [layer_mix_rc $layer_values $via_values $signal_share $signal_vias $spread] h_res h_cap v_res v_cap
    set_wire_rc -signal -corner $corner -h_resistance $h_res -h_capacitance $h_cap \
        -v_resistance $v_res -v_capacitance $v_cap
    lassign [layer_mix_rc $layer_values $via_values $clock_share $clock_vias $spread] h_res h_cap v_res v_cap
    set_wire_rc -clock -corner $corner -h_resistance $h_res -h_capacitance $h_cap \
        -v_resistance $v_res -v_capacitance $v_cap
}
