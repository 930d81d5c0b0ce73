# Floorplan check case: a placed database with tri_data[100] moved one M5 track
# east of its written place, written as DEF for the check, which must fail on it.
source flow/common.tcl
read_views
read_db $out_dir/place.odb
set block [ord::get_db_block]
set bterm [$block findBTerm {tri_data[100]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set x [expr {[um [expr {[$box xMin] + [$box xMax]}]] / 2 + 0.048}]
set y [expr {[um [expr {[$box yMin] + [$box yMax]}]] / 2}]
place_pin -pin_name {tri_data[100]} -layer M5 -location [list $x $y] -pin_size {0.024 0.084}
file mkdir $out_dir/cases
write_def $out_dir/cases/floorplan_pin_moved.def
