# Last timing touches on the routed database by threshold voltage alone
#
# Every full reroute of the ECO stage moves setup and hold by some picoseconds
# either way: on the layout of 3c93687 the repair's +5.0 ps setup became
# -8.6 ps on the new wires, and on the next ECO hold ended at -3.1 ps on a scan
# input behind an LVT register. A cell and its LVT, RVT and SLVT variants share
# one footprint and the same pin shapes in the kit, so a swap changes no wire.
# This stage:
#   - recovers power: registers go from LVT to RVT and SLVT data cells to LVT
#     where their paths have the slack for it;
#   - for each endpoint below the hold goal at FF, slows the cells of its data
#     path one step at a time (SLVT to LVT to RVT), launch register included,
#     and keeps a swap only if that endpoint gains and setup at SS stays above
#     its goal (or no worse than it was, when it was below);
#   - for each endpoint below the setup goal at SS, speeds its capture
#     register, launch register and path cells one step (RVT to LVT to SLVT),
#     and keeps a swap only if that endpoint gains and hold stays above its
#     goal (or no worse than it was);
#   - stops if any cell was added, took another footprint or lost a wire.
# Swaps go through replace_cell, which keeps the wires; the resizer's own
# threshold voltage pass (repair_timing -sequence vt_swap) left the nets of the
# cells that it swapped unrouted.
source flow/backend_setup.tcl

read_db [stage_database ECO_VT_INPUT $build_dir/eco_hold.odb]
keep_synchronizers 1
read_corners {SS FF}
set_backend_rc
# The eco_hold stage's extraction of these very wires. Extracting here would
# drop the router's patches from the database that this stage writes: on the
# first run that did, sign-off's DRC found 32,952 V1 enclosure and 2,442 M3
# corner spacing markers.
set spef [stage_database ECO_VT_SPEF $build_dir/eco_hold.spef]
if {![file exists $spef]} {
  error "eco_vt: no $spef from the eco_hold stage"
}
foreach corner {SS FF} {
  read_spef -corner $corner $spef
}
read_constraints func 1
report_stage_timing eco_vt_before

# Goals above zero
# Sign-off extracts and times the layout on its own, and read hold 0.4 ps
# below this stage's figure on the layout of release 1.0 (+4.13 against
# +4.5 ps at FF), setup 0.007 ps above it. The goals keep the final figures
# above the release targets (setup 0.0 ps at SS, hold +4.1 ps at FF) by that
# offset and about a picosecond more, whatever the reroute left.
set goal_ps(max) 1.0
set goal_ps(min) 5.5
foreach kind {max min} {
  set goal($kind) [sta::time_ui_sta $goal_ps($kind)]
}

set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}
set wired [wired_nets]

# The variant of a cell one step slower (dir -1) or faster (dir 1), or ""
proc vt_step {master dir} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem vt]} {
    return ""
  }
  set order {R L SL}
  set next [expr {[lsearch $order $vt] + $dir}]
  if {$next < 0 || $next >= [llength $order]} {
    return ""
  }
  set name $stem[lindex $order $next]
  if {[[ord::get_db] findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}

# The same for an instance; none for a dont_touch one (the synchronizer stages)
proc swap_target {inst dir} {
  if {[$inst isDoNotTouch]} {
    return ""
  }
  return [vt_step [[$inst getMaster] getName] $dir]
}

# The cells of a path's data part (timer instances), endpoint first, launch
# register last. Objects, not names: names hold brackets that a search reads
# as a pattern.
proc data_cells {path_end} {
  set cells {}
  set names {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[lsearch -exact $names $name] < 0} {
      lappend names $name
      lappend cells $inst
    }
    if {[string match */CLK [get_full_name $pin]]} {
      break
    }
  }
  # the endpoint's own register is judged apart
  return [lrange $cells 1 end]
}

proc endpoint_slack {pin kind} {
  set ends [find_timing_paths -path_delay $kind -to $pin -group_path_count 1]
  if {![llength $ends]} {
    error "eco_vt: no $kind path to [get_full_name $pin]"
  }
  return [[lindex $ends 0] slack]
}

proc try_swap {cell dir pin kind other} {
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  set new [swap_target $inst $dir]
  if {$new eq ""} {
    return 0
  }
  set before [endpoint_slack $pin $kind]
  set other_before [sta::worst_slack_cmd $other]
  replace_cell $cell $new
  set after [endpoint_slack $pin $kind]
  set other_after [sta::worst_slack_cmd $other]
  if {$after > $before && $other_after >= min($::goal($other), $other_before)} {
    puts [format "eco_vt: %s %s -> %s, %s slack at %s %.1f -> %.1f ps" [get_full_name $cell] $old $new \
            $kind [get_full_name $pin] [sta::time_sta_ui $before] [sta::time_sta_ui $after]]
    return 1
  }
  replace_cell $cell $old
  return 0
}

# Endpoints and their cells are taken before any swap: a swap clears the
# timer's paths, and a path object kept across one crashed the session.
proc misses {kind} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 200 -endpoint_path_count 1 -slack_max $::goal_ps($kind)] {
    set pin [$path_end pin]
    set cells [data_cells $path_end]
    if {$kind eq "max"} {
      set cells [concat [list [$pin instance]] [lreverse $cells]]
    }
    lappend found [list $pin $cells]
  }
  return $found
}

# Pins over their slew limit at SS
proc slew_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      set cell [string range $name 0 [expr {[string last / $name] - 1}]]
      set port [string range $name [expr {[string last / $name] + 1}] end]
      set pin [get_pins -quiet [string map {/ \\/ [ \\[ ] \\]} $cell]/$port]
      if {![llength $pin]} {
        error "eco_vt: slew report names $name, which the timer cannot find"
      }
      lappend pins $pin
    }
  }
  return $pins
}

# Power recovery by threshold voltage
# On the workload, sign-off's power by instance (record clean_0f76dc8) gives
# the LVT registers 4.11 mW of internal power and the SLVT data cells most of
# the standard cells' 0.36 mW of leakage at TT, and most registers and SLVT
# cells sit on paths with tens of picoseconds to spare. Two passes swap cells
# one step slower in the same footprint: first each LVT register to RVT and
# each SLVT data cell to LVT, then each LVT data cell to RVT. A cell is taken
# when every pin of it keeps at least the setup floor plus recover_step_ps at
# SS and the hold floor at FF; a pass swaps all its cells at once. Then, round
# by round, each endpoint that fell below a floor gets back its swapped cells:
# those of its worst path's data part, of that path's nets' loads and of the
# clock leaves of its launch and capture registers for the first
# recover_path_rounds rounds, and its whole fan-in cone after that (a wide
# cone, such as a lane's min and max compare, shows one path a round). An
# endpoint counts as fallen when it ends more than recover_tolerance_ps below
# its floor, or below its slack before the pass where that was lower; a pin
# that goes over its slew limit gets back the swapped cells on its net. The
# clock network (clock buffers, clock gates and the cells on the clock's way
# to them) keeps its cells. A pass whose rounds end with an endpoint still
# fallen takes back every swap it made.
set recover_floor_ps(max) 20.0
set recover_floor_ps(min) 10.0
set recover_step_ps 20.0
set recover_path_rounds 3
set recover_tolerance_ps 0.5
foreach kind {max min} {
  set recover_floor($kind) [sta::time_ui_sta $recover_floor_ps($kind)]
}
set recover_tolerance [sta::time_ui_sta $recover_tolerance_ps]

# A database instance's name as the timer writes it: the database escapes the
# slashes and brackets of the flat netlist's names
proc timer_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# Cells on the clock's way: from every register's clock net up to the pin
proc clock_network_cells {} {
  set cells {}
  set seen {}
  foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[dict exists $seen [$net getName]]} break
      dict set seen [$net getName] 1
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      dict set cells [timer_name $inst] 1
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set input CLK
      } elseif {[string match BUF* $master] || [string match INV* $master]} {
        set input A
      } else {
        break
      }
      set net [[$inst findITerm $input] getNet]
    }
  }
  return $cells
}

# The slower variant that a pass gives a cell, or ""
proc recover_target {pass master} {
  if {[string match ICG* $master]} {
    return ""
  }
  set register [regexp {^(SDFH|DFFH)} $master]
  if {$pass == 1 && $register && [string match *_ASAP7_75t_L $master]} {
    return [vt_step $master -1]
  }
  if {$pass == 1 && !$register && [string match *_ASAP7_75t_SL $master]} {
    return [vt_step $master -1]
  }
  if {$pass == 2 && !$register && [string match *_ASAP7_75t_L $master]} {
    return [vt_step $master -1]
  }
  return ""
}

# Endpoints below a floor: name -> {slack path_end}
proc below_floor {kind} {
  set slacks {}
  foreach path_end [find_timing_paths -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $::recover_floor_ps($kind)] {
    dict set slacks [get_full_name [$path_end pin]] [list [$path_end slack] $path_end]
  }
  return $slacks
}

proc slew_violator_names {} {
  set names {}
  foreach pin [slew_violators] {
    set name [get_full_name $pin]
    lappend names $name
    set ::slew_pins($name) $pin
  }
  return $names
}

# A swapped cell back to its old master
proc recover_undo {name} {
  if {![dict exists $::recover_old $name]} {
    return 0
  }
  lassign [dict get $::recover_old $name] cell old
  replace_cell $cell $old
  dict unset ::recover_old $name
  return 1
}

# The cells of an endpoint's fan-in cone, launch registers included
proc recover_cone_cells {pin} {
  return [lmap cell [get_fanin -to $pin -flat -only_cells] {get_full_name $cell}]
}

# The cells of a path's data part from the endpoint back to the launch
# register, the loads of its nets, and the registers on the launch and
# capture registers' clock leaves (whose clock pins load the leaf)
proc recover_path_cells {path_end} {
  set names {}
  set registers {}
  foreach pin [[$path_end path] pins] {
    set inst [$pin instance]
    lappend names [get_full_name $inst]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || [$db_pin getInst] eq "NULL"} continue
    if {[string match */CLK [get_full_name $pin]]} {
      lappend registers [$db_pin getInst]
      break
    }
    if {![llength $registers]} {
      lappend registers [$db_pin getInst]
    }
    set net [$db_pin getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      lappend names [timer_name [$iterm getInst]]
    }
  }
  foreach register $registers {
    set clock [$register findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
      lappend names [timer_name [$iterm getInst]]
    }
  }
  return [lsort -unique $names]
}

# One pass; returns the number of cells that it leaves swapped
proc recover_pass {pass clock_cells} {
  set candidates {}
  foreach cell [sta::network_leaf_instances] {
    if {[dict exists $clock_cells [get_full_name $cell]]} continue
    if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
    set old [get_property $cell ref_name]
    set new [recover_target $pass $old]
    if {$new eq ""} continue
    set ok 1
    foreach pin [get_pins -of_objects $cell] {
      set setup [get_property $pin slack_max]
      set hold [get_property $pin slack_min]
      if {($setup ne "INF" && $setup < $::recover_floor_ps(max) + $::recover_step_ps) ||
          ($hold ne "INF" && $hold < $::recover_floor_ps(min))} {
        set ok 0
        break
      }
    }
    if {$ok} {
      lappend candidates [list $cell $old $new]
    }
  }

  foreach kind {max min} {
    set before($kind) {}
    dict for {name entry} [below_floor $kind] {
      dict set before($kind) $name [lindex $entry 0]
    }
  }
  set slew_before [slew_violator_names]

  set ::recover_old {}
  foreach entry $candidates {
    lassign $entry cell old new
    replace_cell $cell $new
    dict set ::recover_old [get_full_name $cell] [list $cell $old]
  }
  puts [format "eco_vt: power recovery pass %d swapped %d cells" $pass [dict size $::recover_old]]

  set rounds [expr {$::recover_path_rounds + 3}]
  for {set round 1} {$round <= $rounds} {incr round} {
    # every path is read before any cell goes back, since a swap clears the
    # timer's paths
    set bad 0
    set names {}
    foreach kind {max min} {
      dict for {name entry} [below_floor $kind] {
        lassign $entry slack path_end
        if {$slack >= $::recover_floor($kind) - $::recover_tolerance} continue
        if {[dict exists $before($kind) $name] && $slack >= [dict get $before($kind) $name] - $::recover_tolerance} continue
        incr bad
        lappend names {*}[recover_path_cells $path_end]
        if {$round > $::recover_path_rounds} {
          lappend names {*}[recover_cone_cells [$path_end pin]]
        }
      }
    }
    foreach name [slew_violator_names] {
      if {[lsearch -exact $slew_before $name] >= 0} continue
      incr bad
      foreach load [get_pins -of_objects [get_nets -of_objects $::slew_pins($name)]] {
        lappend names [get_full_name [get_cells -of_objects $load]]
      }
    }
    set undone 0
    foreach name [lsort -unique $names] {
      incr undone [recover_undo $name]
    }
    puts [format "eco_vt: power recovery pass %d round %d, %d endpoints or pins fallen, %d cells swapped back" \
            $pass $round $bad $undone]
    if {!$bad} {
      return [dict size $::recover_old]
    }
    if {!$undone} break
  }
  puts "eco_vt: power recovery pass $pass left endpoints fallen; every swap of it is taken back"
  foreach name [dict keys $::recover_old] {
    recover_undo $name
  }
  return 0
}

set clock_cells [clock_network_cells]
puts "eco_vt: power recovery keeps the [dict size $clock_cells] cells of the clock network"
set recovered 0
foreach pass {1 2} {
  incr recovered [recover_pass $pass $clock_cells]
}
puts "eco_vt: power recovery keeps $recovered swaps"
report_stage_timing eco_vt_recovered

set swaps 0
# Hold first, so that the setup pass below guards what it gained
foreach {kind dir other} {min -1 max max 1 min} {
  foreach round {1 2} {
    foreach miss [misses $kind] {
      lassign $miss pin cells
      foreach cell $cells {
        if {[endpoint_slack $pin $kind] >= $goal($kind)} break
        incr swaps [try_swap $cell $dir $pin $kind $other]
      }
    }
  }
}

# Hold by the clocks
# A scan link with no cell between QN and SI has only its launch register to
# slow, and the reroute can still leave it short (-16.8 ps at FF on the layout
# of 0f310f8, -7.1 ps after its launch register went to RVT). For each endpoint
# still below the hold goal, the clock cell that drives its launch register is
# slowed one step at a time. That delays every register on the leaf, so a
# swap is kept only if the endpoint gains, no other endpoint falls below the
# hold goal that was not there before, and setup stays above its goal (or no
# worse than it was).
proc hold_short_endpoints {} {
  set names {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 -slack_max $::goal_ps(min)] {
    lappend names [get_full_name [$path_end pin]]
  }
  return $names
}

proc launch_clock_cell {path_end} {
  foreach pin [[$path_end path] pins] {
    if {[string match */CLK [get_full_name $pin]]} {
      set register [sta::sta_to_db_inst [$pin instance]]
      set driver [[[$register findITerm CLK] getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        return ""
      }
      return [get_cells -quiet [[$driver getInst] getName]]
    }
  }
  return ""
}

# One clock cell one step slower (dir -1) or faster (dir 1) for a hold
# endpoint whose slack was before: kept (1) if the endpoint gains, no other
# endpoint falls below the hold goal that was not there before, and setup stays
# above its goal (or no worse than it was); else taken back (0). -1 where the
# cell has no such variant.
proc try_clock_swap {cell dir pin before} {
  set inst [sta::sta_to_db_inst $cell]
  set old [[$inst getMaster] getName]
  set new [swap_target $inst $dir]
  if {$new eq ""} {
    return -1
  }
  set short_before [hold_short_endpoints]
  set setup_before [sta::worst_slack_cmd max]
  replace_cell $cell $new
  set after [endpoint_slack $pin min]
  set added {}
  foreach name [hold_short_endpoints] {
    if {[lsearch -exact $short_before $name] < 0} {
      lappend added $name
    }
  }
  if {$after > $before && ![llength $added] && [sta::worst_slack_cmd max] >= min($::goal(max), $setup_before)} {
    puts [format "eco_vt: clock cell %s %s -> %s, min slack at %s %.1f -> %.1f ps" [get_full_name $cell] $old $new \
            [get_full_name $pin] [sta::time_sta_ui $before] [sta::time_sta_ui $after]]
    return 1
  }
  replace_cell $cell $old
  return 0
}

foreach miss [misses min] {
  set pin [lindex $miss 0]
  for {set step 1} {$step <= 2} {incr step} {
    set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
    set before [[lindex $ends 0] slack]
    if {$before >= $goal(min)} break
    set cell [launch_clock_cell [lindex $ends 0]]
    if {$cell eq ""} break
    if {[try_clock_swap $cell -1 $pin $before] != 1} break
    incr swaps
  }
}

# Then the capture register's clock, one cell at a time from its leaf up to
# the trunk, one step faster where a faster variant exists (the clock gates
# are LVT under an SLVT tree), under the same guards.
proc capture_clock_cells {pin} {
  set cells {}
  set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match clock_trunk_* [$inst getName]]} break
    lappend cells [get_cells -quiet [$inst getName]]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]] getNet]
  }
  return $cells
}

foreach miss [misses min] {
  set pin [lindex $miss 0]
  foreach cell [capture_clock_cells $pin] {
    set before [endpoint_slack $pin min]
    if {$before >= $goal(min)} break
    if {[try_clock_swap $cell 1 $pin $before] == 1} {
      incr swaps
    }
  }
}

# Slew: the driver of each pin over its limit at SS, one step faster at a
# time, kept if the pin's slew falls and neither setup nor hold gets worse
# than it was (or than zero). On the layout of a0436d2 three pins ended
# between 0.322 and 0.341 ns against 0.32 after the ECO's reroute.
foreach pin [slew_violators] {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
  foreach step {1 2} {
    set inst [sta::sta_to_db_inst $cell]
    set old [[$inst getMaster] getName]
    set new [swap_target $inst 1]
    if {$new eq ""} break
    set before [get_property $pin slew_max]
    set setup_before [sta::worst_slack_cmd max]
    set hold_before [sta::worst_slack_cmd min]
    replace_cell $cell $new
    set after [get_property $pin slew_max]
    if {$after < $before && [sta::worst_slack_cmd max] >= min($goal(max), $setup_before) \
          && [sta::worst_slack_cmd min] >= min($goal(min), $hold_before)} {
      puts [format "eco_vt: %s %s -> %s, slew at %s %.1f -> %.1f ps" [get_full_name $cell] $old $new \
              [get_full_name $pin] $before $after]
      incr swaps
    } else {
      replace_cell $cell $old
      break
    }
  }
}
report_check_types -max_slew -max_capacitance -violators

# No wire may change
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    error "eco_vt: a cell was added: $name"
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_cell
  regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_cell
  if {$old_cell ne $new_cell} {
    error "eco_vt: $name changed from $old to $new"
  }
}
if {[dict size $masters] != [llength [$block getInsts]]} {
  error "eco_vt: the cell count changed"
}
if {[wired_nets] != $wired} {
  error "eco_vt: [expr {$wired - [wired_nets]}] nets lost their wires"
}
puts "eco_vt: $swaps cells took another threshold voltage; $wired nets keep their wires"
write_db $build_dir/eco_vt.odb
report_stage_timing eco_vt
