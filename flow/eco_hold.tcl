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
read_corners {SS FF}
set_backend_rc
set_dont_use $dont_use
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
define_process_corner -ext_model_index 0 $rcx_rules

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Extracted parasitics reach the timer through a SPEF written and read back;
# annotated straight from extraction, the drivers stay bare.
proc extract_and_annotate {name} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::build_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

# Every cell's master and place
proc snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Only new, resized and moved cells move in legalisation; the wires of every
# net on them are dropped, so that the incremental global route guides them again.
proc legalize_changed {before} {
  set block [ord::get_db_block]
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
}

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
  if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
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
