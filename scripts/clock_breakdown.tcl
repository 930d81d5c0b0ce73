# Register clock arrival of the core clock by segment of its tree, from a database with a built tree
#   BREAKDOWN_ODB=build/backend/final.odb BREAKDOWN_SPEF=build/backend/final.spef openroad -exit scripts/clock_breakdown.tcl

set script [file normalize [info script]]

proc env_or {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Each corner is read in a session of its own.
if {![info exists env(BREAKDOWN_CORNER)]} {
  set out_file [env_or BREAKDOWN_OUT ""]
  set failed 0
  foreach corner [env_or BREAKDOWN_CORNERS "SS FF"] {
    set env(BREAKDOWN_CORNER) $corner
    if {$out_file ne ""} {
      set env(BREAKDOWN_OUT) "[file rootname $out_file]_$corner[file extension $out_file]"
    }
    if {[catch {exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  puts [expr {$failed ? "clock_breakdown: FAIL" : "clock_breakdown: PASS"}]
  exit $failed
}

set corner $env(BREAKDOWN_CORNER)
source [file join [file dirname $script] .. flow backend_setup.tcl]
set_thread_count [env_or BREAKDOWN_THREADS 4]

proc fail {message} {
  puts "clock_breakdown $::corner: FAIL $message"
  exit 1
}

set database [env_or BREAKDOWN_ODB $build_dir/final.odb]
set spef [env_or BREAKDOWN_SPEF ""]
set clock_port clk
set out_file [env_or BREAKDOWN_OUT $build_dir/clock_breakdown_[file rootname [file tail $database]]_$corner.txt]

if {![file exists $database]} { fail "no database $database" }
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk
# Buffers are named clock_trunk_root_buffer and clock_trunk_LEVEL_INDEX_buffer;
# the deepest level holds the taps.
set trunk {}
set tap_level 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name eq "clock_trunk_root_buffer"} {
    dict set trunk $name 0
  } elseif {[regexp {^clock_trunk_(\d+)_(\d+)_buffer$} $name -> level index]} {
    dict set trunk $name $level
    set tap_level [expr {max($tap_level, $level)}]
  }
}
if {![dict exists $trunk clock_trunk_root_buffer] || !$tap_level} {
  fail "no clock tree in $database: no clock trunk buffers (clock_trunk_root_buffer, clock_trunk_N_N_buffer)"
}
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} { fail "no $clock_port port in $database" }

# Timing at one corner
read_corner $corner
set_backend_rc
if {$spef ne ""} {
  if {![file exists $spef]} { fail "no parasitics $spef" }
  read_spef $spef
  set parasitics "SPEF $spef"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
read_constraints func 1
set_propagated_clock [all_clocks]

proc plain {name} {
  string map {\\ {}} $name
}

# Kind of a clock tree cell, with its input and output pin
proc cell_kind {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return {gate CLK GCLK}
  }
  if {![string match BUF* $master]} {
    return ""
  }
  if {[dict exists $::trunk $name]} {
    return {trunk A Y}
  }
  if {[string match clock_delay_* $name]} {
    return {delay A Y}
  }
  return {buffer A Y}
}

# Clock cells from the clk port down to a net, root first
proc cells_above {net depth} {
  set name [$net getName]
  if {[info exists ::cells_of($name)]} {
    return $::cells_of($name)
  }
  foreach port [$net getBTerms] {
    if {[$port getName] eq $::clock_port} {
      set ::cells_of($name) {}
      return {}
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $depth > 64} {
    return -code error "net [plain $name] has no clock driver"
  }
  set inst [$driver getInst]
  set kind [cell_kind $inst]
  if {$kind eq ""} {
    return -code error "[plain [$inst getName]] ([[$inst getMaster] getName]) drives clock net [plain $name]"
  }
  set input [[$inst findITerm [lindex $kind 1]] getNet]
  if {$input eq "NULL"} {
    return -code error "[plain [$inst getName]] has no clock input"
  }
  set cells [concat [cells_above $input [expr {$depth + 1}]] [list $inst]]
  set ::cells_of($name) $cells
  return $cells
}

# Late arrival of a rising clock edge at a pin, in ps. The edge is at 0 ps on
# the clk port. The constraints' driving cell on every input adds its delay
# to the port's wire, up to the root buffer.
proc arrival {name} {
  if {![info exists ::arrival_of($name)]} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} { fail "no single pin $name" }
    set time [get_property $pins arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} { fail "no clock arrival at $name" }
    set ::arrival_of($name) $time
  }
  return $::arrival_of($name)
}

proc cells_of_pin {pin_name} {
  cells_above [[sta::sta_to_db_pin [get_pins $pin_name]] getNet] 0
}

proc cell_pins {inst} {
  lassign [cell_kind $inst] kind input output
  set name [plain [$inst getName]]
  list $kind $name/$input $name/$output
}

# Segments of one clock pin's path:
# {tap trunk tap_to_gate gate gate_to_leaf delay gate_name details}, where
# details holds trunk cells, trunk wire, cells and wire of segments 2 and 4,
# wire into delay buffers, the counts of delay buffers, gates, trunk buffers
# and the buffers of segments 2 and 4 on the path, and the port's drive and wire.
proc segments {pin_name net} {
  if {[catch {cells_above $net 0} cells]} {
    fail "cannot trace $pin_name to the $::clock_port port: $cells"
  }
  set tap ""
  set previous 0.0
  array set part {port 0 trunk_cells 0 trunk_wire 0 cells2 0 wire2 0 cells4 0 wire4 0 gate 0 delay 0 delay_wire 0}
  set delay_count 0
  set gate_count 0
  array set count {1 0 2 0 4 0}
  set gate_name ""
  set segment 1
  foreach inst $cells {
    lassign [cell_pins $inst] kind input output
    set wire [expr {[arrival $input] - $previous}]
    set cell [expr {[arrival $output] - [arrival $input]}]
    set previous [arrival $output]
    switch -- $kind {
      trunk {
        if {$segment != 1} { fail "trunk buffer [plain [$inst getName]] below a tap on the path to $pin_name" }
        if {[$inst getName] eq "clock_trunk_root_buffer"} {
          set part(port) $wire
        } else {
          set part(trunk_wire) [expr {$part(trunk_wire) + $wire}]
        }
        set part(trunk_cells) [expr {$part(trunk_cells) + $cell}]
        incr count(1)
        if {[dict get $::trunk [$inst getName]] == $::tap_level} {
          set tap [$inst getName]
          set segment 2
        }
      }
      delay {
        if {$segment == 1} { fail "delay buffer [plain [$inst getName]] above a tap on the path to $pin_name" }
        set part(wire$segment) [expr {$part(wire$segment) + $wire}]
        set part(delay_wire) [expr {$part(delay_wire) + $wire}]
        set part(delay) [expr {$part(delay) + $cell}]
        incr delay_count
      }
      gate {
        if {$segment == 1} { fail "clock gate [plain [$inst getName]] above a tap on the path to $pin_name" }
        set part(wire$segment) [expr {$part(wire$segment) + $wire}]
        set part(gate) [expr {$part(gate) + $cell}]
        if {$gate_name eq ""} {
          set gate_name [plain [$inst getName]]
        }
        incr gate_count
        set segment 4
      }
      buffer {
        # Repair can put a repeater on a long trunk net; it counts with the trunk.
        if {$segment == 1} {
          set part(trunk_wire) [expr {$part(trunk_wire) + $wire}]
          set part(trunk_cells) [expr {$part(trunk_cells) + $cell}]
          dict set ::trunk_repeaters [$inst getName] 1
          incr count(1)
          continue
        }
        set part(wire$segment) [expr {$part(wire$segment) + $wire}]
        set part(cells$segment) [expr {$part(cells$segment) + $cell}]
        incr count($segment)
      }
    }
  }
  if {$tap eq ""} { fail "$pin_name is not below a trunk tap" }
  set part(wire$segment) [expr {$part(wire$segment) + [arrival $pin_name] - $previous}]
  set trunk [expr {$part(port) + $part(trunk_cells) + $part(trunk_wire)}]
  set details [list $part(trunk_cells) $part(trunk_wire) $part(cells2) $part(wire2) $part(cells4) $part(wire4) \
                 $part(delay_wire) $delay_count $gate_count $count(1) $count(2) $count(4) $part(port)]
  list $tap $trunk [expr {$part(cells2) + $part(wire2)}] $part(gate) [expr {$part(cells4) + $part(wire4)}] $part(delay) \
    $gate_name $details
}

# Registers and SRAMs on the clock
set trunk_repeaters {}
set registers {}
set macros {}
set midpoint_total 0.0
foreach pin [all_registers -clock_pins -clock $clock_port] {
  set name [get_full_name $pin]
  set db_pin [sta::sta_to_db_pin $pin]
  if {[$db_pin getNet] eq "NULL"} { fail "$name has no net" }
  set record [concat [list $name [arrival $name]] [segments $name [$db_pin getNet]]]
  if {[[[$db_pin getInst] getMaster] isBlock]} {
    lappend macros $record
  } else {
    lappend registers $record
    set midpoint_total [expr {$midpoint_total + ([get_property $pin arrival_min_rise] + [arrival $name]) / 2.0}]
  }
}
if {![llength $registers]} { fail "no register on $clock_port" }

# Parasitics from a SPEF: every clock net annotated, and nearly every other net.
# The few others left out are constant and unloaded nets.
if {$spef ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    fail "no parasitic annotation report"
  }
  set missing {}
  foreach line [split $annotation \n] {
    if {[regexp {^ (\S+)$} $line -> driver]} {
      dict set missing $driver 1
    }
  }
  # The report gives the database's names, with their escapes.
  set clock_drivers [list $clock_port]
  foreach {net cells} [array get cells_of] {
    foreach inst $cells {
      lappend clock_drivers [$inst getName]/[lindex [cell_kind $inst] 2]
    }
  }
  set clock_drivers [lsort -unique $clock_drivers]
  set clock_missing [lmap driver $clock_drivers {
    if {![dict exists $missing $driver]} continue
    set driver
  }]
  set nets [llength [get_nets -hierarchical *]]
  puts "clock_breakdown $corner: $unannotated of $nets nets without parasitics, [llength $clock_missing] of them among the [llength $clock_drivers] drivers of the clock tree"
  if {[llength $clock_missing]} {
    fail "clock nets without parasitics from $spef, driven by [lrange $clock_missing 0 4]"
  }
  if {$unannotated > 0.01 * $nets} {
    fail "$unannotated of $nets nets without parasitics from $spef"
  }
}

# Columns must add up to the arrival.
foreach record [concat $registers $macros] {
  lassign $record name time tap to_tap tap_to_gate gate gate_to_leaf delay
  if {abs($to_tap + $tap_to_gate + $gate + $gate_to_leaf + $delay - $time) > 0.05} {
    fail "segments of $name do not add up to its arrival"
  }
}

set stream [open $out_file w]
proc write_line {line} {
  puts $::stream $line
  puts "clock_breakdown $::corner: $line"
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# A table row: the five segments, then the register or count
proc segment_row {label case time columns name} {
  format "%-5s %-8s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $label $case $time {*}$columns $name
}
proc record_columns {record} {
  lrange $record 3 7
}
proc mean_columns {records} {
  set columns {}
  for {set index 3} {$index <= 7} {incr index} {
    lappend columns [mean [lmap record $records {lindex $record $index}]]
  }
  return $columns
}

set arrivals [lmap record $registers {lindex $record 1}]
set sorted [lsort -real -index 1 $registers]
write_line "database $database, parasitics $parasitics, late arrivals with the constraints' derates (ps)"
write_line [format "%d registers on %s, arrival %.1f to %.1f ps, mean %.1f ps (midpoint of early and late: mean %.1f ps)" \
          [llength $registers] $clock_port [lindex $sorted 0 1] [lindex $sorted end 1] [mean $arrivals] \
          [expr {$midpoint_total / [llength $registers]}]]

# Trunk by buffer and level, with any repeaters on its nets
write_line ""
write_line "trunk: arrival at each buffer's input and output (the root's wire holds the clk port's driving cell)"
write_line [format "%-8s %-24s %8s %8s %8s %8s %8s %8s" level buffer x_um y_um input output wire buffer]
set level_rows {}
set trunk_rows {}
foreach name [concat [dict keys $trunk] [dict keys $trunk_repeaters]] {
  lappend trunk_rows [list $name [arrival [plain $name]/A]]
}
foreach row [lsort -real -index 1 $trunk_rows] {
  set name [lindex $row 0]
  set inst [$block findInst $name]
  set level [expr {[dict exists $trunk $name] ? [dict get $trunk $name] : "repeater"}]
  set name [plain $name]
  set input [arrival $name/A]
  set output [arrival $name/Y]
  set driver [[[$inst findITerm A] getNet] getFirstOutput]
  set above [expr {$driver eq "NULL" ? 0.0 : [arrival [plain [[$driver getInst] getName]]/Y]}]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  write_line [format "%-8s %-24s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $level $name $x $y $input $output [expr {$input - $above}] [expr {$output - $input}]]
  dict lappend level_rows $level [list $input $output [expr {$input - $above}] [expr {$output - $input}]]
}
write_line [format "%-8s %-24s %8s %8s %8s %8s %8s %8s" level "mean of the level" "" "" input output wire buffer]
foreach level [lsort -dictionary [dict keys $level_rows]] {
  set rows [dict get $level_rows $level]
  write_line [format "%-8s %-24s %8s %8s %8.1f %8.1f %8.1f %8.1f" $level "[llength $rows] buffers" "" "" \
            [mean [lmap row $rows {lindex $row 0}]] [mean [lmap row $rows {lindex $row 1}]] \
            [mean [lmap row $rows {lindex $row 2}]] [mean [lmap row $rows {lindex $row 3}]]]
}

# Registers by tap
write_line ""
write_line "registers by tap: trunk to the tap, tap to the gate (or the register), gate, gate to the register, delay buffers"
write_line [format "%-5s %-8s %7s %7s %7s %7s %7s %7s  %s" tap case arrival trunk to_gate gate to_leaf delay register]
set by_tap {}
foreach record $registers {
  dict lappend by_tap [lindex $record 2] $record
}
foreach tap [lsort -dictionary [dict keys $by_tap]] {
  set members [lsort -real -index 1 [dict get $by_tap $tap]]
  regexp {_(\d+)_buffer$} $tap -> label
  set first [lindex $members 0]
  set last [lindex $members end]
  write_line [segment_row $label earliest [lindex $first 1] [record_columns $first] [lindex $first 0]]
  write_line [segment_row $label mean [mean [lmap record $members {lindex $record 1}]] [mean_columns $members] "[llength $members] registers"]
  write_line [segment_row $label latest [lindex $last 1] [record_columns $last] [lindex $last 0]]
}
set first [lindex $sorted 0]
set last [lindex $sorted end]
write_line [segment_row all earliest [lindex $first 1] [record_columns $first] [lindex $first 0]]
write_line [segment_row all mean [mean $arrivals] [mean_columns $registers] "[llength $registers] registers"]
write_line [segment_row all latest [lindex $last 1] [record_columns $last] [lindex $last 0]]

# Mean arrival by part
set mean_arrival [mean $arrivals]
set parts [list "clk port to the root" [mean [lmap record $registers {lindex $record 9 12}]] ""]
foreach {label index count} {"trunk buffers" 0 9 "trunk wire" 1 - "buffers, tap to gate" 2 10 "wire, tap to gate" 3 -
                             "buffers, gate to register" 4 11 "wire, gate to register" 5 -} {
  set cells [expr {$count eq "-" ? "" : [format "%.2f cells" [mean [lmap record $registers {lindex $record 9 $count}]]]}]
  lappend parts $label [mean [lmap record $registers {lindex $record 9 $index}]] $cells
}
lappend parts "clock gates" [mean [lmap record $registers {lindex $record 5}]] \
  [format "%.2f cells" [mean [lmap record $registers {lindex $record 9 8}]]]
lappend parts "delay buffers" [mean [lmap record $registers {lindex $record 7}]] \
  [format "%.2f cells" [mean [lmap record $registers {lindex $record 9 7}]]]
write_line ""
write_line "mean register arrival by part (wire into delay buffers is in the wire rows)"
foreach {label value cells} $parts {
  write_line [format "%-28s %7.1f ps %5.1f%%  %s" $label $value [expr {100.0 * $value / $mean_arrival}] $cells]
}
set delayed [llength [lsearch -all -inline -not -exact -index {9 7} $registers 0]]
set gated [llength [lsearch -all -inline -not -exact -index 8 $registers ""]]
set nested [llength [lmap record $registers {if {[lindex $record 9 8] > 1} {set record} else continue}]]
write_line [format "wire into delay buffers %.1f ps of the mean; %d of %d registers behind delay buffers, %.2f buffers a register on average" \
          [mean [lmap record $registers {lindex $record 9 6}]] $delayed [llength $registers] \
          [mean [lmap record $registers {lindex $record 9 7}]]]
write_line "$gated registers behind a clock gate, $nested behind more than one"

# Branches: each clock gate's registers, and each tap's free registers
write_line ""
write_line "branches by latest register"
write_line [format "%-56s %5s %9s %7s %7s %7s %7s" branch tap registers earliest mean latest delay]
set by_branch {}
foreach record $registers {
  lassign $record name time tap
  set gate [lindex $record 8]
  regexp {_(\d+)_buffer$} $tap -> label
  dict lappend by_branch [list [expr {$gate eq "" ? "free registers" : $gate}] $label] $record
}
set branches {}
dict for {key members} $by_branch {
  set times [lmap record $members {lindex $record 1}]
  lappend branches [list {*}$key [llength $members] [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
                      [mean [lmap record $members {lindex $record 7}]]]
}
foreach branch [lsort -real -decreasing -index 5 $branches] {
  write_line [format "%-56s %5s %9d %7.1f %7.1f %7.1f %7.1f" {*}$branch]
}
lassign $last name time tap
write_line [format "latest register %s at %.1f ps, branch %s below tap %s" $name $time \
          [expr {[lindex $last 8] eq "" ? "of free registers" : [lindex $last 8]}] $tap]

# Path of the latest register
write_line ""
write_line "clock path of the latest register"
write_line [format "%-8s %-56s %-20s %7s %7s %7s %7s %7s %6s" kind cell master x_um y_um input output slew loads]
foreach inst [cells_of_pin $name] {
  lassign [cell_pins $inst] kind input output
  set box [$inst getBBox]
  set loads [llength [[[$inst findITerm [lindex [cell_kind $inst] 2]] getNet] getITerms]]
  write_line [format "%-8s %-56s %-20s %7.1f %7.1f %7.1f %7.1f %7.1f %6d" $kind [plain [$inst getName]] [[$inst getMaster] getName] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
            [arrival $input] [arrival $output] [get_property [get_pins $output] slew_max_rise] [expr {$loads - 1}]]
}
write_line [format "%-8s %-56s %-20s %7s %7s %7s %7.1f %7.1f" register $name "" "" "" "" [arrival $name] \
          [get_property [get_pins $name] slew_max_rise]]

# SRAM clock pins against the registers that capture their read data
write_line ""
write_line "SRAM clock pins"
write_line [format "%-5s %-8s %7s %7s %7s %7s %7s %7s %7s %7s %7s  %s" tap case arrival trunk to_gate gate to_leaf delay slice lead least pin]
set arrival_of_instance {}
foreach record $registers {
  dict set arrival_of_instance [file dirname [lindex $record 0]] [lindex $record 1]
}
foreach record [lsort -real -index 1 $macros] {
  lassign $record name time tap
  set slice {}
  foreach endpoint [get_fanout -from [get_pins [file dirname $name]/rd_out*] -flat -endpoints_only] {
    set instance [get_full_name [$endpoint instance]]
    if {[dict exists $arrival_of_instance $instance]} {
      dict set slice $instance [dict get $arrival_of_instance $instance]
    }
  }
  if {![dict size $slice]} { fail "no register on $clock_port captures the read data of [file dirname $name]" }
  set slice_mean [mean [dict values $slice]]
  set slice_first [tcl::mathfunc::min {*}[dict values $slice]]
  regexp {_(\d+)_buffer$} $tap -> label
  write_line [format "%-5s %-8s %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %7d %7.1f %7.1f  %s" $label sram $time {*}[record_columns $record] \
            [dict size $slice] [expr {$slice_mean - $time}] [expr {$slice_first - $time}] $name]
}
close $stream
puts "clock_breakdown $corner: PASS, written to $out_file"
exit 0
