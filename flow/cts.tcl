# Clock tree: a trunk along the strip with taps about 50 um apart, local trees below the taps, then repair at SS and FF
source flow/backend_setup.tcl

read_db [stage_database CTS_INPUT $out_dir/place.odb]
keep_synchronizers 0
file delete -force $build_dir/scan_chains.txt
read_corners {SS FF}
set_backend_rc
read_constraints func 0
set_dont_use $dont_use

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2.0 / $units}]
set clock_net [[$block findBTerm clk] getNet]

# SRAM clock pins
# They leave the net before the tree is built, or the builder gives them a
# macro tree of their own, and are hung on their slice registers' branches after.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins $pin
    $pin disconnect
  }
}

# Trunk
# A binary tree laid flat along the centre line: the root beside the clk pin
# drives the middle of the strip, and each level below halves the stretch, so
# the eight taps stand 46 um apart with equal wire and buffers above each.
# Places over an SRAM move to its nearest edge, into a channel.
set trunk_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set trunk_levels 4
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($units) - 2.0}] [expr {[$box yMin] / double($units)}] \
                              [expr {[$box xMax] / double($units) + 2.0}] [expr {[$box yMax] / double($units)}]]
  }
}

proc free_x {x y} {
  foreach box $::macro_boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      return [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  return $x
}

# A buffer and its output net share a name in Verilog's scope, so the buffer takes a suffix.
proc place_trunk_buffer {name x y} {
  set inst [odb::dbInst_create $::block $::trunk_master ${name}_buffer]
  $inst setLocation [expr {round(([free_x $x $y] - 0.6) * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc connect_trunk {inst input output} {
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
}

# Each driver is {net, left edge, width} of the stretch of strip that it serves.
set root [place_trunk_buffer clock_trunk_root [expr {$core_left + 2.0}] $core_middle]
set root_net [odb::dbNet_create $block clock_trunk_root]
$root_net setSigType CLOCK
set trunk_nets [list $root_net]
set drivers [list [list $root_net $core_left [expr {$core_right - $core_left}]]]
for {set level 1} {$level <= $trunk_levels} {incr level} {
  set next {}
  foreach driver $drivers {
    lassign $driver input_net left width
    if {$level == 1} {
      set children [list [list $left $width]]
    } else {
      set half [expr {$width / 2.0}]
      set children [list [list $left $half] [list [expr {$left + $half}] $half]]
    }
    foreach child $children {
      lassign $child child_left child_width
      set name clock_trunk_${level}_[llength $next]
      set inst [place_trunk_buffer $name [expr {$child_left + $child_width / 2.0}] $core_middle]
      set output_net [odb::dbNet_create $block $name]
      $output_net setSigType CLOCK
      connect_trunk $inst $input_net $output_net
      lappend next [list $output_net $child_left $child_width]
    }
  }
  set drivers $next
  if {$level < $trunk_levels} {
    foreach driver $drivers { lappend trunk_nets [lindex $driver 0] }
  }
}

# Sinks to taps
# Every flop and clock gate on clk moves to the tap nearest along the strip.
set tap_nets {}
set tap_places {}
foreach driver $drivers {
  lassign $driver net left width
  lappend tap_nets $net
  lappend tap_places [list $net [expr {$left + $width / 2.0}]]
}
foreach pin [$clock_net getITerms] {
  set x [expr {[lindex [$pin getAvgXY] 1] / double($units)}]
  set nearest ""
  set distance 1e9
  foreach tap $tap_places {
    lassign $tap net tap_x
    if {abs($x - $tap_x) < $distance} {
      set distance [expr {abs($x - $tap_x)}]
      set nearest $net
    }
  }
  $pin disconnect
  $pin connect $nearest
}
connect_trunk $root $clock_net $root_net
foreach net $trunk_nets { lappend trunk_names [$net getName] }
puts "clock trunk: [llength $tap_nets] taps, nets $trunk_names"

# Local trees
# Every clock buffer is SLVT. Cells are four fifths of the insertion delay,
# and with SLVT buffers the tree stage's balancing target fell from 554.9 to
# 483.1 ps. The balancing delay buffers are SLVT too, so that the whole tree
# scales alike from SS to FF: LVT delay buffers under an SLVT tree raised the
# median hold skew of gated functional paths at FF from 24.9 to 33.3 ps.
# The builder gets the tap nets and every gated net by name, so the trunk is
# left as it is. Gated branches are not balanced against free ones this way,
# which the skew balancing below makes up for. The builder's own rule on the
# root nets stays off, because repair on a tree that has it can stop with
# ODB-0445; the trunk gets its rule below.
set tree_roots [concat [lmap net $tap_nets {$net getName}] [[[$block findBTerm apb_pclk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_roots [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    dict set trunk_places [$inst getName] [$inst getLocation]
  }
}
clock_tree_synthesis -clk_nets [join $tree_roots " "] \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# The builder moves some trunk buffers (a tap over the control channel went
# 46 um east, beside its neighbour); they go back to their places.
dict for {name place} $trunk_places {
  set inst [$block findInst $name]
  if {[$inst getLocation] ne $place} {
    puts "clock trunk: $name back from [$inst getLocation] to $place"
    $inst setLocation {*}$place
  }
}
estimate_parasitics -placement
report_cts

# Builder's buffers to their loads
# The builder places a branch's buffer at the branch point of its own tree,
# which for a small cluster can lie 30 to 67 um from the registers it drives.
move_clock_buffers_to_loads cts 20.0
estimate_parasitics -placement

# SRAM clock pins onto the register tree
# Each SRAM runs on the free clock above the gate that clocks most of the
# registers capturing its read data (the bank's write gate); hung below it, the
# SRAMs missed every read outside a write, and gate-level runs and equivalence
# failed on the first routed netlist. An SRAM needs 55 ps of input hold at
# every corner, and at the gate's input it arrived with its input registers,
# which took 493 hold buffers on 321 SRAM inputs (a 57 ps path, 16 ps short at
# FF with the uncertainty and the repair margin). So each SRAM goes up the tree
# from there by as many stages as its inputs' hold at FF lacks against the
# repair's margin and a little more, judged by the stages' own arrivals, and
# at most to its tap. This comes before skew balancing, which then counts the
# SRAMs' wires on the nets they join. Input setup at SS must keep
# sram_setup_floor, and the read path gains what the clock leads by.
set sram_hold_goal 12.0
set sram_setup_floor 100.0

proc clock_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  set master [[[$driver getInst] getMaster] getName]
  if {[string match BUF* $master] || [string match ICG* $master]} {
    return $driver
  }
  return NULL
}

proc gate_above {net} {
  # The clock input net of the topmost clock gate between net and the root, or NULL
  set gate NULL
  while {[set driver [clock_driver $net]] ne "NULL"} {
    set inst [$driver getInst]
    set is_gate [string match ICG* [[$inst getMaster] getName]]
    set net [[$inst findITerm [expr {$is_gate ? "CLK" : "A"}]] getNet]
    if {$is_gate} {
      set gate $net
    }
  }
  return $gate
}

proc sram_input_slack {inst kind} {
  set inputs [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"]
  set ends [find_timing_paths -path_delay $kind -to $inputs -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "clock: no $kind path to the inputs of [$inst getName]"
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# Early arrival at the pin that drives a clock net, at FF
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_min_rise
}

# First at the gate's input
set sram_targets {}
foreach pin $sram_pins {
  set inst [$pin getInst]
  set leaves {}
  foreach endpoint [get_fanout -from [get_pins [$inst getName]/rd_out*] -flat -endpoints_only] {
    set clock_pin [[sta::sta_to_db_inst [$endpoint instance]] findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      dict incr leaves [[$clock_pin getNet] getName]
    }
  }
  if {![dict size $leaves]} {
    error "[$inst getName]: no register captures its read data"
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set gate [gate_above [$block findNet $leaf]]
  if {$gate ne "NULL"} {
    set target $gate
  } else {
    set driver [[$block findNet $leaf] getFirstOutput]
    set target [[[$driver getInst] findITerm A] getNet]
  }
  $pin connect $target
  if {[gate_above $target] ne "NULL"} {
    error "clock: [$inst getName] would be clocked behind a clock gate on [$target getName]"
  }
  lappend sram_targets [list $pin $target $leaf]
}
estimate_parasitics -placement

# Then up the tree by what each one's input hold lacks
set moved_srams {}
foreach entry $sram_targets {
  lassign $entry pin target leaf
  set inst [$pin getInst]
  set short [expr {$sram_hold_goal - [sram_input_slack $inst min]}]
  set start [net_arrival $target]
  set steps 0
  while {$short > 0 && $start - [net_arrival $target] < $short} {
    set driver [clock_driver $target]
    if {$driver eq "NULL" || [string match clock_trunk_* [[$driver getInst] getName]]} break
    set target [[[$driver getInst] findITerm A] getNet]
    incr steps
  }
  if {$steps} {
    $pin disconnect
    $pin connect $target
  }
  lappend moved_srams [list $inst $target $steps $leaf]
}
estimate_parasitics -placement
foreach entry $moved_srams {
  lassign $entry inst target steps leaf
  set setup [sram_input_slack $inst max]
  puts [format "clock: %s on %s, %d stages above the gate's input, input hold %.1f ps at FF, input setup %.1f ps at SS; leaf %s" \
          [$inst getName] [$target getName] $steps [sram_input_slack $inst min] $setup $leaf]
  if {$setup < $sram_setup_floor} {
    error "clock: [$inst getName] keeps only $setup ps of input setup at SS"
  }
}

write_db $build_dir/cts_tree.odb

# Skew balancing
# The builder does not balance the gated branches against the free ones, so
# we add delay from the top down: a clock net whose registers all arrive more
# than 20 ps before the latest register of the first tree gets a chain of
# buffers, one for each 30 ps short and four at most a round, and a net that
# holds late registers is searched further down. The target stays that of the
# first tree, so a chain that overshoots does not drag the rest. insert_buffer
# puts a chain at the root of its net, so each round moves it to the loads
# before the arrivals are measured again.
# A chain for a whole subtree goes in front of the clock gate's or the
# buffer's input that drives it, so that each of its buffers drives one pin
# and can be a BUFx4: in sign-off's power by instance on the workload, the
# 176 BUFx12 delay buffers of record clean_0f76dc8 took 1.21 mW, a quarter of
# the clock power. Only a chain at a tap net's root, whose first buffer
# drives the whole net, starts with a BUFx12.
proc clock_children {net} {
  set children {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set child [[$inst findITerm $output] getNet]
      if {$child ne "NULL"} {
        lappend children $child
      }
    }
  }
  return $children
}

proc latest_below {net} {
  set name [$net getName]
  if {[info exists ::latest($name)]} {
    return $::latest($name)
  }
  set latest -1e9
  foreach pin [$net getITerms] {
    set key [$pin getId]
    if {[info exists ::arrival($key)]} {
      set latest [expr {max($latest, $::arrival($key))}]
    }
  }
  foreach child [clock_children $net] {
    set latest [expr {max($latest, [latest_below $child])}]
  }
  set ::latest($name) $latest
  return $latest
}

proc delay_count {net target step} {
  set latest [latest_below $net]
  if {$latest < -1e8} {
    return 0
  }
  set short [expr {$target - $latest}]
  if {$short <= 20.0} {
    return 0
  }
  return [expr {min(4, max(1, int($short / $step)))}]
}

proc insert_delay {net count load_pins} {
  for {set i 0} {$i < $count} {incr i} {
    incr ::delay_index
    if {[llength $load_pins]} {
      set load [sta::sta_to_db_pin [lindex $load_pins 0]]
      insert_buffer -net [$net getName] -load_pins $load_pins -buffer_cell $::delay_master \
        -buffer_name clock_delay_$::delay_index -net_name clock_delay_net_$::delay_index
      # With a single load pin the resizer appends a number to the names that
      # it is given, so the new buffer is found as the load's driver. The
      # flow up to 0f76dc8 looked it up by the name given, missed it, and put
      # the rest of 24 chains at the root of the gate's parent net, where they
      # delayed its late branches too.
      set buffer [[[$load getNet] getFirstOutput] getInst]
      if {![string match clock_delay_* [$buffer getName]]} {
        error "cts: the delay buffer before [[$load getInst] getName] is [$buffer getName]"
      }
      set load_pins [get_pins [$buffer getName]/A]
    } else {
      # the first buffer at a net's root drives all its loads
      insert_buffer -net [$net getName] -buffer_cell [expr {$i ? $::delay_master : $::delay_root_master}] \
        -buffer_name clock_delay_$::delay_index -net_name clock_delay_net_$::delay_index
    }
  }
}

# A clock gate whose registers are all early is delayed at its clock input as
# a whole, so that its flops keep sharing their clock path down to the leaves
# and its enable is timed against the same clock; one that holds late
# registers is searched further down, as any other net. A clock buffer whose
# registers are all early is delayed at its input in the same way.
proc delay_net {net target step} {
  set count [delay_count $net $target $step]
  if {$count} {
    insert_delay $net $count {}
    return $count
  }
  set added 0
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign {CLK GCLK} input output
    } elseif {[string match BUF* $master]} {
      lassign {A Y} input output
    } else {
      continue
    }
    set child [[$inst findITerm $output] getNet]
    if {$child eq "NULL"} continue
    set count [delay_count $child $target $step]
    if {$count} {
      insert_delay $net $count [get_pins [$inst getName]/$input]
      incr added $count
    } else {
      incr added [delay_net $child $target $step]
    }
  }
  return $added
}

set delay_master BUFx4_ASAP7_75t_SL
set delay_root_master BUFx12_ASAP7_75t_SL
set delay_index 0
set target -1e9
for {set round 1} {$round <= 4} {incr round} {
  array unset arrival
  array unset latest
  foreach pin [all_registers -clock_pins -clock clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    set time [get_property $pin arrival_max_rise]
    set arrival([[$inst findITerm CLK] getId]) $time
    if {$round == 1} {
      set target [expr {max($target, $time)}]
    }
  }
  set added 0
  foreach net $tap_nets {
    incr added [delay_net $net $target 30.0]
  }
  puts [format "clock balance round %d: target %.1f ps, %d delay buffers added" $round $target $added]
  if {!$added} break
  move_clock_buffers_to_loads cts 20.0
  estimate_parasitics -placement
}

foreach pin $sram_pins {
  set inst [$pin getInst]
  puts [format "clock: %s after balancing, input hold %.1f ps at FF, input setup %.1f ps at SS" \
          [$inst getName] [sram_input_slack $inst min] [sram_input_slack $inst max]]
}

# Scan chains by clock branch, before hold repair sees their links
source flow/scan_restitch.tcl
keep_synchronizers 1
estimate_parasitics -placement

# Trunk wires at double spacing on M6 and M7
# The width stays single: these layers allow only the widths of their width
# table (0.032, then 0.16 um and up), and 0.064 um broke M7.W.3 on wrong-way jogs.
create_ndr -name clock_trunk -width {M6 0.032 M7 0.032} -spacing {M6 0.064 M7 0.064}
foreach net $trunk_names {
  assign_ndr -ndr clock_trunk -net $net
}

# Repair with the tree's arrivals
# The constraints go in after the parasitics, because the SDC picks its
# reference register for the port budgets from the arrivals it sees then.
estimate_parasitics -placement
read_constraints func 1
report_stage_timing cts_before_repair
write_db $build_dir/cts_balanced.odb
repair_design

# Setup repair waits for global route. Here, with the tree's arrivals, it
# printed no iteration in 11 minutes on the placement of f5916e7 (74 ps short,
# the worst endpoint a clock gate's enable), as on the first full placement.
# Hold repair that runs out of buffers (RSZ-0060) leaves the rest to the next stage.
if {[catch {repair_hold -hold_margin 10 -max_buffer_percent 20} message]} {
  puts "hold repair stopped: $message"
}
detailed_placement
if {[move_clock_buffers_to_loads cts 20.0]} {
  detailed_placement
}
check_placement -verbose
estimate_parasitics -placement
report_stage_timing cts

write_db $build_dir/cts.odb
