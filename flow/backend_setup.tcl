# Kit views, corners and wire parasitics for the back-end stages
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] synchronizers.tcl]

set platform_dir $platform
set library_dir $platform_dir/lib/NLDM
set rcx_rules $platform_dir/rcx_patterns.rules
set build_dir [expr {[info exists ::env(BACKEND_DIR)] ? $::env(BACKEND_DIR) : "build/backend"}]
file mkdir $build_dir

set_thread_count 8
source $platform_dir/liberty_suppressions.tcl

# The kit's fast RVT view splits the XOR and XNOR arcs by unateness where the
# slow one does not; each corner keeps its own arcs.
suppress_message STA 1111

# Liberty of one corner (SS, TT or FF) in every Vt flavour, with the SRAM's
# typical view, which the SDC derates by 10% at both corners.
proc corner_libraries {corner} {
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $::library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $::library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $::library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $::library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $::library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend files $::library_dir/fakeram_256x128.lib
  return $files
}

# Timing corners: slow for setup, fast for hold, each named as signoff names it
proc read_corners {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# One corner alone, for the hand-off views and the own checks
proc read_corner {corner} {
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }
}

# Wire parasitics before extraction. The clock wires take M5's figures, since
# the platform's clock estimate (51 ohm/um) is more than twice the layer's.
proc set_backend_rc {} {
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5

  # The platform leaves M8 and M9 without resistance, which stops the grid
  # analysis (PSM-0021); these are the extraction rules' figures.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# Constraints of one mode, with the tree's real arrivals once it is built
proc read_constraints {mode tree_built} {
  set ::clock_tree_built $tree_built
  source [expr {$mode eq "func" ? $::sdc_func : $::sdc_shift}]
}

proc stage_database {variable default} {
  if {[info exists ::env($variable)]} {
    return $::env($variable)
  }
  return $default
}

# Setup at SS and hold at FF, as one line each for the run records
proc report_stage_timing {stage} {
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  puts [format "STAGE %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" \
          $stage [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
  report_checks -path_delay max -group_path_count 3 -format end
  report_checks -path_delay min -group_path_count 3 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -digits 1
  report_design_area
}

# Delay buffers, and clock buffers that drive only registers, go to their
# loads' centroid when it lies more than limit um away. The builder's other
# buffers stay where it put them: moving those that drive clock gates and
# SRAMs too raised the latest arrival by 36 ps, since a gate's whole branch
# then waits on the slower edge at its clock input. A chain of delay buffers
# needs one pass a link, since each buffer's centroid is the next one's place.
proc is_clock_buffer {inst} {
  set name [$inst getName]
  return [expr {[string match clkbuf_* $name] || [string match clock_delay_* $name]}]
}

proc move_clock_buffers_to_loads {stage limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  for {set pass 1} {$pass <= 8} {incr pass} {
    set moved_now 0
    foreach inst [$block getInsts] {
      if {![is_clock_buffer $inst]} continue
      set name [$inst getName]
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set sum_x 0
      set sum_y 0
      set loads 0
      set registers 0
      foreach pin [[$output getNet] getITerms] {
        set load [$pin getInst]
        if {$load eq $inst} continue
        # The pin, not the cell's corner: an SRAM's corner lies 84 um from its clock pin.
        lassign [$pin getAvgXY] found x y
        if {!$found} {
          lassign [$load getLocation] x y
        }
        incr sum_x $x
        incr sum_y $y
        incr loads
        set master [$load getMaster]
        if {![is_clock_buffer $load] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
          incr registers
        }
      }
      if {!$loads || ($registers < $loads && ![string match clock_delay_* $name])} continue
      lassign [$inst getLocation] x y
      set to_x [expr {$sum_x / $loads}]
      set to_y [expr {$sum_y / $loads}]
      set distance [expr {(abs($to_x - $x) + abs($to_y - $y)) / double($dbu)}]
      if {$distance > $limit} {
        puts [format "%s: clock buffer %s moved %.1f um to its %d loads" $stage $name $distance $loads]
        $inst setLocation $to_x $to_y
        $inst setPlacementStatus PLACED
        incr moved_now
      }
    }
    incr moved $moved_now
    if {!$moved_now} break
  }
  puts "$stage: $moved clock buffers moved to their loads"
  return $moved
}
