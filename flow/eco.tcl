# Timing ECO on the routed database: the last setup, hold, slew and capacitance misses on extracted parasitics, then incremental routing
source flow/backend_setup.tcl

read_db [stage_database ECO_INPUT $build_dir/route.odb]
read_corners {SS FF}
set_backend_rc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

define_process_corner -ext_model_index 0 $rcx_rules
extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_before.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco_before.spef
}
read_constraints func 1
report_stage_timing eco_before

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set scan_enable_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set scan_enable_loads [llength [$scan_enable_net getITerms]]
puts "eco: scan_en drives $scan_enable_loads pins"
if {$scan_enable_loads > 64} {
  error "eco: scan_en reaches $scan_enable_loads pins unbuffered; the global route stage buffers it"
}
if {$setup_wns >= 0 && $hold_wns >= 0 && $electrical == 0} {
  puts "eco: nothing to repair"
  write_db $build_dir/eco.odb
  exit
}

# Starting point: every cell's master and place
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
global_route -start_incremental
repair_design

# Gate cloning is left out, as at global route, where it stalled repair.
repair_timing -setup -setup_margin 5 -skip_gate_cloning -max_iterations 600
# Hold repair that runs out of buffers (RSZ-0060) keeps what it has done.
if {[catch {repair_timing -hold -hold_margin 5} message]} {
  puts "hold repair stopped: $message"
}

# Shift mode times the reset pins like any input (minimum delay 0), which the
# functional constraints leave without a hold check. On the first routed
# layout that left rst_n to its synchronizer 42.8 ps short at SS in shift mode.
# OpenROAD has no reset_path command, so the timer's own call lifts the functional hold exception.
set reset_pins [lmap port [get_ports {rst_n apb_presetn}] {sta::get_port_pin $port}]
sta::reset_path_cmd [sta::make_exception_from $reset_pins {} {} rise_fall] {} NULL min
if {[catch {repair_timing -hold -hold_margin 5} message]} {
  puts "hold repair stopped: $message"
}

# Only new and resized cells move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# The wires of every net on a new, resized or moved cell are routed again.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    lappend changed $inst
  }
}
set rerouted {}
foreach inst $changed {
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      dict set rerouted [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
puts "eco: [llength $changed] cells changed, [dict size $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# Every signal wire is routed again along the new guides. On the full design
# the incremental detailed route lost track of untouched nets ("pin not
# visited" on clock and data nets, then "checkConnectivity break" and signal 11
# in iteration 0); a whole detailed route converges here in about 30 minutes.
# Same cap as the detailed route stage.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# The clock trunk's rule keeps double spacing at single width. M6 and M7 allow
# only the widths of their width table (0.032, 0.16 um and up), and the rule's
# 0.064 um broke M7.W.3 on wrong-way M7 jogs of the trunk at sign-off's DRC.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule ne "NULL"} {
  foreach layer {M6 M7} {
    [$trunk_rule getLayerRule [[ord::get_db_tech] findLayer $layer]] setWidth [expr {round(0.032 * [$block getDbUnitsPerMicron])}]
  }
}

set drc_report $build_dir/eco_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 5 -verbose 1
global_connect

set violations [detailed_route_num_drvs]
write_db $build_dir/eco.odb

extract_parasitics -ext_model_file $rcx_rules
write_spef $build_dir/eco_after.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco_after.spef
}
report_stage_timing eco
# Violations left here stand in the report and in sign-off's DRC of the final layout.
if {$violations > 0} {
  puts "eco: WARNING detailed route ended with $violations violations, see $drc_report"
}
