# Fill, final checks and the final database, DEF and netlist
source flow/backend_setup.tcl

read_db [stage_database FINISH_INPUT $build_dir/eco_vt.odb]
read_corners {SS FF}
set_backend_rc

# Fill
# Plain fillers only, in each Vt's implant: decap cells placed after routing
# can break spacing to the wires.
filler_placement [concat {*}[lmap vt {L R SL} {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# Checks
if {![design_is_routed]} {
  error "finish: the design has unrouted nets"
}
check_power_grid -net VDD
check_power_grid -net VSS

# The database and DEF go out before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing on extracted parasitics, each corner annotated
define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}
read_constraints func 1
report_stage_timing final
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_latency -clocks clk
report_cell_usage
