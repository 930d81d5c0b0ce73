# Pictures of the back-end stages: the clock tree over the placement, or the routed layout; run with openroad -gui
source flow/backend_setup.tcl
set kind $env(PICTURE_KIND)
read_db [expr {$kind eq "clock" ? "$build_dir/cts.odb" : "$build_dir/final.odb"}]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Layers/*" visible false

if {$kind eq "clock"} {
  # Trunk, tap trees and balancing chains in three colours
  foreach {pattern colour} {clock_trunk* 0 clknet* 1 clock_delay* 2} {
    select -type Net -name $pattern -highlight $colour
  }
  gui::set_display_controls "Nets/Clock" visible true
} else {
  foreach layer {M2 M3 M4 M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
  }
}

set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
gui::fit
save_image -area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] -width 1600 \
  $build_dir/$kind.png
exit
