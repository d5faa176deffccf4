# ==============================================================================
# banned_buffer.tcl  Deliberate test bug: a banned buffer in the ECO layout
# ==============================================================================
# deliberate test bug: one sg13g2_buf_2 of the ECO database is swapped back to
# sg13g2_buf_1, which the kit update bans, so the banned-cell check must fail.

set database build/eco/eco_final.odb
read_db $database
set banned [[ord::get_db] findMaster sg13g2_buf_1]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_buf_2"} {
        $inst swapMaster $banned
        puts "[$inst getName] is an sg13g2_buf_1 again"
        break
    }
}
write_db $database
