# Synchronizer stages
# Both flops of each of the five two-flop synchronizers keep the cell that
# synthesis gave them, an LVT flop (a scan flop after the scan stage): a slower
# threshold voltage resolves metastability more slowly. The stages that repair
# cells set the instances' dont_touch flag, so the resizer leaves them alone.
# The database refuses to disconnect a pin of a dont_touch instance, and the
# resizer then buffers no net that reaches one, so the flag is cleared while
# the tree stage moves clock and scan pins, while the scan enable tree is
# built, and for hold repair, which only adds buffers.
set synchronizer_stage_pattern {(^|/)u_(\w+_)?sync/stage[12]_reg$}
set synchronizer_count 5

proc synchronizer_stages {} {
  set stages {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::synchronizer_stage_pattern [string map {\\ {}} [$inst getName]]]} {
      lappend stages $inst
    }
  }
  if {[llength $stages] != 2 * $::synchronizer_count} {
    error "synchronizers: found [llength $stages] stage flops, not [expr {2 * $::synchronizer_count}]"
  }
  return $stages
}

proc keep_synchronizers {keep} {
  foreach inst [synchronizer_stages] {
    $inst setDoNotTouch $keep
  }
}

proc repair_hold {args} {
  keep_synchronizers 0
  set failed [catch {repair_timing -hold {*}$args} message]
  keep_synchronizers 1
  if {$failed} {
    error $message
  }
}
