# ==============================================================================
# netlist.tcl  Verilog netlists of the routed block
# ==============================================================================

set views_step netlist
source [file join [file dirname [info script]] load.tcl]
require VIEWS_ODB VIEWS_VERILOG VIEWS_VERILOG_PG

if {[catch {read_db $::env(VIEWS_ODB)} message]} {
    fail $message
}

# Fillers are left out of the plain netlist and kept in the one with supplies,
# which serves LVS. Unlike the flow's netlist, the plain one keeps the antenna
# diodes, because the SPEF loads their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match CORE_SPACER [$master getType]] || [string match ENDCAP* [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $::env(VIEWS_VERILOG)]
write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
write_verilog -include_pwr_gnd $::env(VIEWS_VERILOG_PG)
