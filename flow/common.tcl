# Macoma-RAST OpenROAD session helpers, shared by every stage
source flow/settings.tcl
source flow/synchronizers.tcl
set_thread_count $threads

proc read_views {} {
  global tech_lef cell_lefs sram_lef slow_libs sram_lib
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_liberty $sram_lib
}

proc set_estimates {} {
  global platform dont_use signal_layers clock_layers
  source $platform/setRC.tcl
  # The kit leaves M8 and M9 without resistance; these are the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $dont_use
}

# Open the checkpoint of an earlier stage with the functional constraints
proc open_stage {stage} {
  global out_dir sdc_func
  read_views
  read_db $out_dir/$stage.odb
  read_sdc $sdc_func
  set_estimates
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
}

# Instance names keep the unit path, escaped in the database (g_lane\[0\].u_lane\/...)
proc inst_path {inst} {
  string map {\\ {}} [$inst getName]
}

proc um {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Rows of the pin order files, each a dict of pin, group, edge, layer, offset,
# width and depth (um)
proc read_pin_order {files} {
  set rows {}
  set seen {}
  foreach file $files {
    set in [open $file]
    set header ""
    set number 0
    while {[gets $in line] >= 0} {
      incr number
      if {[string match #* $line] || [string trim $line] eq ""} continue
      if {$header eq ""} {
        set header $line
        if {$header ne "pin,group,edge,layer,offset_um,width_um,depth_um"} {
          error "$file:$number: unexpected header $header"
        }
        continue
      }
      set fields [split $line ,]
      lassign $fields pin group edge layer offset width depth
      if {[llength $fields] != 7 || $edge ni {north south east west}
          || ![string is double -strict $offset] || ![string is double -strict $width] || ![string is double -strict $depth]} {
        error "$file:$number: unreadable row $line"
      }
      if {$pin in $seen} {
        error "$file:$number: second row for $pin"
      }
      lappend seen $pin
      lappend rows [dict create pin $pin group $group edge $edge layer $layer offset $offset width $width depth $depth]
    }
    close $in
    if {$header eq ""} {
      error "$file: no header"
    }
  }
  return $rows
}

# The floorplan region of a cell, by the top-level instance above it
proc unit_of {path} {
  set top [lindex [split $path /] 0]
  if {$top eq $path} {
    return entry
  }
  foreach {unit prefixes} {
    entry {u_apb_bridge u_registers u_core_reset u_apb_reset}
    setup {u_setup u_coef_buffer}
    lanes {u_walker g_lane*}
    array {u_hiz}
  } {
    foreach prefix $prefixes {
      if {[string match $prefix $top]} {
        return $unit
      }
    }
  }
  error "no floorplan region for $path"
}

# The clock port behind a flop, through clock gates and buffers
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      error "no driver on clock net [$net getName]"
    }
    set inst [$driver getInst]
    set iterm [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
  }
  error "clock of [[$iterm getInst] getName] not found"
}
