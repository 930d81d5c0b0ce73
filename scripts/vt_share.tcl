# Fails when SLVT cells exceed the specification's share of a netlist's standard cells
#   tclsh scripts/vt_share.tcl NETLIST.v|DESIGN.def [SETTINGS]
set netlist [lindex $argv 0]
source [expr {[llength $argv] > 1 ? [lindex $argv 1] : "flow/settings.tcl"}]
if {![file exists $netlist]} {
  puts "vt_share: FAIL, no netlist $netlist"
  exit 1
}

# Verilog instances ("  MASTER name (") or DEF components ("- name MASTER")
set count [dict create L 0 R 0 SL 0]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+(\S+_ASAP7_75t_(L|R|SL))\s+\S+\s*\(} $line -> master vt] &&
      ![regexp {^\s*-\s+\S+\s+(\S+_ASAP7_75t_(L|R|SL))\M} $line -> master vt]} continue
  # Fillers and taps are physical only; fill alone would outnumber the logic six to one
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  dict incr count $vt
}
close $file

set cells [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
if {$cells == 0} {
  puts "vt_share: FAIL, no standard cells in $netlist"
  exit 1
}
set share [expr {100.0 * [dict get $count SL] / $cells}]
puts [format "vt_share: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% (limit %s%%)" $cells \
  [expr {100.0 * [dict get $count L] / $cells}] [expr {100.0 * [dict get $count R] / $cells}] $share $slvt_max_pct]
if {$share > $slvt_max_pct} {
  puts "vt_share: FAIL, SLVT above $slvt_max_pct%"
  exit 1
}
puts "vt_share: PASS"
