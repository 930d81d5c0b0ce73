# Timing ECO on the routed database: clock buffers brought to their loads, then
# the last setup, hold, slew and capacitance misses on extracted parasitics,
# each step followed by a new detailed route
source flow/backend_setup.tcl

read_db [stage_database ECO_INPUT $build_dir/route.odb]
keep_synchronizers 1
source flow/eco_setup.tcl

# Every signal wire is routed again along the guides. On the full design the
# incremental detailed route lost track of untouched nets ("pin not visited" on
# clock and data nets, then "checkConnectivity break" and signal 11 in
# iteration 0); a whole detailed route converges here in about 30 minutes.
# Up to sixteen iterations: on the layout of 3c93687 the count went 71, 8, 4
# in iterations 3 to 5, one to three seconds each, and four markers against
# the supply stacks were left when the router stopped after iteration 5; with
# more iterations the first run of this stage ended at none.
proc reroute_all {drc_report} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $drc_report -droute_end_iter 15 -verbose 1
  global_connect
  return [detailed_route_num_drvs]
}

# Step 1: clock buffers far from their loads
# The tree stage brings its clock buffers to their loads, so this step should
# find none; it catches any that repair or legalisation took away since. Before
# the tree stage did so, 26 were moved here on the layout of 3c93687 (the
# walker's lane_id leaf 67.6 um away, which gave 64.8 ps of clock-pin slew at
# TT against sign-off's 60). The layout is routed again before any timing
# repair, since the repair must see these clock wires as they are: when the
# moves went in with the repair, the hold repair worked on the old wires and
# hold ended at -22.0 ps on the update queue's merge registers.
set before [snapshot]
global_route -start_incremental
set moved_clock [move_clock_buffers_to_loads eco 20.0]
if {$moved_clock} {
  legalize_changed $before
}
global_route -end_incremental -congestion_report_file $build_dir/eco_clock_congestion.rpt
if {$moved_clock} {
  set violations [reroute_all $build_dir/eco_clock_drc.rpt]
  puts "eco: clock step routed with $violations violations"
}

# Step 2: timing repair on the extracted wires
extract_and_annotate eco_before
read_constraints func 1
report_stage_timing eco_before

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable_net getITerms]]
puts "eco: scan_en drives $scan_enable_loads pins"
if {$scan_enable_loads > 64} {
  error "eco: scan_en reaches $scan_enable_loads pins unbuffered; the global route stage buffers it"
}

# Shift mode times the reset pins like any input (minimum delay 0), which the
# functional constraints leave without a hold check. On the first routed
# layout that left rst_n to its synchronizer 42.8 ps short at SS in shift mode.
# OpenROAD has no reset_path command, so the timer's own call lifts the
# functional hold exception for a second hold repair.
proc repair_reset_hold {} {
  set reset_pins [lmap port [get_ports {rst_n apb_presetn}] {sta::get_port_pin $port}]
  sta::reset_path_cmd [sta::make_exception_from $reset_pins {} {} rise_fall] {} NULL min
  if {[catch {repair_hold -hold_margin 5} message]} {
    puts "hold repair stopped: $message"
  }
}

if {$setup_wns >= 0 && $hold_wns >= 0 && $electrical == 0 && !$moved_clock} {
  puts "eco: nothing to repair"
  # The routes are the detailed route stage's; so are its markers.
  set violations [llength [regexp -all -inline -line {^violation type} [read [open $build_dir/droute_drc.rpt]]]]
} else {
  set before [snapshot]
  global_route -start_incremental
  # A margin on slew, so that the reroute below does not leave a pin just over
  # the limit (one pin at 0.3229 ns against 0.32 on the layout of 3c93687).
  repair_design -slew_margin 10
  # Gate cloning is left out, as at global route, where it stalled repair.
  # The margins cover what the reroute below moves (setup from +5.0 to -8.6 ps
  # on the layout of 3c93687, hold from +5 to +4.5 ps on release 1.0's) and
  # the goals of the eco_vt stage that follows (setup +1.0, hold +5.5 ps).
  repair_timing -setup -setup_margin 8 -skip_gate_cloning -max_iterations 600
  # Hold repair that runs out of buffers (RSZ-0060) keeps what it has done.
  if {[catch {repair_hold -hold_margin 8} message]} {
    puts "hold repair stopped: $message"
  }
  repair_reset_hold
  legalize_changed $before
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
  set violations [reroute_all $build_dir/eco_drc.rpt]
}
write_db $build_dir/eco.odb

extract_and_annotate eco_after
read_constraints func 1
report_stage_timing eco

# The threshold voltage touches that follow the reroute are the eco_vt stage's.
# The resizer's own pass (repair_timing -sequence vt_swap) was tried here and
# dropped: it left 241 nets of the 36 cells that it swapped without wires.

# Violations left here stand in the report and in sign-off's DRC of the final layout.
if {$violations > 0} {
  puts "eco: WARNING detailed route ended with $violations violations, see $build_dir/eco_drc.rpt"
}
