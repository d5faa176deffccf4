# =============================================================================
# move_input_pin.tcl  Deliberate test bug: an input pin on the east edge
# =============================================================================
# deliberate test bug: in_data[0] is moved to the east edge of the placed
# database, so the floorplan check must fail.

set results build/flow/results/ihp-sg13g2/minnow_im/base
read_db $results/3_place.odb
set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set x     [expr {double([$die xMax]) / $dbu}]
set y     [expr {double([$die yMax]) / $dbu / 2.0}]
place_pin -pin_name "in_data\[0\]" -layer Metal3 -location [list $x $y] -pin_size {0.6 0.6} -force_to_die_boundary
write_db $results/3_place.odb
