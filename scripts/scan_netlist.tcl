# ==============================================================================
# scan_netlist.tcl  Netlist of a layout database for simulation
# ==============================================================================

read_db $::env(LAYOUT_DB)

# Fillers and decaps carry no logic
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}

# Verilator refuses an instance that has the name of a net, as tie cells
# often have. Such cells are renamed in memory only.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename "[$inst getName]_cell"
    }
}

# A net that keeps a port's name after the port moved to another net (the tie
# left behind when a scan output was restitched) would be written as a second
# driver of the port. It is renamed in memory and reported.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$bterm getNet] ne $net} {
        puts "Warning: net [$net getName] is not on port [$bterm getName] and is renamed"
        $net rename "[$net getName]_detached"
    }
}

write_verilog -remove_cells $fillers $::env(NETLIST)
