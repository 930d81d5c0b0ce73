# Holds a placed Macoma-RAST database (or DEF) and the flow's settings to the floorplan and scan targets
# A DEF carries no floorplan plan, so it fails the pin regions.
#   FLOOR_DB=build/flow/place.odb FLOOR_SETTINGS=flow/settings.tcl openroad -exit scripts/check_floorplan.tcl
source flow/common.tcl
foreach name {FLOOR_DB FLOOR_SETTINGS} {
  if {![info exists ::env($name)]} {
    puts "check_floorplan: FAIL, $name is not set"
    exit 1
  }
}
source $::env(FLOOR_SETTINGS)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
if {[file extension $::env(FLOOR_DB)] eq ".def"} {
  read_def $::env(FLOOR_DB)
} else {
  read_db $::env(FLOOR_DB)
}
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "check_floorplan: FAIL $message"
  incr failures
}

proc pass {message} {
  puts "check_floorplan: ok   $message"
}

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

set core [box_um [$block getCoreArea]]
set die [box_um [$block getDieArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
lassign $die die_x0 die_y0 die_x1 die_y1

# Utilization: standard cells, taps and SRAMs over the core
set used 0.0
set srams {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill is not utilization; on the final layout it took the figure to 97%
  if {[$master getType] eq "CORE_SPACER"} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend srams $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
lassign $utilization_tolerance below above
set target [expr {100.0 * $target_utilization}]
# The outline's 54% is set for the frozen netlist as placed (specification,
# Floorplan). On a later database (FLOOR_UTILIZATION=report) the figure is
# printed and not judged: the clock tree and hold repair add cells to it.
if {[info exists ::env(FLOOR_UTILIZATION)] && $::env(FLOOR_UTILIZATION) eq "report"} {
  puts [format "check_floorplan: utilization %.2f%% (reported, not judged: the target holds for the placed netlist)" $utilization]
} elseif {$utilization < $target - $below || $utilization > $target + $above} {
  fail [format "utilization %.2f%% outside %.1f%% .. %.1f%%" $utilization [expr {$target - $below}] [expr {$target + $above}]]
} else {
  pass [format "utilization %.2f%% within %.1f%% .. %.1f%%" $utilization [expr {$target - $below}] [expr {$target + $above}]]
}
set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
if {abs($aspect - $aspect_ratio) > 0.01 * $aspect_ratio || $core_y1 - $core_y0 < $min_core_height} {
  fail [format "outline %.3f x %.3f um (aspect %.3f), core %.3f um tall" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect [expr {$core_y1 - $core_y0}]]
} else {
  pass [format "outline %.3f x %.3f um, aspect %.3f, core %.3f um tall" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect [expr {$core_y1 - $core_y0}]]
}

# SRAMs: orientation, inside the core, flush north, no overlap, fixed
if {[llength $srams] != 8} {
  fail "[llength $srams] SRAMs, expected 8"
}
set sram_boxes {}
foreach sram $srams {
  set name [inst_path $sram]
  lassign [box_um [$sram getBBox]] x0 y0 x1 y1
  if {[$sram getOrient] ni $sram_orientations} {
    fail "SRAM $name has orientation [$sram getOrient], allowed $sram_orientations"
  }
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    fail "SRAM $name lies outside the core"
  }
  if {$core_y1 - $y1 > 0.1} {
    fail [format "SRAM %s stands %.3f um below the north edge of the core" $name [expr {$core_y1 - $y1}]]
  }
  if {[$sram getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "SRAM $name is [$sram getPlacementStatus], not fixed"
  }
  foreach {other box} $sram_boxes {
    lassign $box ox0 oy0 ox1 oy1
    if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
      fail "SRAMs $name and $other overlap"
    }
  }
  lappend sram_boxes $name [list $x0 $y0 $x1 $y1]
}
pass "SRAMs checked: [llength $srams], orientations [lsort -unique [lmap sram $srams {$sram getOrient}]]"

# Keep-outs: a hard blockage covers each SRAM and its halo. No cell overlaps an
# SRAM, and once the cells are legalized (every one on the site grid of a row)
# none lies in a keep-out either. Global placement (FLOOR_STAGE=global_place)
# leaves some cells on the SRAMs for legalization to move out, so there they
# are counted and not judged.
set global_place [expr {[info exists ::env(FLOOR_STAGE)] && $::env(FLOOR_STAGE) eq "global_place"}]
if {[info exists ::env(FLOOR_STAGE)] && !$global_place} {
  fail "FLOOR_STAGE is $::env(FLOOR_STAGE), not global_place"
}
set legal 1
foreach inst $cells {
  lassign [$inst getLocation] x y
  if {($x - [dbu $core_x0]) % [dbu $site_width] || ($y - [dbu $core_y0]) % [dbu $row_height]} {
    set legal 0
    break
  }
}
set unlegalized 0
foreach {name box} $sram_boxes {
  lassign $box x0 y0 x1 y1
  set want [list [expr {max($core_x0, $x0 - $sram_halo)}] [expr {max($core_y0, $y0 - $sram_halo)}] \
    [expr {min($core_x1, $x1 + $sram_halo)}] [expr {min($core_y1, $y1 + $sram_halo)}]]
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    lassign [box_um [$blockage getBBox]] bx0 by0 bx1 by1
    if {$bx0 <= [lindex $want 0] + 0.001 && $by0 <= [lindex $want 1] + 0.001 &&
        $bx1 >= [lindex $want 2] - 0.001 && $by1 >= [lindex $want 3] - 0.001} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "SRAM $name has no keep-out of $sram_halo um"
  }
  lassign [expr {$legal ? $want : $box}] hx0 hy0 hx1 hy1
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] cx0 cy0 cx1 cy1
    if {$cx0 < $hx1 - 0.001 && $hx0 < $cx1 - 0.001 && $cy0 < $hy1 - 0.001 && $hy0 < $cy1 - 0.001} {
      if {$global_place} {
        incr unlegalized
        continue
      }
      fail "cell [inst_path $inst] lies in [expr {$legal ? "the keep-out of" : ""}] SRAM $name"
      break
    }
  }
}
if {$global_place} {
  pass "keep-outs of $sram_halo um around the SRAMs; $unlegalized cells on an SRAM before legalization (counted, not judged)"
} else {
  pass "keep-outs of $sram_halo um around the SRAMs[expr {$legal ? {, no cell inside} : {, no cell on an SRAM (not yet legalized)}}]"
}

# Pins: every port of a group on its side and layer, clk at the middle of the west edge
proc side_of {box} {
  global die_x0 die_y0 die_x1 die_y1
  lassign $box x0 y0 x1 y1
  if {abs($x0 - $die_x0) < 0.001} { return west }
  if {abs($x1 - $die_x1) < 0.001} { return east }
  if {abs($y1 - $die_y1) < 0.001} { return north }
  if {abs($y0 - $die_y0) < 0.001} { return south }
  return inside
}

set grouped {}
foreach {group spec} $pin_groups {
  set wrong 0
  set count 0
  foreach pattern [dict get $spec ports] {
    foreach bterm [$block getBTerms] {
      if {![string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} continue
      incr count
      lappend grouped [$bterm getName]
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set side [side_of [box_um $box]]
          set layer [[$box getTechLayer] getName]
          if {$side ne [dict get $spec side] || $layer ne [dict get $spec layer]} {
            if {$wrong < 3} {
              fail "pin [$bterm getName] of group $group on the $side edge, $layer; wanted [dict get $spec side], [dict get $spec layer]"
            }
            incr wrong
          }
        }
      }
    }
  }
  if {$count == 0} {
    fail "pin group $group matches no port"
  } elseif {$wrong == 0} {
    pass "pin group $group: $count pins on the [dict get $spec side] edge, [dict get $spec layer]"
  } else {
    fail "pin group $group: $wrong of $count pins misplaced"
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $grouped} {
    fail "port [$bterm getName] belongs to no pin group"
  }
}
set clock_pin [lindex [[$block findBTerm clk] getBPins] 0]
lassign [box_um [$clock_pin getBBox]] - cy0 - cy1
set middle [expr {($die_y0 + $die_y1) / 2}]
if {abs(($cy0 + $cy1) / 2 - $middle) > 1.0} {
  fail [format "clk at y %.2f um, the middle of the west edge is %.2f" [expr {($cy0 + $cy1) / 2}] $middle]
} else {
  pass [format "clk at the middle of the west edge (%.2f um)" [expr {($cy0 + $cy1) / 2}]]
}

# Pins on their written places: layer, edge and offset of each row's pin centre,
# and a row for every port
set rows [read_pin_order $pin_files]
set written {}
set off 0
foreach row $rows {
  dict with row {
    lappend written $pin
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL"} {
      fail "pin order row $pin names no port"
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      fail "pin $pin has [llength $boxes] shapes, its row one"
      incr off
      continue
    }
    set box [lindex $boxes 0]
    lassign [box_um $box] x0 y0 x1 y1
    set side [side_of [list $x0 $y0 $x1 $y1]]
    set at [expr {$side in {north south} ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    set placed_layer [[$box getTechLayer] getName]
    if {$side ne $edge || $placed_layer ne $layer || abs($at - $offset) > 0.001} {
      fail [format "pin %s off its row: %s edge at %.3f um on %s, written %s edge at %.3f um on %s" \
        $pin $side $at $placed_layer $edge $offset $layer]
      incr off
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $written} {
    fail "port [$bterm getName] has no row in the pin order"
    incr off
  }
}
if {$off == 0} {
  pass "pins: all [llength $rows] on their written edge, layer and offset ([join $pin_files {, }])"
}

# Pin regions
# The pin order generator has the regions as typed numbers, so the check takes
# them from the placed design and fails once the two disagree. Setup's span is
# the plan that the floorplan stored with the database, and the tile group's
# channel lies between the fourth and fifth SRAMs from the west.
set plan_property [odb::dbStringProperty_find $block macoma_plan]
set sram_x0 [lsort -real [lmap {name box} $sram_boxes {lindex $box 0}]]
set sram_x1 [lsort -real [lmap {name box} $sram_boxes {lindex $box 2}]]
if {$plan_property eq "NULL"} {
  fail "pin regions: the database carries no floorplan plan (macoma_plan)"
} elseif {[llength $sram_x0] != 8} {
  fail "pin regions: the control channel needs eight SRAMs, the database has [llength $sram_x0]"
} else {
  lassign [dict get [$plan_property getValue] setup] setup_x0 - setup_x1 -
  set regions [dict create \
    triangle    [list $setup_x0 [expr {$setup_x0 + 50.0}] "setup's west 50 um"] \
    coefficient [list [expr {$setup_x1 - 60.0}] $setup_x1 "setup's east 60 um"] \
    tile        [list [lindex $sram_x1 3] [lindex $sram_x0 4] "the control channel"] \
    update      [list [expr {$middle - 10.0}] [expr {$middle + 10.0}] "10 um either side of the middle"]]
  dict for {group region} $regions {
    lassign $region low high name
    set along [expr {[dict get $pin_groups $group side] in {north south} ? "x" : "y"}]
    set count 0
    set outside 0
    foreach pattern [dict get $pin_groups $group ports] {
      foreach bterm [$block getBTerms] {
        if {![string match [string map {[ \\[ ] \\]} $pattern] [$bterm getName]]} continue
        incr count
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            lassign [box_um $box] x0 y0 x1 y1
            lassign [expr {$along eq "x" ? [list $x0 $x1] : [list $y0 $y1]}] from to
            if {$from < $low - 0.001 || $to > $high + 0.001} {
              if {$outside < 3} {
                fail [format "pin %s of group %s at %s %.3f .. %.3f um, outside %s" [$bterm getName] $group $along $from $to $name]
              }
              incr outside
            }
          }
        }
      }
    }
    set span [format "%s %.3f .. %.3f um (%s)" $along $low $high $name]
    if {$count == 0} {
      fail "pin group $group matches no port"
    } elseif {$outside} {
      fail "pin group $group: $outside of $count pins outside $span"
    } else {
      pass "pin group $group: $count pins within $span"
    }
  }
}

# Routing layers: signals within the settings' layers, supplies on the rails and M8/M9
set tech [[ord::get_db] getTech]
set top_signal [$tech findLayer $max_signal_layer]
lassign $signal_layers low high
if {[[$tech findLayer $high] getRoutingLevel] > [$top_signal getRoutingLevel]} {
  fail "signal routing reaches $high, above $max_signal_layer"
}
if {[lsort $supply_layers] ne {M8 M9}} {
  fail "supply layers $supply_layers, expected M8 and M9"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ni $supply_layers} {
        fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set misplaced 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [[$box getTechLayer] getName]
        if {$layer in [concat $rail_layers $supply_layers]} continue
        if {[$box getWireShapeType] eq "DRCFILL" && [um [expr {max([$box getDX], [$box getDY])}]] <= $m9_width} continue
        incr misplaced
      }
    }
  }
}
if {$misplaced} {
  fail "$misplaced supply wires outside $rail_layers and $supply_layers"
} else {
  pass "routing layers: signals $low to $high, supplies on $rail_layers and $supply_layers"
}

# Scan chains: scan_in[i] to scan_out[i] through SI and QN, one clock each,
# every scan flop once, and a synchronizer's first stage followed by its second
set flops [dict create]
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
# The scan flops and ports that a net reaches, through buffers
proc scan_loads {net} {
  set flops {}
  set ports [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      lappend flops $inst
    } elseif {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      lassign [scan_loads [[$inst findITerm Y] getNet]] more more_ports
      lappend flops {*}$more
      lappend ports {*}$more_ports
    }
  }
  list $flops $ports
}

set chained 0
for {set index 0} {$index <= $core_chains} {incr index} {
  set want [expr {$index < $core_chains ? "clk" : "apb_pclk"}]
  set scan_in [$block findBTerm scan_in\[$index\]]
  set scan_out [$block findBTerm scan_out\[$index\]]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $index has no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set previous ""
  set broken 0
  while {1} {
    lassign [scan_loads $net] next ports
    if {[llength $next] == 0 && "scan_out\[$index\]" in $ports} break
    if {[llength $next] != 1} {
      fail "chain $index: [llength $next] scan inputs after $length flops, at net [$net getName]"
      set broken 1
      break
    }
    if {![dict exists $flops [$next getName]] || [dict get $flops [$next getName]]} {
      fail "chain $index meets [inst_path $next] a second time"
      set broken 1
      break
    }
    dict set flops [$next getName] 1
    set clock [clock_root [$next findITerm CLK]]
    if {$clock ne $want} {
      fail "chain $index on $want holds [inst_path $next] on $clock"
    }
    if {[regexp {^(.*)/stage2_reg$} [inst_path $next] -> prefix] && $previous ne "$prefix/stage1_reg"} {
      fail "chain $index: [inst_path $next] does not follow its first stage"
    }
    set previous [inst_path $next]
    incr length
    set net [[$next findITerm QN] getNet]
  }
  if {!$broken && [string match */stage1_reg $previous]} {
    fail "chain $index ends on the synchronizer stage $previous"
  }
  incr chained $length
  puts "check_floorplan:      chain $index on $want: $length flops"
}
set loose [llength [lsearch -all [dict values $flops] 0]]
if {$loose} {
  fail "$loose scan flops on no chain"
} else {
  pass "scan: [expr {$core_chains + 1}] chains hold all $chained scan flops"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures findings)"
  exit 1
}
puts "check_floorplan: PASS"
