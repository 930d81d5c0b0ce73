# The scan enable tree in shift mode on a routed layout: from the scan_en pin to
# every SE pin of a scan flop or clock gate, its delay at SS and FF and the
# window in which the tester may change scan_en after a shift clock edge. The
# shift constraints hold scan_en by case analysis, so sign-off does not time it.
#   TREE_ODB=build/backend/final.odb TREE_SPEF=build/backend/final.spef openroad -exit scripts/scan_enable_tree.tcl
source flow/backend_setup.tcl

proc fail {message} {
  puts "scan_enable_tree: FAIL $message"
  exit 1
}

if {![info exists ::env(TREE_ODB)] || ![file exists $::env(TREE_ODB)]} {
  fail "set TREE_ODB to an existing database"
}
read_db $::env(TREE_ODB)
read_corners {SS FF}
set_backend_rc
# Without TREE_SPEF, on a database before routing, wires are estimated from placement
if {[info exists ::env(TREE_SPEF)]} {
  if {![file exists $::env(TREE_SPEF)]} {
    fail "no parasitics $::env(TREE_SPEF)"
  }
  foreach corner {SS FF} {
    read_spef -corner $corner $::env(TREE_SPEF)
  }
} else {
  puts "scan_enable_tree: no TREE_SPEF, parasitics estimated from placement"
  estimate_parasitics -placement
}
read_constraints shift 1

# scan_en free, with no external delay, against the clock of each load
set scan_enable [get_ports scan_en]
unset_case_analysis $scan_enable
set_false_path -from [get_clocks clk] -through $scan_enable -to [get_clocks apb_pclk]
set_false_path -from [get_clocks apb_pclk] -through $scan_enable -to [get_clocks clk]

set enable_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set pin [$inst findITerm SE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
    lappend enable_pins [sta::get_pin [string map {\\ {}} [$inst getName]]/SE]
  }
}
if {[llength $enable_pins] < 13000} {
  fail "only [llength $enable_pins] SE pins found"
}

# Path ends from the pin to every SE pin: {least greatest} of arrival or slack
proc spread {kind corner what} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $kind -corner $corner \
              -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $ends] < [llength $::enable_pins]} {
    fail "$kind paths reach [llength $ends] of [llength $::enable_pins] SE pins at $corner"
  }
  set values {}
  foreach path_end $ends {
    lappend values [sta::time_sta_ui [expr {$what eq "arrival" ? [[$path_end path] arrival] : [$path_end slack]}]]
  }
  set values [lsort -real $values]
  return [list [lindex $values 0] [lindex $values end]]
}

# The tree's delay, from an input edge at the pin
unset_input_delay $scan_enable
set_input_delay -clock clk 0 $scan_enable
set_input_delay -clock apb_pclk 0 -add_delay $scan_enable
foreach {kind corner} {max SS min FF} {
  lassign [spread $kind $corner arrival] least greatest
  puts [format "scan_enable_tree: %s, %d SE pins, %s delay from the pin %.1f to %.1f ps" \
          $corner [llength $enable_pins] [expr {$kind eq "max" ? "latest" : "earliest"}] $least $greatest]
}

# The window, counted as the port budgets are, from the mean clock arrival at the registers
unset_input_delay $scan_enable
set_input_delay {*}[at_mean_arrival clk] 0 $scan_enable
set_input_delay {*}[at_mean_arrival apb_pclk] 0 -add_delay $scan_enable
set setup [lindex [spread max SS slack] 0]
set hold [lindex [spread min FF slack] 0]
puts [format "scan_enable_tree: worst setup slack at SS %.1f ps, worst hold slack at FF %.1f ps, with no external delay" $setup $hold]
puts [format "scan_enable_tree: scan_en may reach its pin from %.1f ps to %.1f ps after a shift clock edge at the registers" \
        [expr {max(0.0, -$hold)}] $setup]
