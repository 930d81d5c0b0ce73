# Scan chains stitched again by clock branch, sourced by the tree stage after skew balancing
#
# Global placement stitched the chains before the tree existed, so neighbouring
# flops of a chain often sat behind different clock gates, and each such link
# needed hold buffers for the derated clock path that the two flops do not
# share. Here every core chain keeps its band and its turn back to the west
# edge, but within each tap's stretch of a half band it follows the built tree
# depth first: all flops of one branch, leaf by leaf, before the next branch.
# The chain list is written from the stitched database, as this stage's output.
#
# RESTITCH_DRY_RUN=1 reports the old and new orders without changing anything.

set restitch_dry_run [expr {[info exists ::env(RESTITCH_DRY_RUN)] && $::env(RESTITCH_DRY_RUN)}]
set restitch_list $build_dir/scan_chains.txt
file delete -force $restitch_list

proc restitch_um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  list [restitch_um [expr {([$box xMin] + [$box xMax]) / 2}]] [restitch_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match HB* $master]}
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

# Clock nets from the trunk tap down to the flop's leaf
proc clock_path {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set path [linsert $path 0 [$net getName]]
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return $path
    }
    set cell [$driver getInst]
    if {[string match clock_trunk_* [$cell getName]]} {
      return $path
    }
    set master [[$cell getMaster] getName]
    set net [[$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  error "restitch: no clock root above [$inst getName]"
}

# The clock port above a flop
proc clock_root_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    set net [[$cell findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
  }
  error "restitch: no clock port above [$inst getName]"
}

# The branch of a flop: its topmost clock gate, or its leaf net when none
proc clock_branch {inst} {
  set net [[$inst findITerm CLK] getNet]
  set branch [$net getName]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {[string match clock_trunk_* [$cell getName]]} break
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set branch [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } else {
      set net [[$cell findITerm A] getNet]
    }
  }
  return $branch
}

# Loads of a net, through repeaters
proc loads_through_repeaters {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[is_repeater $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend loads {*}[loads_through_repeaters $output]
      }
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [is_repeater [$pin getInst]]} {
      set output [[[$pin getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $port]} {
        return 1
      }
    }
  }
  return 0
}

# A chain as stitched: the flops from scan_in[index] to scan_out[index]
proc trace_chain {index} {
  set block [ord::get_db_block]
  set port_out "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set order {}
  while {1} {
    set next {}
    foreach pin [loads_through_repeaters $net] {
      if {[$pin getMTerm] ne "NULL" && [[$pin getMTerm] getName] eq "SI" && [is_scan_flop [$pin getInst]]} {
        lappend next [$pin getInst]
      }
    }
    if {[llength $next] > 1} {
      error "restitch: chain $index forks after [llength $order] flops"
    }
    if {[llength $next] == 0} {
      if {![reaches_port $net $port_out]} {
        error "restitch: chain $index ends after [llength $order] flops without reaching $port_out"
      }
      return $order
    }
    set flop [lindex $next 0]
    lappend order $flop
    if {[llength $order] > 100000} {
      error "restitch: chain $index loops"
    }
    set net [[$flop findITerm QN] getNet]
  }
}

# The pin that takes the chain's last QN towards scan_out: the port itself, or
# the input of the first repeater on the way
proc scan_out_entry {index last} {
  set block [ord::get_db_block]
  set port_out "scan_out\[$index\]"
  set net [[$last findITerm QN] getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port_out} {
      return [list bterm $bterm]
    }
  }
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [is_repeater [$pin getInst]]} {
      set output [[[$pin getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $port_out]} {
        return [list iterm $pin]
      }
    }
  }
  error "restitch: no way from [$last getName] to $port_out"
}

# Depth-first order over the clock paths. Among the children of a clock net
# the chain goes on with the one nearest its last flop, and takes the flops of
# one leaf by position.
proc tree_order {flops depth direction} {
  if {[llength $flops] <= 1} {
    return $flops
  }
  set groups [dict create]
  foreach flop $flops {
    set path [lindex $flop 3]
    set key [expr {$depth < [llength $path] ? [lindex $path $depth] : "*direct"}]
    dict lappend groups $key $flop
  }
  if {[dict size $groups] == 1 && ![dict exists $groups "*direct"]} {
    return [tree_order $flops [expr {$depth + 1}] $direction]
  }
  set groups_left {}
  dict for {key members} $groups {
    set low 1e9
    set high -1e9
    foreach flop $members {
      set low [expr {min($low, [lindex $flop 1])}]
      set high [expr {max($high, [lindex $flop 1])}]
    }
    lappend groups_left [list $key $low $high $members]
  }

  # Next group: the one with an end nearest the chain's last flop, then the
  # one further along the direction of travel
  set order {}
  while {[llength $groups_left]} {
    set best -1
    set best_cost 1e18
    set at 0
    foreach group $groups_left {
      lassign $group key low high
      set cost [expr {min(abs($low - $::restitch_position), abs($high - $::restitch_position)) + 1e-3 * $direction * ($low + $high)}]
      if {$cost < $best_cost} {
        set best $at
        set best_cost $cost
      }
      incr at
    }
    lassign [lindex $groups_left $best] key low high members
    set groups_left [lreplace $groups_left $best $best]
    if {$key eq "*direct"} {
      # A leaf is taken from its end nearer the chain's last flop.
      set members [lsort -real -index 1 $members]
      if {abs($high - $::restitch_position) < abs($low - $::restitch_position)} {
        set members [lreverse $members]
      }
      lappend order {*}$members
      set ::restitch_position [lindex $members end 1]
    } else {
      lappend order {*}[tree_order $members [expr {$depth + 1}] $direction]
    }
  }
  return $order
}

# Chain figures: length of the links as Manhattan distance between pins, and
# links by how much clock path their two flops share
proc chain_figures {label chains} {
  set block [ord::get_db_block]
  set wire 0.0
  set same_leaf 0
  set same_branch 0
  set other_branch 0
  foreach chain $chains {
    lassign $chain index flops
    set box [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBBox]
    set previous [list [restitch_um [$box xMin]] [restitch_um [$box yMin]]]
    set previous_flop ""
    foreach flop $flops {
      set place [restitch_center $flop]
      set link [expr {abs([lindex $place 0] - [lindex $previous 0]) + abs([lindex $place 1] - [lindex $previous 1])}]
      set wire [expr {$wire + $link}]
      if {$previous_flop ne ""} {
        if {[[[$previous_flop findITerm CLK] getNet] getName] eq [[[$flop findITerm CLK] getNet] getName]} {
          incr same_leaf
          set ::wire_class(leaf) [expr {[info exists ::wire_class(leaf)] ? $::wire_class(leaf) + $link : $link}]
        } elseif {[clock_branch $previous_flop] eq [clock_branch $flop]} {
          incr same_branch
          set ::wire_class(branch) [expr {[info exists ::wire_class(branch)] ? $::wire_class(branch) + $link : $link}]
        } else {
          incr other_branch
          set ::wire_class(other) [expr {[info exists ::wire_class(other)] ? $::wire_class(other) + $link : $link}]
        }
      }
      set previous $place
      set previous_flop $flop
    }
    set box [[lindex [[$block findBTerm "scan_out\[$index\]"] getBPins] 0] getBBox]
    set wire [expr {$wire + abs([restitch_um [$box xMin]] - [lindex $previous 0]) + abs([restitch_um [$box yMin]] - [lindex $previous 1])}]
  }
  puts [format "restitch: %s links %d on one leaf, %d within one branch, %d between branches; %.0f um of chain" \
          $label $same_leaf $same_branch $other_branch $wire]
  foreach class {leaf branch other} {
    if {![info exists ::wire_class($class)]} {
      set ::wire_class($class) 0.0
    }
  }
  puts [format "restitch: %s chain by link: %.0f um on one leaf, %.0f um within one branch, %.0f um between branches" \
          $label $::wire_class(leaf) $::wire_class(branch) $::wire_class(other)]
  array unset ::wire_class
}

# Present chains
set restitch_block [ord::get_db_block]
set restitch_chains [expr {$core_chains + 1}]
set old_chains {}
for {set index 0} {$index < $restitch_chains} {incr index} {
  lappend old_chains [list $index [trace_chain $index]]
}
chain_figures before [lrange $old_chains 0 end-1]

# Core flops; a synchronizer's second stage travels with its first
set core_flops {}
set follower [dict create]
set second_stages [dict create]
foreach chain [lrange $old_chains 0 end-1] {
  foreach flop [lindex $chain 1] {
    set name [string map {\\ {}} [$flop getName]]
    if {[regexp {^(.*)/stage2_reg$} $name -> prefix]} {
      dict set second_stages $prefix $flop
    }
  }
}
foreach chain [lrange $old_chains 0 end-1] {
  foreach flop [lindex $chain 1] {
    set name [string map {\\ {}} [$flop getName]]
    if {[regexp {^(.*)/stage2_reg$} $name]} continue
    if {[regexp {^(.*)/stage1_reg$} $name -> prefix] && [dict exists $second_stages $prefix]} {
      dict set follower [$flop getName] [dict get $second_stages $prefix]
    }
    lassign [restitch_center $flop] x y
    lappend core_flops [list $flop $x $y [clock_path $flop]]
  }
}
set total 0
foreach flop $core_flops {
  incr total [expr {[dict exists $follower [[lindex $flop 0] getName]] ? 2 : 1}]
}

# Bands of equal length, lowest first, as global placement drew them
set core_flops [lsort -real -index 2 $core_flops]
set bands {}
set band {}
set length 0
set band_index 0
foreach flop $core_flops {
  lappend band $flop
  incr length [expr {[dict exists $follower [[lindex $flop 0] getName]] ? 2 : 1}]
  if {$length >= ($band_index + 1) * $total / $core_chains && $band_index < $core_chains - 1} {
    lappend bands $band
    set band {}
    incr band_index
  }
}
lappend bands $band

# Each band east along its lower half and back west along its upper half,
# tap stretch by tap stretch
set core [$restitch_block getCoreArea]
set core_left [restitch_um [$core xMin]]
set stretch [expr {([restitch_um [$core xMax]] - $core_left) / [llength $tap_nets]}]
set new_chains {}
set index 0
foreach band $bands {
  set half [expr {[llength $band] / 2}]
  set order {}
  foreach part [list [lrange $band 0 [expr {$half - 1}]] [lrange $band $half end]] direction {1 -1} {
    set boxes [dict create]
    foreach flop $part {
      set box [expr {min([llength $tap_nets] - 1, int(([lindex $flop 1] - $core_left) / $stretch))}]
      dict lappend boxes $box $flop
    }
    foreach box [lsort -integer [expr {$direction > 0 ? "-increasing" : "-decreasing"}] [dict keys $boxes]] {
      set ::restitch_position [expr {$core_left + ($box + ($direction > 0 ? 0 : 1)) * $stretch}]
      lappend order {*}[tree_order [dict get $boxes $box] 0 $direction]
    }
  }
  set flops {}
  foreach flop $order {
    set inst [lindex $flop 0]
    lappend flops $inst
    if {[dict exists $follower [$inst getName]]} {
      lappend flops [dict get $follower [$inst getName]]
    }
  }
  lappend new_chains [list $index $flops]
  incr index
}
chain_figures after $new_chains

if {!$restitch_dry_run} {
  # Stitch: each chain's input net and output entry stay, the links between change
  set candidates {}
  foreach chain $old_chains {
    foreach flop [lindex $chain 1] {
      set driver [net_driver [[$flop findITerm SI] getNet]]
      if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
        lappend candidates [$driver getInst]
      }
    }
  }
  set removed 0
  foreach old $old_chains new [concat $new_chains [list [lindex $old_chains end]]] {
    lassign $old index old_flops
    set new_flops [lindex $new 1]
    if {$index == $core_chains} break
    set input_net [[[lindex $old_flops 0] findITerm SI] getNet]
    set entry [scan_out_entry $index [lindex $old_flops end]]
    set net $input_net
    foreach flop $new_flops {
      set pin [$flop findITerm SI]
      $pin disconnect
      $pin connect $net
      set net [[$flop findITerm QN] getNet]
    }
    lassign $entry kind object
    $object disconnect
    $object connect $net
  }

  # Repeaters that fed only scan inputs now drive nothing
  while {[llength $candidates]} {
    set next {}
    foreach inst [lsort -unique $candidates] {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      if {$input ne "NULL"} {
        set driver [net_driver $input]
        if {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
          lappend next [$driver getInst]
        }
      }
    }
    set candidates $next
  }
  puts "restitch: $removed repeaters left without loads removed"

  # Chain list from the stitched database
  set chain_file [open $restitch_list w]
  set lengths {}
  for {set index 0} {$index < $restitch_chains} {incr index} {
    set flops [trace_chain $index]
    set clock [clock_root_name [lindex $flops 0]]
    foreach flop $flops {
      if {[clock_root_name $flop] ne $clock} {
        error "restitch: chain $index mixes $clock and [clock_root_name $flop]"
      }
    }
    puts $chain_file "$index scan_in\[$index\] scan_out\[$index\] $clock [llength $flops] [expr {[llength $flops] % 2}]"
    puts [format "restitch: chain %2d on %-8s %4d flops" $index $clock [llength $flops]]
    if {$index < $core_chains} {
      lappend lengths [llength $flops]
    }
  }
  close $chain_file
  puts [format "restitch: core chains %d to %d flops" [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths]]
}
