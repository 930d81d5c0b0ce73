# Global route on M2 to M7 after the last repairs on placement parasitics, then repair on its parasitics
source flow/backend_setup.tcl

read_db [stage_database GROUTE_INPUT $build_dir/cts.odb]
read_corners {SS FF}
set_backend_rc
estimate_parasitics -placement
read_constraints func 1
set_dont_use $dont_use

# Scan enable tree
# scan_en is held by case analysis in both modes, so no repair times it, and
# it would reach the router as one net of about 13,700 pins. Freed for one
# repair_design, it gets a buffer tree for its slew and capacitance.
unset_case_analysis [get_ports {scan_en test_mode}]
keep_synchronizers 0
repair_design
keep_synchronizers 1
read_constraints func 1
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
puts "groute: scan_en drives [llength [$scan_enable_net getITerms]] pins"

# Setup and hold repair on placement parasitics
# Every repair comes before the router runs. Cells and nets that repair makes
# on placement parasitics are unknown to a router already started, and the
# legalisation inside the next incremental route then crashed in
# GlobalRouter::addDirtyNet (signal 11) twice. With global-route parasitics
# setup repair printed no iteration in 10 minutes on this design, so the
# detours are left to the ECO stage on extracted parasitics.
repair_timing -setup -setup_margin 20 -skip_gate_cloning -repair_tns 50 -max_iterations 600
# Hold repair that runs out of buffers (RSZ-0060) leaves the rest to the ECO stage.
if {[catch {repair_hold -hold_margin 10 -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage_timing groute_placement_repair
write_db $build_dir/groute_pre.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# At 0.25 the router took 78 rip-up rounds (62 minutes) and its detours cost
# -1.25 ns on global-route parasitics; at 0.15 it took 16 rounds (4 minutes)
# and -141 ps, on the same placement.
set_global_routing_layer_adjustment [join $signal_layers -] 0.15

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

# Slew and capacitance repair on global-route parasitics
# With these parasitics the resizer routes its own changes, so this round's
# new nets are known to the incremental route.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/groute_congestion_design.rpt

global_connect
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing groute
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_guides $build_dir/route.guide
write_db $build_dir/groute.odb
