# ==============================================================================
# add_fanout_load.tcl  Deliberate test bug: a ninth load on a net
# ==============================================================================
# A new buffer input joins the first cell-driven net that has 8 loads, so the
# fanout check must fail.

read_db build/close/eco_final.odb
set block [ord::get_db_block]

set target NULL
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr loads
        }
    }
    if {$driver ne "NULL" && $loads == 8} {
        set target $net
        break
    }
}
if {$target eq "NULL"} {
    puts "add_fanout_load: no net with 8 loads"
    exit 1
}

set load [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] add_fanout_load_buffer]
[$load findITerm A] connect $target
puts "add_fanout_load: [$target getName] now has 9 loads"

write_db build/close/eco_final.odb
