# Floorplan check case: a placed database with its first SRAM turned to R90,
# written as DEF for the check, which must fail on that SRAM's orientation.
source flow/common.tcl
read_views
read_db $out_dir/place.odb
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}
file mkdir $out_dir/cases
write_def $out_dir/cases/floorplan_r90_sram.def
