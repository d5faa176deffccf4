# ==============================================================================
# cut_control_reset.tcl  Deliberate test bug: in_buffer count loses its reset
# ==============================================================================
# The reset pin of the top bit of the input buffer count
# is moved to a new tie-high cell. The count holds itself, so in_ready stays
# unknown after reset and the netlist four-state simulation must fail.

read_db build/close/eco_final.odb
set block [ord::get_db_block]

# Flop of count bit 2
set flop NULL
foreach inst [$block getInsts] {
    if {[string match {u_in_buffer/count*2*} [$inst getName]] && [string match sg13g2_sdfr* [[$inst getMaster] getName]]} {
        set flop $inst
        break
    }
}
if {$flop eq "NULL"} {
    puts "cut_control_reset: no flop of u_in_buffer/count\[2\] found"
    exit 1
}

# Tie-high cell on the reset pin
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] cut_control_reset_tie]
lassign [$flop getLocation] x y
$tie setLocation $x $y
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block cut_control_reset_net]
[$tie findITerm L_HI] connect $net
set reset_pin [$flop findITerm RESET_B]
puts "cut_control_reset: RESET_B of [$flop getName] moved from [[$reset_pin getNet] getName] to [$tie getName]"
$reset_pin disconnect
$reset_pin connect $net

write_db build/close/eco_final.odb
