# Read-back of the hand-off views at SS and FF, and their port slacks against sign-off's
#
#   openroad -exit scripts/check_views.tcl   (VIEWS_DIR, VIEWS_STAMP, SIGNOFF_DIR, VIEWS_CHECK_DIR)
#
# Each corner is read twice, each in a session of its own: the LEF and Liberty
# model inside a small top, and the netlist with its SPEF. Both take the
# corner's hand-off func SDC, so the top's ports carry the block's budgets.

set design macoma_rast
proc setting {name default} {
  expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set views [setting VIEWS_DIR build/backend/views]
set stamp [setting VIEWS_STAMP build/backend/views.stamp]
set signoff_dir [setting SIGNOFF_DIR build/signoff]
set out [setting VIEWS_CHECK_DIR build/backend/views_check]
set corners {SS FF}

# Slack agreement in ps. write_timing_model leaves the 5% derates out of its
# arcs, and the top's derates reach the clock-to-output arcs but not the
# setup and hold arcs, so the model may stand off the netlist by the derates'
# spread, 10% of the clock's insertion delay.
set model_share 0.10
# Sign-off drives clk through a BUFx2, which the views leave out, and which
# moves its input budgets by about 4 ps at SS and 2 ps at FF.
set signoff_tolerance 5.0
# Clocks and resets are not compared: the resets have a bound from the pin
# that ignores clock latency, which the model cannot hold.
set uncompared_ports {clk apb_pclk rst_n apb_presetn}

# One session: the model top or the netlist, at one corner
if {[info exists env(VIEWS_SESSION)]} {
  source flow/backend_setup.tcl
  set_thread_count 4
  set corner $env(VIEWS_CORNER)
  set kind $env(VIEWS_SESSION)

  read_lef $tech_lef
  foreach file [corner_libraries $corner] {
    read_liberty $file
  }

  if {$kind eq "model"} {
    read_lef $views/$design.lef
    read_liberty $views/${design}_$corner.lib

    # LEF pins against Liberty pins
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      error "check_views: no macro $design in $views/$design.lef"
    }
    set lef_pins {}
    set directions {}
    foreach mterm [$master getMTerms] {
      lappend lef_pins [$mterm getName]
      dict set directions [$mterm getName] [list [$mterm getSigType] [$mterm getIoType]]
    }
    set cell [get_lib_cells ${design}_$corner/$design]
    set lib_pins {}
    set ports [$cell liberty_port_iterator]
    while {[$ports has_next]} {
      set port [$ports next]
      if {![$port is_bus]} {
        lappend lib_pins [$port name]
        continue
      }
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend lib_pins [[$members next] name]
      }
      $members finish
    }
    $ports finish
    set only_lef {}
    foreach pin $lef_pins {
      if {$pin ni $lib_pins} {
        lappend only_lef $pin
      }
    }
    set only_lib {}
    foreach pin $lib_pins {
      if {$pin ni $lef_pins} {
        lappend only_lib $pin
      }
    }
    if {[llength $only_lef] || [llength $only_lib]} {
      error "check_views: LEF and Liberty pins differ: only in the LEF [lrange $only_lef 0 9], only in the Liberty [lrange $only_lib 0 9]"
    }
    puts "check_views: $corner LEF and Liberty agree on [llength $lef_pins] pins"

    # Top with the block's own port names, one bus a group
    set buses {}
    dict for {pin type} $directions {
      lassign $type signal direction
      if {$signal ne "SIGNAL"} continue
      set index -1
      if {![regexp {^(\w+)\[(\d+)\]$} $pin -> name index]} {
        set name $pin
      }
      set width [expr {[dict exists $buses $name] ? max([lindex [dict get $buses $name] 1], $index + 1) : $index + 1}]
      dict set buses $name [list [string tolower $direction] $width]
    }
    set top $out/top_$corner.v
    set file [open $top w]
    puts $file "module views_top ([join [dict keys $buses] {, }]);"
    dict for {name bus} $buses {
      lassign $bus direction width
      puts $file [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $name;" : "  $direction $name;"}]
    }
    puts $file "  $design u_block ([join [lmap name [dict keys $buses] {string cat .$name ($name)}] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $top
    link_design views_top
  } else {
    foreach lef [concat $cell_lefs [list $sram_lef]] {
      read_lef $lef
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
  }
  read_sdc $views/${design}_func_$corner.sdc

  # Each port's worst setup and hold slack in ps
  set file [open $out/${kind}_$corner.tsv w]
  foreach port [get_ports *] {
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set slacks {}
    foreach side {max min} {
      set ends [expr {$direction eq "input" ? [find_timing_paths -from $port -path_delay $side]
                                             : [find_timing_paths -to $port -path_delay $side]}]
      set slack none
      foreach end $ends {
        set value [sta::time_sta_ui [$end slack]]
        if {abs($value) < 1e9 && ($slack eq "none" || $value < $slack)} {
          set slack $value
        }
      }
      lappend slacks [expr {$slack eq "none" ? $slack : [format %.2f $slack]}]
    }
    puts $file [join [list [get_name $port] $direction {*}$slacks] "\t"]
  }
  close $file
  report_checks -path_delay max -group_path_count 2 -format end
  report_checks -path_delay min -group_path_count 2 -format end
  exit
}

# Driver
file mkdir $out
set failures 0
proc fail {text} {
  puts "FAIL $text"
  incr ::failures
}

foreach name [list $design.lef $design.gds $design.v \
                ${design}_SS.lib ${design}_FF.lib ${design}_SS.spef ${design}_FF.spef \
                ${design}_func_SS.sdc ${design}_func_FF.sdc ${design}_shift_SS.sdc ${design}_shift_FF.sdc] {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "view $views/$name is missing or empty"
  }
}
if {$failures} {
  exit 1
}

# Liberty headers name the SRAM estimate; the clock's insertion sets the
# model's tolerance
foreach corner $corners {
  set file [open $views/${design}_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {comment\s*:\s*"[^"]*Estimate: [^"]*fakeram_256x128[^"]*typical} [string range $text 0 4000]]} {
    fail "${design}_$corner.lib: its header does not mark the SRAM's typical-only view as an estimate"
  }
  if {![regexp {pin\("clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
    fail "${design}_$corner.lib: no insertion delay on clk"
    continue
  }
  dict set model_tolerance $corner [expr {$model_share * $insertion}]
}

# Sessions, the fast model first, so that a bad view stops the check early
foreach kind {model netlist} {
  foreach corner $corners {
    set env(VIEWS_SESSION) $kind
    set env(VIEWS_CORNER) $corner
    set env(VIEWS_DIR) $views
    set env(VIEWS_CHECK_DIR) $out
    set log $out/${kind}_$corner.log
    file delete $out/${kind}_$corner.tsv
    if {[catch {exec openroad -no_init -no_splash -exit [file normalize [info script]] > $log 2>@1}]} {
      fail "$kind session at $corner stopped (see $log)"
      foreach line [lrange [split [string trim [exec tail -5 $log]] "\n"] 0 end] {
        puts "  $line"
      }
      exit 1
    }
  }
}
unset env(VIEWS_SESSION)

proc read_slacks {path} {
  set slacks {}
  set file [open $path]
  foreach line [split [string trim [read $file]] "\n"] {
    if {[llength [split $line "\t"]] != 4} {
      error "check_views: unread line in $path: $line"
    }
    lassign [split $line "\t"] port direction setup hold
    dict set slacks $port [list $direction $setup $hold]
  }
  close $file
  return $slacks
}

# Sign-off's slacks of port paths, from its timing tables of the same layout:
# an output's own, and for an input the worst endpoint whose worst path starts
# there. An input whose paths all end where another path is worse has none.
proc signoff_slacks {path} {
  set slacks {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {![string match "slack\t*" $line]} continue
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      error "check_views: unread line in $path: $line"
    }
    lassign $fields - side role at_port slack endpoint startpoint
    set column [expr {$side eq "max" ? 0 : 1}]
    set port [expr {$at_port ? $endpoint : $startpoint}]
    if {!$at_port && [string match */* $startpoint]} continue
    set slack [expr {$slack * 1000.0}]
    if {![dict exists $slacks $port]} {
      dict set slacks $port {none none}
    }
    set old [lindex [dict get $slacks $port] $column]
    if {$old eq "none" || $slack < $old} {
      dict set slacks $port [lreplace [dict get $slacks $port] $column $column $slack]
    }
  }
  close $file
  return $slacks
}

set report $signoff_dir/report.json
set file [open $stamp]
set stamp_text [read $file]
close $file
if {![regexp {([0-9a-f]{64})\s+\S*final\.odb} $stamp_text -> views_layout]} {
  error "check_views: no final.odb in $stamp"
}
set file [open $report]
set report_text [read $file]
close $file
if {![regexp {"[^"]*final\.odb":\s*"([0-9a-f]{64})"} $report_text -> signoff_layout]} {
  error "check_views: no final.odb in $report"
}
if {$views_layout ne $signoff_layout} {
  fail "sign-off in $signoff_dir timed another layout ([string range $signoff_layout 0 11]) than the views ([string range $views_layout 0 11])"
}

# Port groups for the summary
set groups {
  triangle {tri_*} coefficient {coef_*} tile {tile_*} update {upd_*}
  apb {apb_*} reset {rst_n} scan {scan_*}
}
proc group_of {port} {
  foreach {group pattern} $::groups {
    if {[string match $pattern $port]} {
      return $group
    }
  }
  return other
}
proc worse {a b} {
  expr {$a eq "none" ? $b : ($b eq "none" ? $a : min($a, $b))}
}
proc show {value} {
  expr {$value eq "none" ? "-" : [format %.1f $value]}
}

puts [format "%-6s %-12s %-4s %-6s %9s %9s %9s" corner group dir check model netlist signoff]
foreach corner $corners {
  set model [read_slacks $out/model_$corner.tsv]
  set netlist [read_slacks $out/netlist_$corner.tsv]
  set signoff [signoff_slacks $signoff_dir/timing/func/$corner/sta.tsv]
  set compared 0
  set uncompared {}
  set worst {}

  set tolerance [dict get $model_tolerance $corner]
  set largest 0.0
  dict for {port record} $netlist {
    lassign $record direction net_setup net_hold
    if {$port in $uncompared_ports} continue
    if {![dict exists $model $port]} {
      fail "$corner: port $port of the netlist is not in the model top"
      continue
    }
    lassign [dict get $model $port] - model_setup model_hold
    set signoff_pair [expr {[dict exists $signoff $port] ? [dict get $signoff $port] : {none none}}]
    foreach check {setup hold} net_value [list $net_setup $net_hold] model_value [list $model_setup $model_hold] \
        signoff_value $signoff_pair {
      if {($net_value eq "none") != ($model_value eq "none")
          || ($net_value ne "none" && abs($net_value - $model_value) > $tolerance)} {
        fail "$corner $check $port: model [show $model_value] ps, netlist [show $net_value] ps"
      } elseif {$net_value ne "none"} {
        set largest [expr {max($largest, abs($net_value - $model_value))}]
      }
      # Sign-off's figure for an input stands above the input's worst slack
      # when that path ends where another path is worse; those are not compared.
      if {$signoff_value eq "none" || ($direction eq "input" && $net_value ne "none"
                                       && $net_value < $signoff_value - $signoff_tolerance)} {
        if {$net_value ne "none"} {
          lappend uncompared "$port/$check"
        }
      } elseif {$net_value eq "none" || abs($net_value - $signoff_value) > $signoff_tolerance} {
        fail "$corner $check $port: netlist [show $net_value] ps, sign-off [show $signoff_value] ps"
      } else {
        incr compared
      }
      set key [list [group_of $port] $direction $check]
      set old [expr {[dict exists $worst $key] ? [dict get $worst $key] : {none none none}}]
      dict set worst $key [lmap a $old b [list $model_value $net_value $signoff_value] {worse $a $b}]
    }
  }
  dict for {port -} $model {
    if {![dict exists $netlist $port]} {
      fail "$corner: port $port of the model top is not in the netlist"
    }
  }
  foreach key [lsort [dict keys $worst]] {
    lassign $key group direction check
    puts [format "%-6s %-12s %-4s %-6s %9s %9s %9s" $corner $group [string range $direction 0 2] $check \
            {*}[lmap value [dict get $worst $key] {show $value}]]
  }
  puts [format "%s: the model stands at most %.1f ps off the netlist (tolerance %.1f ps)" $corner $largest $tolerance]
  puts "$corner: $compared port slacks agree with sign-off's within $signoff_tolerance ps;\
 [llength $uncompared] have no sign-off figure of their own ([lrange $uncompared 0 3] ...); not compared: $uncompared_ports"
}

if {$failures} {
  puts "check_views: FAIL ($failures)"
  exit 1
}
puts "check_views: PASS"
