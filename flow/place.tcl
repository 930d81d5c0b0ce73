# Macoma-RAST placement: port buffers, electrical repair, detailed placement and reports
source flow/common.tcl
source flow/reports.tcl
open_stage global_place
set block [ord::get_db_block]

# Ports and electrical repair
# Every switching port gets a buffer of its own next to its pin.
buffer_ports -inputs -outputs
repair_tie_fanout -separation 2.0 [get_lib_pins */[lindex $tie_low 0]/[lindex $tie_low 1]]
repair_tie_fanout -separation 2.0 [get_lib_pins */[lindex $tie_high 0]/[lindex $tie_high 1]]
estimate_parasitics -placement
keep_synchronizers 1
repair_design

# Detailed placement
detailed_placement
optimize_mirroring

# Setup repair
# Global placement sizes and buffers only virtually, so placed gates are still
# at their synthesized drive, with slews of 200 ps and more on the long lanes
# and walker nets. Repair here mostly resizes and swaps Vt; on the second RTL
# it took the worst slack from -115.6 to -2.9 ps with 67 buffers in 139 s.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 2000
detailed_placement
check_placement -verbose
global_connect
foreach name {VDD VSS} {
  check_power_grid -net $name
}

# Reports
estimate_parasitics -placement
report_place $out_dir/reports
save_stage place
