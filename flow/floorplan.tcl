# Macoma-RAST floorplan: outline, SRAM array, unit regions, pins and taps
source flow/common.tcl
read_views
read_verilog $out_dir/synth.v
link_design $design
read_sdc $sdc_func
set block [ord::get_db_block]
set db [ord::get_db]

# Area to place
# Standard cells are counted with their scan twins, since scan.tcl swaps every
# DFFHQN for the SDFH of the same drive and Vt before placement.
set cell_area 0.0
set scan_growth 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
    set sram_area [expr {$sram_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
  }
}
if {[llength $srams] != 8} {
  error "floorplan: expected 8 SRAMs, found [llength $srams]"
}

# Core and die
# Taps: the tap cells stand twice the tap distance apart in each row, and each
# row has two endcaps in each of its seven segments across the SRAM array. The die is 4:1 with the core inset by
# core_margin, so (4 h - 2 m) (h - 2 m) = core area gives the die height h.
set tap [$db findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set sram_width [um [[[lindex $srams 0] getMaster] getWidth]]
set sram_height [um [[[lindex $srams 0] getMaster] getHeight]]
set estimate [expr {($cell_area + $scan_growth + $sram_area) / $target_utilization}]
set rows [expr {sqrt($estimate / $aspect_ratio) / $row_height}]
set taps [expr {$rows * (sqrt($estimate * $aspect_ratio) / (2 * $tap_distance) + 14)}]
set core_area [expr {($cell_area + $scan_growth + $sram_area + $taps * $tap_area) / $target_utilization}]
set m $core_margin
set die_height [expr {(10 * $m + sqrt(100 * $m * $m - 16 * (4 * $m * $m - $core_area))) / 8}]
set core_height [expr {max($min_core_height, round(($die_height - 2 * $m) / $row_height) * $row_height)}]
set die_height [expr {$core_height + 2 * $m}]
set core_width [expr {round(($aspect_ratio * $die_height - 2 * $m) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $m}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, SRAMs %.1f um2, taps %.0f (%.1f um2)" \
  $cell_area $scan_growth $sram_area $taps [expr {$taps * $tap_area}]]
puts [format "floorplan: this netlist would size the core %.3f x %.3f um" $core_width $core_height]

# The outline was frozen at RTL freeze (die 442.80 x 110.70 um). A later
# netlist is placed inside it at the utilization it gives, and the sizing above
# is only printed.
set core_width 436.320
set core_height 104.220
set die_height [expr {$core_height + 2 * $m}]
set die_width [expr {$core_width + 2 * $m}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Units
# Each region gathers the cells under some top-level instances (unit_of). The
# HiZ cache is split further below into its bank slices, its control and the
# update input registers.
set unit_area [dict create entry 0.0 setup 0.0 lanes 0.0 array 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  dict set unit_area [unit_of [inst_path $inst]] \
    [expr {[dict get $unit_area [unit_of [inst_path $inst]]] + [um [$master getWidth]] * [um [$master getHeight]]}]
}

# West to east: entry, setup, walker and lanes, bank array, update column.
# The array's width is set by the SRAMs and channels; the rest of the strip is
# shared by the other three regions in proportion to their cell area, so that
# they fill to about the same density.
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]
set array_width [expr {8 * $sram_width + 4 * $pair_channel + $control_channel}]
set array_x0 [expr {$core_x1 - $update_column - $array_width}]
set array_x0 [expr {floor(($array_x0 - $core_x0) / $site_width) * $site_width + $core_x0}]
set front_area [expr {[dict get $unit_area entry] + [dict get $unit_area setup] + [dict get $unit_area lanes]}]
set x $core_x0
set plan {}
foreach unit {entry setup lanes} {
  set width [expr {($array_x0 - $core_x0) * [dict get $unit_area $unit] / $front_area}]
  set x_end [expr {$unit eq "lanes" ? $array_x0 : round(($x + $width - $core_x0) / $site_width) * $site_width + $core_x0}]
  dict set plan $unit [list $x $core_y0 $x_end $core_y1]
  puts [format "floorplan: %-6s %7.1f um2  x %7.2f .. %7.2f (%5.1f um)" $unit [dict get $unit_area $unit] $x $x_end [expr {$x_end - $x}]]
  set x $x_end
}
dict set plan update [list [expr {$core_x1 - $update_column}] $core_y0 $core_x1 $core_y1]

# SRAM array
# Banks in index order, west to east, in four mirrored pairs (MY, channel, R0)
# so that both macros' pins face the channel that holds their slices. SRAMs
# sit flush with the north edge, on the 48 nm M4 pitch so their pins land on tracks.
proc slice_of {sram srams} {
  set parts [split [inst_path $sram] /]
  for {set depth 1} {$depth < [llength $parts]} {incr depth} {
    set prefix [join [lrange $parts 0 [expr {$depth - 1}]] /]
    set shared 0
    foreach other $srams {
      if {[string first $prefix/ [inst_path $other]] == 0} {
        incr shared
      }
    }
    if {$shared == 1} {
      return $prefix
    }
  }
  error "floorplan: no slice of its own for [inst_path $sram]"
}

set banks {}
foreach sram $srams {
  set slice [slice_of $sram $srams]
  regexp {(\d+)\D*$} $slice -> index
  lappend banks [list $index $slice $sram]
}
set banks [lsort -integer -index 0 $banks]

set sram_y [expr {floor(($core_y1 - $sram_height) / 0.048) * 0.048}]
set x $array_x0
set slices {}
foreach {west east} $banks pair {0 1 2 3} {
  set sram [lindex $west 2]
  $sram setOrient MY
  $sram setLocation [dbu $x] [dbu $sram_y]
  $sram setPlacementStatus FIRM
  set x [expr {$x + $sram_width}]
  set channel [list $x $core_y0 [expr {$x + $pair_channel}] $core_y1]
  dict set plan [lindex $west 1] $channel
  dict set plan [lindex $east 1] $channel
  lappend slices [lindex $west 1] [lindex $east 1]
  set x [expr {$x + $pair_channel}]
  set sram [lindex $east 2]
  $sram setOrient R0
  $sram setLocation [dbu $x] [dbu $sram_y]
  $sram setPlacementStatus FIRM
  set x [expr {$x + $sram_width}]
  if {$pair == 1} {
    dict set plan control [list $x $core_y0 [expr {$x + $control_channel}] $core_y1]
    set x [expr {$x + $control_channel}]
  }
}

# Keep-outs around each SRAM, clipped to the core
foreach sram $srams {
  set box [$sram getBBox]
  create_blockage -region [list \
    [expr {max($core_x0, [um [$box xMin]] - $sram_halo)}] [expr {max($core_y0, [um [$box yMin]] - $sram_halo)}] \
    [expr {min($core_x1, [um [$box xMax]] + $sram_halo)}] [expr {min($core_y1, [um [$box yMax]] + $sram_halo)}]]
}

# Placement guides
# Only where the data flow needs a place that connectivity alone would not give:
# both bank slices of a pair in the channel between their SRAMs, the HiZ control
# in the control channel, and the update input registers in a column at the
# east edge, in front of their pins. The rest follows from the pins and the
# SRAMs. global_place.tcl gathers the members into their regions after global
# placement. The regions are inclusive, so that repair and hold buffers can
# still go into the channels next to the SRAM pins.
proc guide {name box insts} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
  foreach inst $insts {
    $region addInst $inst
  }
  puts [format "floorplan: guide %-10s %6d cells  x %7.2f .. %7.2f" $name [llength $insts] $x0 $x1]
}

# The update input registers are the first flops behind the update pins.
proc first_flops {nets depth} {
  set flops {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match *DFF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      } elseif {$depth > 0} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend flops {*}[first_flops [list [$output getNet]] [expr {$depth - 1}]]
          }
        }
      }
    }
  }
  return $flops
}

set update_nets {}
foreach port [get_ports {upd_valid upd_data[*]}] {
  lappend update_nets [[$block findBTerm [get_full_name $port]] getNet]
}
set update_registers [lsort -unique [first_flops $update_nets 3]]

set members [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set path [inst_path $inst]
  if {[unit_of $path] ne "array" || $inst in $update_registers} continue
  set owner control
  foreach slice $slices {
    if {[string first $slice/ $path] == 0} {
      set owner channel[expr {[lsearch -exact $slices $slice] / 2}]
    }
  }
  dict lappend members $owner $inst
}
for {set pair 0} {$pair < 4} {incr pair} {
  guide channel$pair [dict get $plan [lindex $slices [expr {2 * $pair}]]] [dict get $members channel$pair]
}
guide control [dict get $plan control] [dict get $members control]
guide update [dict get $plan update] $update_registers

# The plan travels with the database, for the placement report.
odb::dbStringProperty_create $block macoma_plan $plan

# Pins
# Every pin goes where the pin order files put it, since the neighbours line
# their own pins up with those files.
set placed {}
foreach row [read_pin_order $pin_files] {
  dict with row {
    if {[$block findBTerm $pin] eq "NULL"} {
      error "floorplan: pin order row $pin names no port"
    }
    switch $edge {
      north { set location [list $offset [expr {$die_height - $depth / 2}]]; set size [list $width $depth] }
      south { set location [list $offset [expr {$depth / 2}]]; set size [list $width $depth] }
      east  { set location [list [expr {$die_width - $depth / 2}] $offset]; set size [list $depth $width] }
      west  { set location [list [expr {$depth / 2}] $offset]; set size [list $depth $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size
    lappend placed $pin
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} {
    error "floorplan: port [$bterm getName] has no row in the pin order"
  }
}
puts "floorplan: [llength $placed] pins placed from $pin_files"

# Taps, with rows cut around the SRAMs
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

report_design_area
save_stage floorplan
