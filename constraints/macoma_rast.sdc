# Macoma-RAST constraints for the mode in ::macoma_mode (func or shift)

if {![info exists ::macoma_mode] || $::macoma_mode ni {func shift}} {
  error "macoma_rast.sdc: set ::macoma_mode to func or shift before reading it"
}
set functional [expr {$::macoma_mode eq "func"}]

# Clocks
if {$functional} {
  set clk_period 941.176
  set apb_period 5000
} else {
  set clk_period 10000
  set apb_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 150 [get_clocks apb_pclk]
set_clock_uncertainty -hold 8 [get_clocks apb_pclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has only a typical view, so its arcs get twice the cells' derate.
# Its setup and hold times grow by 10% on both sides, which is the pessimistic way for each.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -early 1.10 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_check -late 1.10 [get_lib_cells */fakeram_256x128]

# Test controls
if {$functional} {
  # Functional mode: scan shift is off and the resets come through their synchronizers.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
} else {
  # Shift mode: every scan flop takes its scan input, every clock gate is open and
  # the tester drives both resets directly.
  set_case_analysis 1 [get_ports {scan_en test_mode}]
}

# Port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port groups
set triangle_in   [get_ports {tri_valid tri_data[*]}]
set triangle_out  [get_ports tri_ready]
set coef_in       [get_ports coef_ready]
set coef_out      [get_ports {coef_valid coef_data[*]}]
set tile_in       [get_ports tile_ready]
set tile_out      [get_ports {tile_valid tile_data[*]}]
set update_in     [get_ports {upd_valid upd_data[*]}]
set update_out    [get_ports upd_credit]
set apb_in        [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out       [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
# Scan chains 0 to 15 run on clk, chain 16 on apb_pclk
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in scan_in\[$chain\]
  lappend core_scan_out scan_out\[$chain\]
}
set core_scan_in  [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set apb_scan_in   [get_ports {scan_in[16]}]
set apb_scan_out  [get_ports {scan_out[16]}]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_pclk]

if {$functional} {
  set core_inputs  [concat $triangle_in $coef_in $tile_in $core_scan_in]
  set core_outputs [concat $triangle_out $coef_out $tile_out $update_out $core_scan_out]

  set_input_delay {*}$core_clock -max 376 $core_inputs
  set_input_delay {*}$core_clock -min 0 $core_inputs
  set_output_delay {*}$core_clock -max 376 $core_outputs
  set_output_delay {*}$core_clock -min 0 $core_outputs

  # The render backends are a distant neighbour.
  set_input_delay {*}$core_clock -max 518 $update_in
  set_input_delay {*}$core_clock -min 0 $update_in

  set_input_delay {*}$apb_clock -max 2500 [concat $apb_in $apb_scan_in]
  set_input_delay {*}$apb_clock -min 0 [concat $apb_in $apb_scan_in]
  set_output_delay {*}$apb_clock -max 2500 [concat $apb_out $apb_scan_out]
  set_output_delay {*}$apb_clock -min 0 [concat $apb_out $apb_scan_out]

  # The resets are asynchronous. They get a clock only so that their paths are
  # timed at all; the bound under Asynchronous resets is what holds them.
  set_input_delay {*}$core_clock 0 [get_ports rst_n]
  set_input_delay {*}$apb_clock 0 [get_ports apb_presetn]
} else {
  # Shift: every port 30% of the 10 ns period, resets included
  set shift_budget [expr {0.3 * $clk_period}]
  set core_inputs  [concat $triangle_in $coef_in $tile_in $update_in $core_scan_in [get_ports rst_n]]
  set core_outputs [concat $triangle_out $coef_out $tile_out $update_out $core_scan_out]
  set apb_inputs   [concat $apb_in $apb_scan_in [get_ports apb_presetn]]
  set apb_outputs  [concat $apb_out $apb_scan_out]

  set_input_delay {*}$core_clock -max $shift_budget $core_inputs
  set_input_delay {*}$core_clock -min 0 $core_inputs
  set_output_delay {*}$core_clock -max $shift_budget $core_outputs
  set_output_delay {*}$core_clock -min 0 $core_outputs

  set_input_delay {*}$apb_clock -max $shift_budget $apb_inputs
  set_input_delay {*}$apb_clock -min 0 $apb_inputs
  set_output_delay {*}$apb_clock -max $shift_budget $apb_outputs
  set_output_delay {*}$apb_clock -min 0 $apb_outputs
}

# Clock domain crossings
# clk and apb_pclk are asynchronous. Every crossing enters a two-flop synchronizer or
# is data held stable by the request and acknowledge handshake, so it gets a bound of
# 800 ps, less than a core cycle, in place of a clocked check.
set_max_delay -ignore_clock_latency 800 -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same bound from the APB side into the core side
set_max_delay -ignore_clock_latency 800 -from [get_clocks apb_pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning; the bound above keeps the path timed.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# Likewise from the APB side into the core side
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]

# Asynchronous resets
if {$functional} {
  # rst_n and apb_presetn are asynchronous and reach only the first stage of their
  # reset synchronizers, so the wire from the pin gets a bound instead of a clocked check.
  set_max_delay -ignore_clock_latency 800 -from [get_ports {rst_n apb_presetn}]
  # No hold check on an asynchronous pin; the bound above still holds the path.
  set_false_path -hold -from [get_ports {rst_n apb_presetn}]
}
