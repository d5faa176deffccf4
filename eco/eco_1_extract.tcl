# ==============================================================================
# eco_1_extract.tcl  Updated kit on the frozen layout, extraction
# ==============================================================================

source [file join [file dirname [info script]] eco_setup.tcl]

file mkdir $::eco_work/reports
set report [open $::eco_work/reports/eco_1_extract.rpt w]
eco_report_line $report "Start: [file normalize $::env(ECO_START)]"
eco_report_line $report "Kit:   $::eco_kit"

read_db [eco_require $::env(ECO_START)]
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Kit views before and after the update
# ------------------------------------------------------------------------------
set original [odb::dbDatabase_create]
odb::read_lef $original [eco_require $::env(ECO_ORIGINAL_TECH_LEF)]

set updated [odb::dbDatabase_create]
odb::read_lef $updated [eco_require $::eco_kit/sg13g2_tech.lef]
odb::read_lef $updated [eco_require $::eco_kit/sg13g2_stdcell.lef]
odb::read_lef $updated [eco_require $::env(ECO_SRAM_LEF)]

# ------------------------------------------------------------------------------
# Layer capacitance and resistance
# ------------------------------------------------------------------------------
# The database's Metal1 to Metal5 figures are the platform's correlated wire RC
# (set_layer_rc writes them into the layers), not the LEF's. Each is scaled by
# the ratio of the updated LEF to the kit's LEF, so the correlation is kept and
# the update is added. The router's view of a layer must not change.
eco_report_line $report "\nLayer       capacitance  edge    resistance"
foreach layer [[$updated getTech] getLayers] {
    if {[$layer getRoutingLevel] == 0} {
        continue
    }
    set name   [$layer getName]
    set before [[$original getTech] findLayer $name]
    set own    [$tech findLayer $name]
    if {$before eq "NULL" || $own eq "NULL"} {
        eco_fail "layer $name of the updated technology LEF is missing from the kit or the database"
    }
    foreach property {getWidth getPitch getSpacing getDirection} {
        if {[$layer $property] ne [$before $property]} {
            eco_fail "layer $name: $property differs between the kit and its update"
        }
    }
    set ratios {}
    foreach {get set} {getCapacitance setCapacitance getEdgeCapacitance setEdgeCapacitance getResistance setResistance} {
        set ratio 1.0
        if {[$before $get] > 0} {
            set ratio [expr {[$layer $get] / [$before $get]}]
        } elseif {[$layer $get] > 0} {
            eco_fail "layer $name: $get is new in the update"
        }
        $own $set [expr {[$own $get] * $ratio}]
        lappend ratios $ratio
    }
    eco_report_line $report [format "%-10s  x%.4f      x%.4f  x%.4f" $name {*}$ratios]
}

# ------------------------------------------------------------------------------
# Masters against the updated cell and SRAM LEF
# ------------------------------------------------------------------------------
set banned [eco_banned_cells]
foreach name $banned {
    if {[$updated findMaster $name] ne "NULL"} {
        eco_report_line $report "Warning: banned cell $name is still in the updated cell LEF"
    }
}

set used {}
foreach inst [$block getInsts] {
    dict incr used [[$inst getMaster] getName]
}
dict for {name count} $used {
    if {$name in $banned} {
        continue
    }
    set master [$updated findMaster $name]
    if {$master eq "NULL"} {
        eco_fail "$count instances of $name, which the updated LEF does not hold"
    }
    set own [[ord::get_db] findMaster $name]
    if {[$master getWidth] != [$own getWidth] || [$master getHeight] != [$own getHeight]} {
        eco_fail "$name has another size in the updated LEF"
    }
}
odb::dbDatabase_destroy $original
odb::dbDatabase_destroy $updated

eco_report_line $report "\nBanned instances by master"
set total 0
foreach name $banned {
    set count [expr {[dict exists $used $name] ? [dict get $used $name] : 0}]
    eco_report_line $report [format "  %-24s %6d" $name $count]
    incr total $count
}
eco_report_line $report [format "  %-24s %6d" total $total]

# ------------------------------------------------------------------------------
# Extraction with the updated rules
# ------------------------------------------------------------------------------
# The database is written first, so that it carries no extracted network.
write_db $::eco_work/eco_1_extract.odb
eco_extract eco_1_extract

eco_report_line $report "\neco_1_extract: [eco_elapsed] s"
close $report
