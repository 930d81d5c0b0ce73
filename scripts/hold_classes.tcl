# Hold buffers of the tree stage by the class of the endpoints they serve (HOLD_ODB after
# repair), or those endpoints' hold before repair (HOLD_ODB before, HOLD_ENDPOINTS the list)

set script [file normalize [info script]]
source [file join [file dirname $script] .. flow backend_setup.tcl]
set_thread_count 4

proc fail {message} {
  puts "hold_classes: FAIL $message"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set database [env_or HOLD_ODB build/backend/cts.odb]
set endpoint_file [env_or HOLD_ENDPOINTS ""]
set before_repair [expr {$endpoint_file ne ""}]
set out_file [env_or HOLD_OUT [file join [file dirname $database] hold_endpoints.txt]]
# repair_timing names its hold buffers holdN; no stage of ours uses the prefix.
set prefix [env_or HOLD_PREFIX hold]
set example_count 3
set fields {endpoint mode kind clock buffers launch distance_um same_leaf same_gate launch_clock}

if {![file exists $database]} { fail "no database $database" }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_of {inst} {
  [$inst getMaster] getName
}

proc is_hold_buffer {inst} {
  string match ${::prefix}\[0-9\]* [$inst getName]
}

# Single-input repeaters that the walk passes through
proc is_repeater {inst} {
  set master [master_of $inst]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc input_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isInputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc pin_name {pin} {
  string map {\\ {}} "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Clock behind a clock pin: {root gated gate_name}, walking up through
# repeaters and clock gates to a port
proc clock_of {pin} {
  set gated 0
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      return [list [$port getName] $gated $gate]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [master_of $inst]]} {
      if {!$gated} {
        set gate [string map {\\ {}} [$inst getName]]
      }
      set gated 1
      set pin [$inst findITerm CLK]
    } elseif {[is_repeater $inst]} {
      set pin [input_pin $inst]
    } else {
      return ""
    }
  }
  return ""
}

# Leaf clock net of a register or macro
proc clock_leaf {inst} {
  foreach name {CLK clk} {
    set pin [$inst findITerm $name]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      return [[$pin getNet] getName]
    }
  }
  return ""
}

# Endpoint class: {mode kind clock}
proc classify {sink} {
  if {[string match port:* $sink]} {
    set name [string range $sink 5 end]
    if {[string match scan_out* $name]} {
      return [list shift "output port" -]
    }
    return [list func "output port" -]
  }
  set inst [$sink getInst]
  set master [master_of $inst]
  set terminal [[$sink getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    set clock [clock_of [$inst findITerm clk]]
    if {$clock eq ""} { return "" }
    return [list func "SRAM input" "[lindex $clock 0] [expr {[lindex $clock 1] ? "gated" : "free"}]"]
  }
  if {[string match ICG* $master]} {
    set clock [clock_of [$inst findITerm CLK]]
    if {$clock eq "" || $terminal ni {ENA SE}} { return "" }
    set mode [expr {$terminal eq "SE" ? "shift" : "func"}]
    return [list $mode "clock gate enable" "[lindex $clock 0] [expr {[lindex $clock 1] ? "gated" : "free"}]"]
  }
  if {[string match *DF* $master]} {
    set clock [clock_of [$inst findITerm CLK]]
    if {$clock eq ""} { return "" }
    set branch "[lindex $clock 0] [expr {[lindex $clock 1] ? "gated" : "free"}]"
    switch -- $terminal {
      SI { return [list shift "scan flop SI" $branch] }
      D { return [list func "flop D" $branch] }
    }
  }
  return ""
}

# Sinks reached from a net through repeaters: iterms, and port:NAME for ports
proc sinks_of {net} {
  set sinks {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "OUTPUT"} {
        lappend sinks port:[$port getName]
      }
    }
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set inst [$pin getInst]
      if {[is_repeater $inst]} {
        set output [output_pin $inst]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      } elseif {[string match *DF* [master_of $inst]] || [string match ICG* [master_of $inst]] || [[$inst getMaster] isBlock]} {
        lappend sinks $pin
      } else {
        # Logic between buffer and register: its timing endpoints
        foreach endpoint [get_fanout -from [get_pins [pin_name $pin]] -flat -endpoints_only] {
          lappend sinks [db_sink $endpoint]
        }
      }
    }
  }
  return $sinks
}

# An STA pin as an odb iterm, or port:NAME
proc db_sink {sta_pin} {
  set name [get_full_name $sta_pin]
  if {[string first / $name] < 0} {
    return port:$name
  }
  return [sta::sta_to_db_pin $sta_pin]
}

proc sink_name {sink} {
  if {[string match port:* $sink]} {
    return $sink
  }
  pin_name $sink
}

# Driver behind a hold buffer chain, through repeaters: {instance pin}, or
# {"" port:NAME} for an input port
proc launch_of {inst} {
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[input_pin $inst] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach port [$net getBTerms] {
        return [list "" port:[$port getName]]
      }
      return [list "" ""]
    }
    set inst [$driver getInst]
    if {![is_repeater $inst]} {
      return [list $inst [pin_name $driver]]
    }
  }
  return [list "" ""]
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc sta_endpoint {name} {
  if {[string match port:* $name]} {
    set found [get_ports -quiet [string range $name 5 end]]
  } else {
    set found [get_pins -quiet $name]
  }
  if {![llength $found]} { fail "endpoint $name is not in $::database" }
  return $found
}

# Worst hold path at FF: {slack launch_clock capture_clock data_delay hold_buffer_delay library_hold}
# The capture clock is as the check sees it (late arrival less the
# reconvergence credit), without the hold uncertainty.
set hold_uncertainty 8.0
proc hold_figures {name} {
  set ends [find_timing_paths -path_delay min -to [sta_endpoint $name] -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return ""
  }
  set path_end [lindex $ends 0]
  set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
  set capture [expr {[sta::time_sta_ui [$path_end data_required_time]] - [sta::time_sta_ui [$path_end margin]] - $::hold_uncertainty}]
  set slack [sta::time_sta_ui [$path_end slack]]
  set library_hold [sta::time_sta_ui [$path_end margin]]
  set points [get_property $path_end points]
  set start [[lindex $points 0] pin]
  set launch [sta::time_sta_ui [[lindex $points 0] arrival]]

  # Hold buffer delay: from the pin before the first buffer of a run to the last buffer's output
  set buffered 0.0
  set previous $launch
  set run_start ""
  foreach point $points {
    set pin [$point pin]
    set time [sta::time_sta_ui [$point arrival]]
    set instance [$pin instance]
    set in_hold [expr {$instance ne "NULL" && [string match ${::prefix}\[0-9\]* [get_full_name $instance]]}]
    if {$in_hold && $run_start eq ""} {
      set run_start $previous
    }
    if {!$in_hold && $run_start ne ""} {
      set buffered [expr {$buffered + $previous - $run_start}]
      set run_start ""
    }
    set previous $time
  }

  # Launch clock at the start register's clock pin. A pin query runs a new
  # search and frees the path ends, so it comes last.
  if {![$start is_top_level_port]} {
    set clock_pin [get_pins -quiet [get_full_name [$start instance]]/CLK]
    if {[llength $clock_pin]} {
      set launch [get_property $clock_pin arrival_min_rise]
    }
  }
  return [list $slack $launch $capture [expr {$arrival - $launch}] $buffered $library_hold]
}

proc median {values} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return 0.0
  }
  lindex $values [expr {$count / 2}]
}

proc percentile {values fraction} {
  set values [lsort -real $values]
  set count [llength $values]
  if {!$count} {
    return 0.0
  }
  lindex $values [expr {min($count - 1, int($fraction * $count))}]
}

# Hold buffers and the endpoints they serve
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} {
    lappend buffers $inst
  }
}
puts "hold_classes: [llength $buffers] cells named ${prefix}N in $database"
if {$before_repair && [llength $buffers]} { fail "$database already holds [llength $buffers] hold buffers; it is not the database before repair" }
if {!$before_repair && ![llength $buffers]} { fail "no hold buffers (${prefix}N) in $database" }

# Hold at FF with the tree's arrivals
read_corner FF
set_backend_rc
read_constraints func 1
estimate_parasitics -placement

if {$before_repair} {
  if {![file exists $endpoint_file]} { fail "no endpoint list $endpoint_file" }
  set stream [open $endpoint_file]
  set records {}
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || $line eq ""} continue
    if {[llength [split $line \t]] != [llength $fields]} { fail "unparsed line in $endpoint_file: $line" }
    lappend records [split $line \t]
  }
  close $stream
  if {![llength $records]} { fail "no endpoints in $endpoint_file" }
} else {
  set served {}
  set buffer_classes {}
  set mixed_kinds {}
  set launches {}
  foreach inst $buffers {
    set net [[output_pin $inst] getNet]
    if {$net eq "NULL"} { fail "[$inst getName] drives no net" }
    set sinks [sinks_of $net]
    if {![llength $sinks]} { fail "[$inst getName] reaches no endpoint" }
    set classes {}
    lassign [launch_of $inst] launch_inst launch_pin
    foreach sink $sinks {
      set name [sink_name $sink]
      set class [classify $sink]
      if {$class eq ""} { fail "endpoint $name of [$inst getName] has no class" }
      dict set classes [join $class " | "] 1
      dict lappend served $name [$inst getName]
      dict set endpoint_class $name [join $class " | "]
      if {$launch_pin ne ""} {
        dict set launches $name [list $launch_inst $launch_pin]
      }
    }
    set key [expr {[dict size $classes] == 1 ? [lindex [dict keys $classes] 0] : "mixed"}]
    if {$key eq "mixed"} {
      dict incr mixed_kinds [join [lsort [lmap class [dict keys $classes] {
        lassign [split $class |] mode kind clock
        format "%s (%s)" [string trim $kind] [string trim $clock]
      }]] " + "]
    }
    dict incr buffer_classes $key
  }

  # Endpoint list: class, buffers, launch, distance, clock leaves and gates
  set stream [open $out_file w]
  puts $stream "# Endpoints served by hold buffers in $database, written by scripts/hold_classes.tcl"
  puts $stream "# [join $fields \t]"
  set records {}
  dict for {name chains} $served {
    lassign [split [dict get $endpoint_class $name] |] mode kind clock
    set launch_pin -
    set distance -
    set same_leaf -
    set same_gate -
    set launch_clock -
    if {[dict exists $launches $name]} {
      lassign [dict get $launches $name] launch_inst launch_pin
      set launch_clock_pin [expr {$launch_inst eq "" ? "NULL" : [$launch_inst findITerm CLK]}]
      if {$launch_clock_pin ne "NULL" && ![string match port:* $name]} {
        set end_inst [[db_sink [sta_endpoint $name]] getInst]
        lassign [location $launch_inst] x0 y0
        lassign [location $end_inst] x1 y1
        set distance [format %.1f [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
        set launch_leaf [clock_leaf $launch_inst]
        set same_leaf [expr {$launch_leaf ne "" && $launch_leaf eq [clock_leaf $end_inst]}]
        set root [clock_of $launch_clock_pin]
        set end_clock_pin [$end_inst findITerm CLK]
        if {$end_clock_pin eq "NULL"} {
          set end_clock_pin [$end_inst findITerm clk]
        }
        set end_root [expr {$end_clock_pin eq "NULL" ? "" : [clock_of $end_clock_pin]}]
        if {$root ne "" && $end_root ne ""} {
          set launch_clock "[lindex $root 0] [expr {[lindex $root 1] ? "gated" : "free"}]"
          set same_gate [expr {[lindex $root 2] eq [lindex $end_root 2]}]
        }
      }
    }
    set record [list $name [string trim $mode] [string trim $kind] [string trim $clock] [llength [lsort -unique $chains]] \
                  $launch_pin $distance $same_leaf $same_gate $launch_clock]
    lappend records $record
    puts $stream [join $record \t]
  }
  close $stream
  puts "hold_classes: [dict size $served] endpoints written to $out_file"
}

# Class table with FF figures of each class's endpoints
set stage [expr {$before_repair ? "before repair" : "after repair"}]
set by_class {}
foreach record $records {
  lassign $record name mode kind clock
  dict lappend by_class "$mode | $kind | $clock" $record
}

# repair_timing -hold -hold_margin in the tree stage
set repair_margin 10.0
set row "%-6s %-18s %-15s %7s %9s %5s %6s %6s %6s %6s %6s %6s %6s %6s %6s %6s"
puts "\nhold_classes: endpoints by class ($stage, FF; medians over the class in ps; counts of endpoints)"
puts [format $row mode kind clock buffers endpoints port slack<0 <10 slack data holdbuf libhold skew p90skew near10 samegate]
set total_buffers 0
set total_endpoints 0
set largest ""
set largest_count 0
foreach class [lsort [dict keys $by_class]] {
  set members [dict get $by_class $class]
  set slacks {}
  set data {}
  set buffered {}
  set library {}
  set skews {}
  set from_port 0
  set negative 0
  set in_margin 0
  set near 0
  set same_gate 0
  foreach record $members {
    set name [lindex $record 0]
    set figures [hold_figures $name]
    if {$figures eq ""} { fail "no hold path at FF to $name" }
    lassign $figures slack launch capture delay hold_delay library_hold
    lappend slacks $slack
    lappend data $delay
    lappend buffered $hold_delay
    lappend library $library_hold
    lappend skews [expr {$capture - $launch}]
    if {$slack < 0} {
      incr negative
    } elseif {$slack < $repair_margin} {
      incr in_margin
    }
    if {[string match port:* [lindex $record 5]]} {
      incr from_port
    }
    set distance [lindex $record 6]
    if {$distance ne "-" && $distance <= 10.0} {
      incr near
    }
    if {[lindex $record 8] eq "1"} {
      incr same_gate
    }
    dict set figures_of $name $figures
  }
  set buffer_count -
  if {!$before_repair} {
    set buffer_count [expr {[dict exists $buffer_classes $class] ? [dict get $buffer_classes $class] : 0}]
    incr total_buffers $buffer_count
  }
  lassign [split $class |] mode kind clock
  puts [format $row [string trim $mode] [string trim $kind] [string trim $clock] $buffer_count [llength $members] $from_port $negative $in_margin \
          [format %.1f [median $slacks]] [format %.1f [median $data]] [format %.1f [median $buffered]] [format %.1f [median $library]] \
          [format %.1f [median $skews]] [format %.1f [percentile $skews 0.9]] $near $same_gate]
  incr total_endpoints [llength $members]
  if {[llength $members] > $largest_count} {
    set largest_count [llength $members]
    set largest $class
  }
}
if {!$before_repair} {
  dict for {kinds count} $mixed_kinds {
    puts [format "%-41s %7d" "mixed: $kinds" $count]
    incr total_buffers $count
  }
  if {$total_buffers != [llength $buffers]} { fail "$total_buffers buffers classified of [llength $buffers]" }
}
puts [format "%-41s %7s %9d" total [expr {$before_repair ? "-" : $total_buffers}] $total_endpoints]
puts "hold_classes: largest class $largest, $largest_count endpoints"

# Largest class without on-chip variation, to split its skew into the
# branches' own difference and the derate on their unshared part
unset_timing_derate
set skews {}
set slacks {}
foreach record [dict get $by_class $largest] {
  set figures [hold_figures [lindex $record 0]]
  if {$figures eq ""} { fail "no hold path at FF to [lindex $record 0] without derates" }
  lassign $figures slack launch capture
  lappend skews [expr {$capture - $launch}]
  lappend slacks $slack
}
puts [format "hold_classes: largest class without derates: skew median %.1f ps, p90 %.1f ps; slack median %.1f ps" \
        [median $skews] [percentile $skews 0.9] [median $slacks]]
read_constraints func 1

# Examples of the largest class at the quartiles of its data delay
set members [dict get $by_class $largest]
set ranked [lsort -real -index 1 [lmap record $members {list [lindex $record 0] [lindex [dict get $figures_of [lindex $record 0]] 3]}]]
set step [expr {max(1, [llength $ranked] / ($example_count + 1))}]
for {set index 1} {$index <= $example_count} {incr index} {
  set name [lindex $ranked [expr {$index * $step}] 0]
  puts "\nhold_classes: example $index of $largest ($stage)"
  report_checks -path_delay min -to [sta_endpoint $name] -format full_clock_expanded -fields {fanout} -digits 1
}
puts "hold_classes: PASS"
