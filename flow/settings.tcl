# Macoma-RAST flow settings, by stage. Read by Yosys, OpenROAD and the floorplan check.

# Design
set design macoma_rast
set lanes 4
set rtl_files [lsort [glob rtl/*.v]]
set sdc_func constraints/macoma_rast.func.sdc
set sdc_shift constraints/macoma_rast.shift.sdc
set out_dir build/flow
set threads 8

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram_256x128
set sram_lef $platform/lef/$sram_master.lef
set sram_lib $platform/lib/NLDM/$sram_master.lib

# Slow corner views. SIMPLE leads each group because Yosys builds a broken
# merged ABC library when the INVBUF file comes first.
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach family {SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                  INVBUF_%s_SS_nldm_220122.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    lappend slow_libs $platform/lib/NLDM/asap7sc7p5t_[format $family $vt]
  }
}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Cells kept out of mapping and repair: the kit's weak xp/x1p cells, flops
# without a scan twin or with asynchronous pins, negative-edge flops and latches.
set dont_use {*xp*_ASAP7* *x1p*_ASAP7* DFFHQx4_* DFFASRHQN* DFFLQ* DHL* DLL* SDFL* ICG*}

# Synthesis
set abc_delay 700
set abc_script $::env(FLOW_HOME)/scripts/abc_speed.script
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set slvt_max_pct 32

# Floorplan
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set target_utilization 0.54
# Placed utilization may lie this many points below or above the target; the
# upper allowance covers the port and repair buffers that placement adds.
set utilization_tolerance {1.0 2.0}
set aspect_ratio 4.0
set core_margin 3.24
set min_core_height 86.0
set sram_halo 1.0
set sram_orientations {R0 MY}
set pair_channel 16.0
set control_channel 20.0
set update_column 13.0
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pin order of each edge, written by scripts/pin_order.tcl
set pin_files {pins/macoma_rast.north.csv pins/macoma_rast.south.csv pins/macoma_rast.east.csv pins/macoma_rast.west.csv}

# Pin groups: side, layer and the ports they carry
set pin_groups {
  triangle    {side north layer M5 ports {tri_valid tri_ready tri_data[*]}}
  coefficient {side south layer M5 ports {coef_valid coef_ready coef_data[*]}}
  tile        {side south layer M5 ports {tile_valid tile_ready tile_data[*]}}
  update      {side east  layer M4 ports {upd_valid upd_data[*] upd_credit}}
  apb         {side west  layer M4 ports {apb_pclk apb_presetn apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_prdata[*] apb_pready apb_pslverr}}
  core        {side west  layer M4 ports {clk rst_n}}
  scan        {side west  layer M4 ports {scan_en test_mode scan_in[*] scan_out[*]}}
}

# Power grid
set supply_layers {M8 M9}
set rail_layers {M1 M2}
set m9_width 1.6
set m9_pitch 10.0
set ring_width 0.8
set ring_spacing 0.4
set ring_offset 0.9

# Routing: signals on M2 to M7 (M1 only inside the cells), supplies on M8 and M9
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set max_signal_layer M7

# Scan
set core_chains 16

# Placement
set place_density 0.62
