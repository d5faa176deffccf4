# ==============================================================================
# move_sram.tcl  Deliberate test bug: an SRAM moved in the ECO layout
# ==============================================================================
# The first SRAM of the ECO database is moved up by one
# row (3.78 um), so the frozen-SRAM check must fail.

set database build/eco/eco_final.odb
read_db $database
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + [$block micronsToDbu 3.78]}]
        puts "[$inst getName] moved up by 3.78 um"
        break
    }
}
write_db $database
