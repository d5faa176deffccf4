# ==============================================================================
# use_spare_input.tcl  Deliberate test bug: a spare NAND input on a signal net
# ==============================================================================
# Pin A of the NAND of spare cluster 0 leaves its tie for the Q net of the
# nearest flip-flop, as a metal ECO would take it, so the spare check must
# fail in base mode.

read_db build/close/eco_final.odb
set block [ord::get_db_block]

set spare [$block findInst spare_0_nand0]
if {$spare eq "NULL"} {
    puts "use_spare_input: no spare_0_nand0"
    exit 1
}

# Nearest flip-flop outside the clusters
lassign [$spare getLocation] x y
set net  NULL
set best 1e18
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$distance < $best && [[$inst findITerm Q] getNet] ne "NULL"} {
        set best $distance
        set net  [[$inst findITerm Q] getNet]
    }
}
if {$net eq "NULL"} {
    puts "use_spare_input: no flip-flop output found"
    exit 1
}

# A held cell or net takes no change of connection
$spare setDoNotTouch 0
[[$spare findITerm A] getNet] setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $net
puts "use_spare_input: spare_0_nand0/A now on [$net getName]"

write_db build/close/eco_final.odb
