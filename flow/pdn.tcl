# Macoma-RAST power grid: M1/M2 rails and an M8/M9 mesh, joined by via stacks
source flow/common.tcl
open_stage scan
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Standard cell grid
# The rails are joined straight to M9 by stacks at each crossing, so there is no
# strap on M3 to M7 and those layers stay for signals. M9 stripes of each net
# stand m9_pitch apart, VDD and VSS alternating, so that both nets cross every
# row segment of the SRAM array (14 um and wider). M8 carries only the ring in
# the die margin, which joins the M9 stripes at both ends: an M8 stripe over the
# rows would stand in the way of the stacks from the rails beneath it. The cut
# pitches keep the stacks' V6 and V8 arrays at the deck's spacing.
#
# Each stack has two cuts a level (-max_columns 2). With as many cuts as the
# 1.6 um stripe holds, its metal on M3 to M8 was 1.5 um wide, and the 12,272
# stacks under the stripes (one at each rail, every 0.27 um) walled off 1.5 um
# of every 5 um from the vertical signal layers: shorts and spacing against
# VDD and VSS on M3 were 11,532 of the 29,347 marker places after the first
# detailed route iterations. Two cuts make the stacks 0.14 to 0.19 um wide. A
# stack carries tens of microamperes (design review finding R9), far below
# what two cuts a level conduct; sign-off's IR drop judges the result.
define_pdn_grid -name core -voltage_domains Core -pins {M8 M9}
add_pdn_ring -grid core -layers {M8 M9} -widths [list $ring_width $ring_width] \
  -spacings [list $ring_spacing $ring_spacing] -core_offsets [list $ring_offset $ring_offset]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMs: their M4 supply stripes join the M9 stripes that cross them, again
# with two cuts a level, so that M5 to M7 over the array stay open for the
# buses that cross it (an SRAM draws about 5 mA over some 160 stacks a net)
define_pdn_grid -name sram -macro -cells $sram_master -voltage_domains Core -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 2

pdngen

# Review finding R9: no supply wire on M3 to M7. The only metal allowed there
# is the min-area patches that pdngen adds inside a via stack, which are no
# longer than the stack's M9 stripe is wide.
set misplaced 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni {M3 M4 M5 M6 M7}} continue
      if {[$box getWireShapeType] eq "DRCFILL" && [um [expr {max([$box getDX], [$box getDY])}]] <= $m9_width} continue
      incr misplaced
    }
  }
}
if {$misplaced} {
  error "pdn: $misplaced supply wires on M3 to M7"
}
puts "pdn: no supply wire on M3 to M7"

foreach name {VDD VSS} {
  check_power_grid -net $name
}
save_stage pdn
