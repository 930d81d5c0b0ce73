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
#
# Members that fit are only shifted in. Members spread wider or taller than
# their region were once scaled into it along that axis alone: the HiZ control,
# spread over 100 um and more of the array's bottom strip, was squeezed into its
# 20 um channel, where the densest 40 rows came to 86% after legalization and a
# third of the first detailed route's markers lay. Such a region now gets a
# box of its full width (less the SRAM halo) and the height that its members
# fill to guide_density, centred on their area's median height, and its members
# are spread over that box by recursive bisection: sorted along the longer side
# of the box, split at half their area, and the box split in proportion, down to
# one cell. That keeps their order along each axis and bounds their density.
# guide_density leaves room for the hold buffers in front of the SRAM pins and
# for the clock tree.
set guide_density 0.45

proc bisect_into {cells x0 y0 x1 y1} {
  # cells: list of {inst x y area}; places each cell's centre in its share of the box
  set n [llength $cells]
  if {$n == 0} {
    return
  }
  if {$n == 1} {
    lassign [lindex $cells 0] inst
    set master [$inst getMaster]
    $inst setLocation [expr {round(($x0 + $x1) / 2.0 - [$master getWidth] / 2.0)}] \
      [expr {round(($y0 + $y1) / 2.0 - [$master getHeight] / 2.0)}]
    return
  }
  set vertical [expr {$x1 - $x0 >= $y1 - $y0}]
  set sorted [lsort -real -index [expr {$vertical ? 1 : 2}] $cells]
  set total 0.0
  foreach cell $sorted {
    set total [expr {$total + [lindex $cell 3]}]
  }
  set half 0.0
  set k 0
  while {$k < $n - 1 && $half + [lindex $sorted $k 3] <= $total / 2.0} {
    set half [expr {$half + [lindex $sorted $k 3]}]
    incr k
  }
  if {$k == 0} {
    set half [lindex $sorted 0 3]
    set k 1
  }
  set share [expr {$half / $total}]
  set low [lrange $sorted 0 [expr {$k - 1}]]
  set high [lrange $sorted $k end]
  if {$vertical} {
    set xm [expr {$x0 + ($x1 - $x0) * $share}]
    bisect_into $low $x0 $y0 $xm $y1
    bisect_into $high $xm $y0 $x1 $y1
  } else {
    set ym [expr {$y0 + ($y1 - $y0) * $share}]
    bisect_into $low $x0 $y0 $x1 $ym
    bisect_into $high $x0 $ym $x1 $y1
  }
}

foreach region [$block getRegions] {
  set members [$region getRegionInsts]
  if {[llength $members] == 0} continue
  lassign [lindex [$region getBoundaries] 0] box
  set rx0 [$box xMin]
  set ry0 [$box yMin]
  set rx1 [$box xMax]
  set ry1 [$box yMax]
  set mx0 $rx1
  set my0 $ry1
  set mx1 $rx0
  set my1 $ry0
  set area 0.0
  set cells {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set master [$inst getMaster]
    set mx0 [expr {min($mx0, $x)}]
    set my0 [expr {min($my0, $y)}]
    set mx1 [expr {max($mx1, $x + [$master getWidth])}]
    set my1 [expr {max($my1, $y + [$master getHeight])}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
    set area [expr {$area + $cell_area}]
    lappend cells [list $inst [expr {$x + [$master getWidth] / 2.0}] [expr {$y + [$master getHeight] / 2.0}] $cell_area]
  }
  if {$mx1 - $mx0 <= $rx1 - $rx0 && $my1 - $my0 <= $ry1 - $ry0} {
    # Shift only
    set dx [expr {min(max($mx0, $rx0), $rx1 - ($mx1 - $mx0)) - $mx0}]
    set dy [expr {min(max($my0, $ry0), $ry1 - ($my1 - $my0)) - $my0}]
    foreach inst $members {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
    puts [format "global_place: guide %-28s %5d cells %8.1f um2, shifted by %.2f, %.2f um" [$region getName] \
      [llength $members] [um [um $area]] [um $dx] [um $dy]]
    continue
  }
  # Spread by bisection over a box of the region's width
  set halo [dbu $sram_halo]
  set bx0 [expr {$rx0 + $halo}]
  set bx1 [expr {$rx1 - $halo}]
  set height [expr {min(double($ry1 - $ry0), $area / ($guide_density * ($bx1 - $bx0)))}]
  set by_area [lsort -real -index 2 $cells]
  set acc 0.0
  foreach cell $by_area {
    set acc [expr {$acc + [lindex $cell 3]}]
    if {$acc >= $area / 2.0} {
      set median [lindex $cell 2]
      break
    }
  }
  set by0 [expr {min(max($median - $height / 2.0, $ry0), $ry1 - $height)}]
  set by1 [expr {$by0 + $height}]
  bisect_into $cells $bx0 $by0 $bx1 $by1
  puts [format "global_place: guide %-28s %5d cells %8.1f um2 spanning %.1f x %.1f um, spread over x %.2f .. %.2f, y %.2f .. %.2f (%.0f%%)" \
    [$region getName] [llength $members] [um [um $area]] [um [expr {$mx1 - $mx0}]] [um [expr {$my1 - $my0}]] \
    [um $bx0] [um $bx1] [um $by0] [um $by1] [expr {100.0 * $area / (($bx1 - $bx0) * ($by1 - $by0))}]]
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
