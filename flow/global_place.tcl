# Macoma-RAST global placement, guide regions and scan stitching
source flow/common.tcl
source flow/reports.tcl
open_stage pdn
set block [ord::get_db_block]
file mkdir $out_dir/reports

# Global placement
# The placer reads a region only through a group, and then counts every fixed
# instance of the core against it (with the SRAMs each channel's utilization
# came out negative and the placer diverged), so the regions have no group and
# their members are gathered in after it. The timing-driven passes size and
# buffer only virtually: kept from an early, spread-out placement, their
# buffers came to 10,000 cells.
global_placement -timing_driven -routability_driven -density $place_density -keep_resize_below_overflow 0

# Guide regions
# The members of each region are mapped, in their placed arrangement, from the
# box that they span into their region. Legalization then moves them only as
# far as it must. Groups would make the regions fences for detailed placement,
# which then could not legalize the other cells that global placement had put
# inside them (530 walker cells and buffers failed, DPL-0034).
foreach region [$block getRegions] {
  set members [$region getRegionInsts]
  lassign [lindex [$region getBoundaries] 0] box
  set rx0 [$box xMin]
  set ry0 [$box yMin]
  set rx1 [$box xMax]
  set ry1 [$box yMax]
  set mx0 $rx1
  set my0 $ry1
  set mx1 $rx0
  set my1 $ry0
  foreach inst $members {
    lassign [$inst getLocation] x y
    set mx0 [expr {min($mx0, $x)}]
    set my0 [expr {min($my0, $y)}]
    set mx1 [expr {max($mx1, $x + [[$inst getMaster] getWidth])}]
    set my1 [expr {max($my1, $y + [[$inst getMaster] getHeight])}]
  }
  set sx [expr {$mx1 - $mx0 > $rx1 - $rx0 ? double($rx1 - $rx0) / ($mx1 - $mx0) : 1.0}]
  set sy [expr {$my1 - $my0 > $ry1 - $ry0 ? double($ry1 - $ry0) / ($my1 - $my0) : 1.0}]
  set dx [expr {min(max($mx0, $rx0), $rx1 - ($mx1 - $mx0) * $sx)}]
  set dy [expr {min(max($my0, $ry0), $ry1 - ($my1 - $my0) * $sy)}]
  foreach inst $members {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {round($dx + ($x - $mx0) * $sx)}] [expr {round($dy + ($y - $my0) * $sy)}]
  }
}

source flow/scan_stitch.tcl

# Reports for CI: region density after global placement (review finding R13)
# and the constraint check
density_report $out_dir/reports/global_place_density.txt
sta::redirect_file_begin $out_dir/reports/global_place_check_setup.txt
check_setup -verbose
sta::redirect_file_end
puts [exec cat $out_dir/reports/global_place_density.txt]
save_stage global_place
