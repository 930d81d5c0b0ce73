# Cell count, area and Vt share by unit of a flat Macoma-RAST netlist
source flow/settings.tcl
set netlist [lindex $argv 0]

# Cell sizes from the LEFs
set area [dict create]
foreach lef [concat $cell_lefs [list $sram_lef]] {
  set file [open $lef]
  set master ""
  while {[gets $file line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> master]} continue
    if {$master ne "" && [regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)} $line -> width height]} {
      dict set area $master [expr {$width * $height}]
      set master ""
    }
  }
  close $file
}

proc field {unit key} {
  expr {[dict exists $unit $key] ? [dict get $unit $key] : 0}
}

proc add {key item amount} {
  global units
  if {![dict exists $units $key]} {
    dict set units $key {}
  }
  dict set units $key $item [expr {[field [dict get $units $key] $item] + $amount}]
}

# Instances: "MASTER \name (" or "MASTER name ("
set units [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s*\($} $line -> master name]} continue
  if {![dict exists $area $master]} continue
  set parts [split $name /]
  set keys [list total]
  if {[llength $parts] == 1} {
    lappend keys (top)
  } else {
    lappend keys [lindex $parts 0]
    if {[llength $parts] > 2} {
      lappend keys [join [lrange $parts 0 1] /]
    }
  }
  set vt [expr {[string match *_SL $master] ? "slvt" : [string match *_R $master] ? "rvt" : [string match *_L $master] ? "lvt" : "macro"}]
  set flop [string match {*DFF*} $master]
  foreach key $keys {
    add $key cells 1
    add $key $vt 1
    add $key flops $flop
    add $key area [dict get $area $master]
  }
}
close $file

puts [format "%-36s %8s %7s %10s %6s %6s %6s %6s" unit cells flops area_um2 LVT% RVT% SLVT% macros]
# Units at the top level, and their parts of 100 cells or more
foreach key [lsort [dict keys $units]] {
  set unit [dict get $units $key]
  set cells [dict get $unit cells]
  if {[llength [split $key /]] > 1 && $cells < 100} continue
  set std [expr {$cells - [field $unit macro]}]
  set shares {}
  foreach vt {lvt rvt slvt} {
    lappend shares [expr {$std ? 100.0 * [field $unit $vt] / $std : 0.0}]
  }
  set label [expr {[llength [split $key /]] > 1 ? "  $key" : $key}]
  puts [format "%-36s %8d %7d %10.1f %6.1f %6.1f %6.1f %6d" $label $cells [field $unit flops] \
    [dict get $unit area] {*}$shares [field $unit macro]]
}
