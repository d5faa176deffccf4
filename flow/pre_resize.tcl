# ==============================================================================
# pre_resize.tcl  Bank regions, then scan stitching
# ==============================================================================

# The chains are stitched after the bank registers have been moved into their
# channels, so that neighbours on a chain are neighbours in the layout.
set flow_dir [file dirname [info script]]
source $flow_dir/bank_regions.tcl
source $flow_dir/scan_stitch.tcl
