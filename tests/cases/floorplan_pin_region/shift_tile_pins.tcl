# Floorplan check case: the tile pins written and placed 24 um west, under the
# fourth SRAM and each on its row, so the check must fail on the region alone.
source flow/common.tcl
read_views
read_db $out_dir/place.odb
set case $out_dir/cases/floorplan_pin_region
file mkdir $case

# Pin order with the tile rows moved
set shift 24.0
set files {}
foreach file $pin_files {
  set in [open $file]
  set out [open $case/[file tail $file] w]
  while {[gets $in line] >= 0} {
    set fields [split $line ,]
    if {[lindex $fields 1] eq "tile"} {
      lset fields 4 [format %.3f [expr {[lindex $fields 4] - $shift}]]
      set line [join $fields ,]
    }
    puts $out $line
  }
  close $in
  close $out
  lappend files $case/[file tail $file]
}

# Tile pins placed from it
foreach row [read_pin_order $files] {
  dict with row {
    if {$group ne "tile"} continue
    place_pin -pin_name $pin -layer $layer -location [list $offset [expr {$depth / 2}]] -pin_size [list $width $depth]
  }
}

set settings [open $case/settings.tcl w]
puts $settings "source flow/settings.tcl"
puts $settings [list set pin_files $files]
close $settings

# A database, since a DEF would lose the floorplan's plan
write_db $case/place.odb
