# ==============================================================================
# pre_resize.tcl  Bank regions, then scan stitching
# ==============================================================================

# The chains are stitched after the bank registers have been moved into their
# channels, so that neighbours on a chain are neighbours in the layout.
set flow_dir [file dirname [info script]]
source $flow_dir/bank_regions.tcl
source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Column write data
# ------------------------------------------------------------------------------
# Each write-data register drives the din_falling registers of the two banks
# of its column, in channels 930 um apart. Their nets extracted at 320 to
# 367 fF in r10 and r11, over the 300 fF that sg13g2_sdfrbpq_1 may drive, and
# the estimates missed some of them, so every copy takes the double drive.
set block  [ord::get_db_block]
set strong [[ord::get_db] findMaster sg13g2_sdfrbpq_2]
set count  0
foreach inst [$block getInsts] {
    if {[regexp {^u_in_buffer/write_data_(west|east)\\\[\d+\\\]} [$inst getName]] &&
        [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} {
        $inst swapMaster $strong
        incr count
    }
}
utl::info FLW 508 "Column write-data registers sized to sg13g2_sdfrbpq_2: $count"
