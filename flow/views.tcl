# Hand-off views from the final database: netlist, LEF abstract, and SPEF, Liberty and SDC for each corner or mode
#
# Each corner and mode is written in a session of its own, because with several
# loaded the fast Liberty takes the slow clock-to-output and hides hold misses
# at the top.

set script [file normalize [info script]]
if {![info exists env(VIEW_CORNER)]} {
  foreach {corner mode} {SS func FF func SS shift} {
    set env(VIEW_CORNER) $corner
    set env(VIEW_MODE) $mode
    exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  }
  exit
}

source flow/backend_setup.tcl
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir

read_db [stage_database VIEWS_INPUT $build_dir/final.odb]
read_corner $corner
set_backend_rc

# Parasitics from the kit's extraction rules; ASAP7 has one set for every corner.
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $view_dir/${design}_$corner.spef
read_spef $view_dir/${design}_$corner.spef

# Constraints without the driving cell, which write_timing_model would count
# into every arc, so the top would read hold from the block better than it is.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints $mode 1
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

if {$mode eq "func"} {
  write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib
  report_stage_timing views_$corner
}
if {$corner eq "SS"} {
  write_sdc -no_timestamp $view_dir/${design}_$mode.sdc
}
if {$corner eq "SS" && $mode eq "func"} {
  write_verilog $view_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
