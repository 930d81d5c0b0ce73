# Hold mended after the ECO's reroute, on the routed database, with only the changed nets routed again
#
# The ECO routes every signal wire again, clock nets included, so the clock
# arrivals after it differ from those that its repair saw: on the layout of
# 0f310f8 a scan link with no cell between QN and SI went from above the 8 ps
# margin to -16.8 ps at FF, its launch clock 25 ps earlier against its capture
# clock. Threshold voltages alone brought it to -3.2 ps. Here the hold repair
# runs again on the extracted wires, and the router routes only the nets of
# the new and moved cells, so that the other wires, the clock's among them,
# stay as they are.
source flow/backend_setup.tcl

read_db [stage_database ECO_HOLD_INPUT $build_dir/eco.odb]
keep_synchronizers 1
source flow/eco_setup.tcl

set spef [stage_database ECO_HOLD_SPEF $build_dir/eco_after.spef]
if {![file exists $spef]} {
  error "eco_hold: no $spef from the ECO stage"
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
read_constraints func 1
report_stage_timing eco_hold_before

# The ECO's own hold margin, so that the eco_vt stage starts above its goal
set hold_margin 8
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold_wns >= $hold_margin} {
  puts "eco_hold: hold is met by $hold_wns ps, nothing to mend"
  write_db $build_dir/eco_hold.odb
  file copy -force $spef $build_dir/eco_hold.spef
} else {
  set before [snapshot]
  global_route -start_incremental
  if {[catch {repair_hold -hold_margin $hold_margin} message]} {
    puts "hold repair stopped: $message"
  }
  legalize_changed $before
  global_route -end_incremental -congestion_report_file $build_dir/eco_hold_congestion.rpt
  detailed_route -output_drc $build_dir/eco_hold_drc.rpt -droute_end_iter 15 -verbose 1
  global_connect
  set violations [detailed_route_num_drvs]
  puts "eco_hold: detailed route ended with $violations violations"
  write_db $build_dir/eco_hold.odb
  extract_and_annotate eco_hold
  read_constraints func 1
}
report_stage_timing eco_hold
