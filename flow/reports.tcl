# Macoma-RAST placement reports: region density, units, Vt share, timing

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

proc centre_in {inst box} {
  lassign $box x0 y0 x1 y1
  set bbox [$inst getBBox]
  set x [um [expr {([$bbox xMin] + [$bbox xMax]) / 2}]]
  set y [um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
  expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

proc overlap {box x0 y0 x1 y1} {
  lassign $box bx0 by0 bx1 by1
  expr {max(0.0, min($bx1, $x1) - max($bx0, $x0)) * max(0.0, min($by1, $y1) - max($by0, $y0))}
}

# Density of each planned region: standard cells whose centre lies in it, over
# its area less SRAMs and hard blockages. Review finding R13 asks for it after
# global placement. The peak is the densest band of 40 rows (10.8 um) across
# the region, so that cells packed into one end of a channel show.
proc density_report {file} {
  set block [ord::get_db_block]
  set plan [[odb::dbStringProperty_find $block macoma_plan] getValue]
  set out [open $file w]
  puts $out [format "%-36s %8s %8s %10s %10s %8s %8s" region x0 x1 cells_um2 free_um2 density peak]
  set regions [dict create]
  dict for {name box} $plan {
    dict lappend regions $box $name
  }
  dict for {box names} $regions {
    set free [overlap $box {*}$box]
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} continue
      set bbox [$blockage getBBox]
      set free [expr {$free - [overlap $box [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]}]
    }
    lassign $box bx0 by0 bx1 by1
    set band 10.8
    set bands [expr {max(1, int(ceil(($by1 - $by0) / $band)))}]
    set band_used [lrepeat $bands 0.0]
    set used 0.0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
      if {[centre_in $inst $box]} {
        set used [expr {$used + [cell_area $inst]}]
        set bbox [$inst getBBox]
        set k [expr {min($bands - 1, int(([um [expr {([$bbox yMin] + [$bbox yMax]) / 2}]] - $by0) / $band))}]
        lset band_used $k [expr {[lindex $band_used $k] + [cell_area $inst]}]
      }
    }
    set peak 0.0
    for {set k 0} {$k < $bands} {incr k} {
      set ky0 [expr {$by0 + $k * $band}]
      set ky1 [expr {min($by1, $ky0 + $band)}]
      set band_box [list $bx0 $ky0 $bx1 $ky1]
      set band_free [overlap $band_box {*}$band_box]
      foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set bbox [$blockage getBBox]
        set band_free [expr {$band_free - [overlap $band_box [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]}]
      }
      if {$band_free > 1.0} {
        set peak [expr {max($peak, [lindex $band_used $k] / $band_free)}]
      }
    }
    set label [expr {[lindex $names 0] in {entry setup lanes update control} ? [lindex $names 0] : "channel of [join [lmap name $names {lindex [split $name /] end}] {, }]"}]
    puts $out [format "%-36s %8.2f %8.2f %10.1f %10.1f %7.1f%% %7.1f%%" $label [lindex $box 0] [lindex $box 2] $used $free \
      [expr {$free > 0 ? 100.0 * $used / $free : 0.0}] [expr {100.0 * $peak}]]
  }
  close $out
}

# Cells, area and Vt share by unit; repair and port buffers stand at the top level.
proc unit_report {file} {
  set block [ord::get_db_block]
  set units [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set parts [split [inst_path $inst] /]
    set unit [expr {[llength $parts] == 1 ? "(top and repair)" : [lindex $parts 0]}]
    set vt [lindex [split [$master getName] _] end]
    dict lappend units $unit [list [cell_area $inst] $vt]
    dict lappend units total [list [cell_area $inst] $vt]
  }
  set out [open $file w]
  puts $out [format "%-20s %8s %10s %6s %6s %6s" unit cells area_um2 LVT% RVT% SLVT%]
  foreach unit [lsort [dict keys $units]] {
    set cells [dict get $units $unit]
    set area 0.0
    set count [dict create L 0 R 0 SL 0]
    foreach cell $cells {
      lassign $cell cell_area vt
      set area [expr {$area + $cell_area}]
      dict incr count $vt
    }
    set n [llength $cells]
    puts $out [format "%-20s %8d %10.1f %6.1f %6.1f %6.1f" $unit $n $area \
      [expr {100.0 * [dict get $count L] / $n}] [expr {100.0 * [dict get $count R] / $n}] [expr {100.0 * [dict get $count SL] / $n}]]
  }
  close $out
}

# Utilization as the floorplan counts it: standard cells, taps and SRAMs over the core
proc utilization {} {
  set block [ord::get_db_block]
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [cell_area $inst]}]
  }
  set core [$block getCoreArea]
  expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}
}

proc report_place {dir} {
  density_report $dir/place_density.txt
  unit_report $dir/place_units.txt

  sta::redirect_file_begin $dir/place_check_setup.txt
  check_setup -verbose
  sta::redirect_file_end
  sta::redirect_file_begin $dir/place_paths.txt
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
  sta::redirect_file_end

  # Worst endpoints of each unit, for the RTL owners
  foreach unit {u_setup u_coef_buffer u_walker g_lane u_hiz u_registers u_apb_bridge} {
    group_path -name $unit -to [get_cells $unit*/*]
  }
  set out [open $dir/place_worst_by_unit.txt w]
  puts $out [format "%-14s %9s %7s  %s" unit slack_ps levels "startpoint -> endpoint"]
  foreach unit {u_setup u_coef_buffer u_walker g_lane u_hiz u_registers u_apb_bridge} {
    foreach path_end [find_timing_paths -path_group $unit -group_path_count 1 -sort_by_slack] {
      set levels -1
      foreach point [get_property $path_end points] {
        if {[get_property [get_property $point pin] direction] eq "output"} {
          incr levels
        }
      }
      puts $out [format "%-14s %9.1f %7d  %s -> %s" $unit [get_property $path_end slack] $levels \
        [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  close $out
  sta::redirect_file_begin $dir/place_paths_by_unit.txt
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end
  report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
  sta::redirect_file_end
  sta::redirect_file_begin $dir/place_hold_paths.txt
  report_checks -path_delay min -group_path_count 5 -digits 1
  sta::redirect_file_end

  set core [[ord::get_db_block] getCoreArea]
  set die [[ord::get_db_block] getDieArea]
  set out [open $dir/place_summary.txt w]
  puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  puts $out [format "utilization_pct %.2f" [utilization]]
  puts $out [format "core_um %.3f x %.3f" [um [$core dx]] [um [$core dy]]]
  puts $out [format "die_um %.3f x %.3f" [um [$die dx]] [um [$die dy]]]
  close $out
  puts [exec cat $dir/place_summary.txt $dir/place_density.txt $dir/place_units.txt $dir/place_worst_by_unit.txt]
}
