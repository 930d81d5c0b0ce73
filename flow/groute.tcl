# Global route on M2 to M7, repair on its parasitics, and the overflow that decides whether detailed routing starts
source flow/backend_setup.tcl

read_db [stage_database GROUTE_INPUT $build_dir/cts.odb]
read_corners {SS FF}
set_backend_rc
estimate_parasitics -placement
read_constraints func 1
set_dont_use $dont_use

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# Global route
# Any overflow stops the stage here, with the database and the congestion
# report kept for the picture.
pin_access
if {[catch {global_route -congestion_report_file $build_dir/groute_congestion.rpt -congestion_iterations 100 -verbose} message]} {
  write_db $build_dir/groute_failed.odb
  error "global route: $message"
}
write_db $build_dir/groute_initial.odb
estimate_parasitics -global_routing
report_stage_timing groute_before_repair

# Repair on global-route parasitics
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_design.rpt

# Setup repair on placement parasitics
# With global-route parasitics every move reroutes its nets, and on this
# design repair then printed no iteration in 10 minutes (and none in an hour
# on the first full placement), with or without gate cloning. The placement
# estimate misses the detours, so the routed timing is repaired again in the
# ECO stage on extracted parasitics.
# The legalisation inside the incremental route after this repair and the
# hold repair crashed twice in GlobalRouter::addDirtyNet (signal 11), with
# and without buffer removal; the cause is open.
estimate_parasitics -placement
repair_timing -setup -setup_margin 20 -skip_gate_cloning -repair_tns 50 -max_iterations 600
report_stage_timing groute_after_setup_repair

# Hold repair that runs out of buffers (RSZ-0060) leaves the rest to the next stage.
if {[catch {repair_timing -hold -hold_margin 10 -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_timing.rpt

global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing groute
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $build_dir/route.guide
write_db $build_dir/groute.odb
