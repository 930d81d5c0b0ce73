# Macoma-RAST scan stitching by placement, sourced after global placement
# 16 chains on clk and one on apb_pclk. Each chain covers a horizontal band of
# its domain's flops: it runs east along the band's lower half and back west
# along its upper half, so that both ends lie near the scan pins on the west
# edge. A synchronizer's second stage follows its first stage in the chain, so
# the first stage drives nothing but the second and never ends a chain.
set block [ord::get_db_block]

proc location {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops by domain; a synchronizer's second stage travels with its first
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [inst_path $inst] $inst
  }
}
set domains [dict create clk {} apb_pclk {}]
set follower [dict create]
dict for {path inst} $flops {
  if {[regexp {^(.*)/stage2_reg$} $path -> prefix] && [dict exists $flops $prefix/stage1_reg]} {
    dict set follower $prefix/stage1_reg $inst
    continue
  }
  dict lappend domains [clock_root [$inst findITerm CLK]] [list $inst {*}[location $inst]]
}

proc snake {flops} {
  set flops [lsort -real -index 2 $flops]
  set half [expr {[llength $flops] / 2}]
  concat [lsort -real -index 1 [lrange $flops 0 [expr {$half - 1}]]] \
    [lsort -real -decreasing -index 1 [lrange $flops $half end]]
}

set chains {}
set core_flops [lsort -real -index 2 [dict get $domains clk]]
set bands $core_chains
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * [llength $core_flops] / $bands}]
  set last [expr {($band + 1) * [llength $core_flops] / $bands - 1}]
  lappend chains [snake [lrange $core_flops $first $last]]
}
lappend chains [snake [dict get $domains apb_pclk]]

# Stitch: scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i]
proc link {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# The chain list for the scan shift simulation: index, ports, clock, length,
# and 1 where scan_out is the complement of scan_in (SDFH has only QN).
set chain_list [open $out_dir/scan_chains.txt w]
set index 0
foreach chain $chains clock [concat [lrepeat $bands clk] apb_pclk] {
  set order {}
  foreach flop $chain {
    set inst [lindex $flop 0]
    lappend order $inst
    if {[dict exists $follower [inst_path $inst]]} {
      lappend order [dict get $follower [inst_path $inst]]
    }
  }
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  foreach inst $order {
    link [$inst findITerm SI] $net
    set net [[$inst findITerm QN] getNet]
  }

  # scan_out was tied low until now
  set port [$block findBTerm scan_out\[$index\]]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
  puts $chain_list "$index scan_in\[$index\] scan_out\[$index\] $clock [llength $order] [expr {[llength $order] % 2}]"
  puts [format "scan_stitch: chain %2d on %-8s %4d flops" $index $clock [llength $order]]
  incr index
}
close $chain_list
