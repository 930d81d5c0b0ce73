# Shared by the ECO stages (eco.tcl, eco_hold.tcl), after each has read its
# database: corners, routing layers, extraction, and the procedures that
# snapshot, legalise and unroute the changed cells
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
