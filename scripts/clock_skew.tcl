# Clock skew at one clock's registers against the specification's limit, from a routed database or a netlist

set script [file normalize [info script]]
set clock_name [expr {[info exists env(SKEW_CLOCK)] ? $env(SKEW_CLOCK) : "clk"}]
set limit_ps [expr {[info exists env(SKEW_LIMIT_PS)] ? $env(SKEW_LIMIT_PS) : 80}]
set sdc [expr {[info exists env(SKEW_SDC)] ? $env(SKEW_SDC) : "constraints/macoma_rast.sdc"}]

# Each corner is judged in a session of its own.
if {![info exists env(SKEW_CORNER)]} {
  set corners [expr {[info exists env(SKEW_CORNERS)] ? $env(SKEW_CORNERS) : "SS FF"}]
  set failed 0
  foreach corner $corners {
    set env(SKEW_CORNER) $corner
    if {[catch {exec openroad -no_init -no_splash -exit $script >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  unset env(SKEW_CORNER)
  puts [expr {$failed ? "clock_skew: FAIL" : "clock_skew: PASS"}]
  exit $failed
}

set corner $env(SKEW_CORNER)
source [file join [file dirname $script] .. flow backend_setup.tcl]

proc fail {message} {
  puts "clock_skew $::corner: FAIL $message"
  exit 1
}

# Design and parasitics
if {[info exists env(SKEW_ODB)]} {
  if {![file exists $env(SKEW_ODB)]} { fail "no database $env(SKEW_ODB)" }
  read_db $env(SKEW_ODB)
  read_corner $corner
  set_backend_rc
  # Extracted on a routed database, estimated from placement before routing
  # The extracted figures reach the timer only through a SPEF written and read
  # back: annotated straight from extraction, every driver stayed unannotated
  # and the arrivals lacked all wire delay (a mean of 316 ps at SS against the
  # 491 ps of sign-off's port skew report on the layout of 3c93687).
  if {[design_is_routed]} {
    define_process_corner -ext_model_index 0 $rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    set spef_file [file join [expr {[info exists env(SKEW_WORK)] ? $env(SKEW_WORK) : "/tmp"}] clock_skew_[pid].spef]
    write_spef $spef_file
    # SKEW_SKIP_SPEF leaves the file unread: the bad case of backend_cases.
    if {![info exists env(SKEW_SKIP_SPEF)]} {
      read_spef $spef_file
    }
    file delete $spef_file
    # Most drivers must carry parasitics; the few left are constant and unloaded ones.
    with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
      fail "no parasitic annotation report"
    }
    set drivers [llength [get_nets -hierarchical *]]
    puts "clock_skew $corner: $unannotated of $drivers nets without parasitics"
    if {$unannotated > 0.01 * $drivers} {
      fail "$unannotated of $drivers nets without parasitics"
    }
  } else {
    puts "clock_skew $corner: no routing, parasitics estimated from placement"
    estimate_parasitics -placement
  }
} elseif {[info exists env(SKEW_NETLIST)] && [info exists env(SKEW_TOP)]} {
  if {![file exists $env(SKEW_NETLIST)]} { fail "no netlist $env(SKEW_NETLIST)" }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_corner $corner
  read_verilog $env(SKEW_NETLIST)
  link_design $env(SKEW_TOP)
} else {
  fail "set SKEW_ODB, or SKEW_NETLIST and SKEW_TOP"
}

if {![file exists $sdc]} { fail "no constraints $sdc" }
set ::macoma_mode func
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

if {![llength [get_clocks -quiet $clock_name]]} { fail "no clock $clock_name" }

# Arrivals: the midpoint of early and late, so that the OCV derates cancel.
# Macros are clocked ahead of their registers on purpose and are listed apart.
set register_arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set arrival [expr {($early + $late) / 2.0}]
  set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]
  if {$master} {
    lappend macro_arrivals [list $arrival [get_full_name $pin]]
  } else {
    lappend register_arrivals [list $arrival [get_full_name $pin]]
  }
}

if {![llength $register_arrivals]} { fail "no register on $clock_name" }

set sorted [lsort -real -index 0 $register_arrivals]
lassign [lindex $sorted 0] earliest earliest_pin
lassign [lindex $sorted end] latest latest_pin
set total 0.0
foreach entry $sorted {
  set total [expr {$total + [lindex $entry 0]}]
}
set mean [expr {$total / [llength $sorted]}]
set skew [expr {$latest - $earliest}]

puts [format "clock_skew %s: %d registers on %s, arrival %.1f to %.1f ps, mean %.1f ps" \
        $corner [llength $sorted] $clock_name $earliest $latest $mean]
puts [format "clock_skew %s: earliest %s, latest %s" $corner $earliest_pin $latest_pin]
foreach entry [lsort -real -index 0 $macro_arrivals] {
  lassign $entry arrival pin
  puts [format "clock_skew %s: macro %s at %.1f ps, %.1f ps from the mean" $corner $pin $arrival [expr {$arrival - $mean}]]
}

if {$skew > $limit_ps} {
  fail [format "skew %.1f ps over %s ps" $skew $limit_ps]
}
puts [format "clock_skew %s: PASS skew %.1f ps within %s ps" $corner $skew $limit_ps]
exit 0
