# Macoma-RAST scan replacement: every DFFHQN becomes the SDFH of the same drive and Vt
source flow/common.tcl
open_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# SDFH has the same QN polarity as DFFHQN, so functional mode is unchanged. Its
# scan enable goes to scan_en, and until the chains are stitched after global
# placement each scan input takes the flop's own output.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set region [$inst getRegion]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  [$flop findITerm SI] connect [dict get $connections QN]
  if {$region ne "NULL"} {
    $region addInst $flop
  }
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH"

set left 0
foreach inst [$block getInsts] {
  if {[string match {DFF*} [[$inst getMaster] getName]]} {
    puts "scan: [inst_path $inst] is a [[$inst getMaster] getName] without a scan twin"
    incr left
  }
}
if {$left} {
  error "scan: $left flops left without scan"
}

report_design_area
save_stage scan
