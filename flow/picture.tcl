# Macoma-RAST placed layout picture, units in colour; run with openroad -gui
source flow/common.tcl
read_views
read_db $out_dir/place.odb

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Layers/M5" visible true

# One highlight colour a unit, in data-flow order
set colour 0
foreach unit {u_setup u_coef_buffer u_walker g_lane u_hiz u_registers u_apb_bridge} {
  select -type Inst -name $unit* -highlight $colour
  incr colour
}

set die [[ord::get_db_block] getDieArea]
gui::fit
save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width 1600 $out_dir/placed.png
exit
