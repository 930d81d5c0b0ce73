# Hand-off views from the final database: netlist, LEF abstract, and SPEF, Liberty and SDC for each corner or mode
#
# Each corner and mode is written in a session of its own, because with several
# loaded the fast Liberty takes the slow clock-to-output and hides hold misses
# at the top. The func sessions extract and write the SPEF that the shift
# sessions of the same corner read.

set script [file normalize [info script]]
if {![info exists env(VIEW_CORNER)]} {
  foreach {corner mode} {SS func FF func SS shift FF shift} {
    set env(VIEW_CORNER) $corner
    set env(VIEW_MODE) $mode
    exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  }
  exit
}

source flow/backend_setup.tcl
set_thread_count 4
set corner $env(VIEW_CORNER)
set mode $env(VIEW_MODE)
set view_dir $build_dir/views
file mkdir $view_dir

read_db [stage_database VIEWS_INPUT $build_dir/final.odb]
read_corner $corner
set_backend_rc

# Parasitics from the kit's extraction rules; ASAP7 has one set for every corner.
set spef $view_dir/${design}_$corner.spef
if {$mode eq "func"} {
  define_process_corner -ext_model_index 0 $rcx_rules
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $spef
}
read_spef $spef

# Constraints without the driving cell, which write_timing_model would count
# into every arc, so the top would read hold from the block better than it is.
rename set_driving_cell set_driving_cell_of_sdc
proc set_driving_cell {args} {}
read_constraints $mode 1
rename set_driving_cell {}
rename set_driving_cell_of_sdc set_driving_cell

if {$mode eq "func"} {
  set liberty $view_dir/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $liberty
  report_stage_timing views_$corner

  # Header note and the die's area in place of the cells' sum
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set microns [$block getDbUnitsPerMicron]
  set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
  set note "Macoma-RAST at $corner, written by flow/views.tcl from the routed layout and its extracted parasitics.\
 Estimate: the eight fakeram_256x128 SRAMs have only a typical view, derated by 10% at this corner,\
 so the block's paths through them are estimates. No arc of this model passes through an SRAM."
  set file [open $liberty]
  set text [read $file]
  close $file
  if {![regsub {comment\s*: "";} $text "comment : \"$note\";" text]
      || ![regsub {(cell \("[^"]+"\) \{\s*area\s*:)\s*[0-9.]+} $text "\\1 $die_area" text]} {
    error "views: the Liberty header of $liberty has changed its form"
  }
  set file [open $liberty w]
  puts -nonewline $file $text
  close $file
}

# The hand-off SDC keeps the data inputs' driving cell, and names no pin inside
# the block: a budget that counts from a register's clock pin (-reference_pin)
# becomes a delay from the clock port, with that pin's late arrival for -max
# and its early arrival for -min, as the timer reads a reference pin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set written $view_dir/${design}_${mode}_$corner.raw.sdc
write_sdc -no_timestamp $written

proc clock_arrival {pin_name clock side} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set paths [$vertex path_iterator rise $side]
  set found {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 3] eq $clock} {
      lappend found [sta::time_sta_ui [$path arrival]]
    }
  }
  $paths finish
  if {![llength $found]} {
    error "views: no $side arrival of $clock at $pin_name"
  }
  return [tcl::mathfunc::$side {*}$found]
}

# Arrivals at the reference registers, after the driving cells
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set file [open $written]
set lines [split [read $file] "\n"]
close $file
set references {}
set handoff {}
foreach line $lines {
  if {![regexp {^set_(input|output)_delay ([-0-9.]+) (-clock \[get_clocks \{(\S+)\}\])(.*) -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports .*)$} \
          $line -> direction value clock_words clock options pin ports]} {
    if {[string match *reference_pin* $line]} {
      error "views: unread reference pin in '$line'"
    }
    lappend handoff $line
    continue
  }
  if {[string match *clock_fall* $options]} {
    error "views: a falling-edge budget in '$line'"
  }
  set sides {min max}
  if {[regexp -- {-(min|max)} $options -> side]} {
    set sides $side
  }
  set options [string trim [regsub -all -- {-(min|max)} $options ""]]
  foreach side $sides {
    set arrival [clock_arrival $pin $clock $side]
    dict set references "$clock $side" [list $pin $arrival]
    set delay [expr {$direction eq "input" ? $value + $arrival : $value - $arrival}]
    lappend handoff [format "set_%s_delay %.4f %s -%s %s %s" $direction $delay $clock_words $side $options $ports]
  }
}

set file [open $view_dir/${design}_${mode}_$corner.sdc w]
puts $file "# Macoma-RAST, mode $mode at $corner, written by flow/views.tcl from the routed layout"
puts $file "# Port delays count from the clock ports: an input's is the specification's budget"
puts $file "# plus the clock's arrival at this register at $corner, an output's the budget less"
puts $file "# that arrival, late for -max and early for -min:"
dict for {key reference} $references {
  puts $file [format "#   %-12s %s %.2f ps" $key {*}$reference]
}
puts $file [join $handoff "\n"]
close $file
file delete $written

if {$corner eq "SS" && $mode eq "func"} {
  write_verilog $view_dir/$design.v
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
