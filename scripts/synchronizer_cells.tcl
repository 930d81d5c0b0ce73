# Lists the cell of each synchronizer stage in a netlist, and fails unless all
# ten are there and each is an LVT scan flop
#   tclsh scripts/synchronizer_cells.tcl NETLIST.v
set netlist [lindex $argv 0]
source flow/synchronizers.tcl
if {![file exists $netlist]} {
  puts "synchronizer_cells: FAIL, no netlist $netlist"
  exit 1
}

set stages {}
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {![regexp {^\s+(\S+)\s+\\?(\S+)\s*\(} $line -> master name]} continue
  if {[regexp $synchronizer_stage_pattern $name]} {
    dict set stages $name $master
  }
}
close $file

set status 0
dict for {name master} $stages {
  if {[regexp {^SDFH\S*_ASAP7_75t_L$} $master]} {
    puts "synchronizer_cells: $name $master"
  } else {
    puts "synchronizer_cells: FAIL $name is $master, not an LVT scan flop"
    set status 1
  }
}
set expected [expr {2 * $synchronizer_count}]
if {[dict size $stages] != $expected} {
  puts "synchronizer_cells: FAIL [dict size $stages] stage flops in $netlist, not $expected"
  set status 1
}
if {!$status} {
  puts "synchronizer_cells: PASS"
}
exit $status
