# ==============================================================================
# cut_net_wire.tcl  Deliberate test bug: one routed net loses its wire
# ==============================================================================

set database build/close/eco_final.odb
read_db $database

# The first signal net with three or more pins and a routed wire
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < 3 || [$net getWire] eq "NULL"} {
        continue
    }
    puts "cut_net_wire: wire of [$net getName] removed"
    odb::dbWire_destroy [$net getWire]
    break
}
write_db $database
