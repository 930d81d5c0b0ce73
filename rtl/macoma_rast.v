// Macoma-RAST top level. Setup, the coefficient buffer, the walker and its
// lanes form the front of the pipeline, and the HiZ control with its banks,
// update queue and tile output form the back. The stall is computed in the
// HiZ control and registered separately in every region that it holds.
module macoma_rast #(
  parameter LANES = 4
) (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         tri_valid,
  output wire         tri_ready,
  input  wire [207:0] tri_data,

  output wire         coef_valid,
  input  wire         coef_ready,
  output wire [255:0] coef_data,

  output wire         tile_valid,
  input  wire         tile_ready,
  output wire [63:0]  tile_data,

  input  wire         upd_valid,
  input  wire [63:0]  upd_data,
  output wire         upd_credit,

  input  wire         apb_pclk,
  input  wire         apb_presetn,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [16:0]  scan_in,
  output wire [16:0]  scan_out
);

  // Resets
  wire core_reset_n;
  wire apb_reset_n;

  macoma_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (core_reset_n)
  );

  macoma_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .reset_n_in  (apb_presetn),
    .test_mode   (test_mode),
    .reset_n_out (apb_reset_n)
  );

  // Register access crossing
  wire        reg_request;
  wire        reg_write;
  wire [11:0] reg_address;
  wire [31:0] reg_write_data;
  wire        reg_done;
  wire [31:0] reg_read_data;
  wire        reg_error;

  macoma_apb_bridge u_apb_bridge (
    .apb_pclk       (apb_pclk),
    .apb_reset_n    (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  // Configuration, status and counters
  wire        hiz_enable;
  wire [2:0]  cluster_id;
  wire [12:0] scissor_x_min;
  wire [12:0] scissor_x_max;
  wire [12:0] scissor_y_min;
  wire [12:0] scissor_y_max;
  wire        clear_request;
  wire        clear_busy;
  wire        setup_idle;
  wire        buffer_idle;
  wire        walker_idle;
  wire        back_idle;
  wire        count_tri_in;
  wire        count_tri_dropped;
  wire        count_quad_walked;
  wire        count_beat_out;
  wire [2:0]  count_tiles_culled;
  wire        count_upd_accepted;
  wire        count_upd_dropped;
  wire        count_stall;

  macoma_registers u_registers (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_done           (reg_done),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error),
    .hiz_enable         (hiz_enable),
    .cluster_id         (cluster_id),
    .scissor_x_min      (scissor_x_min),
    .scissor_x_max      (scissor_x_max),
    .scissor_y_min      (scissor_y_min),
    .scissor_y_max      (scissor_y_max),
    .clear_request      (clear_request),
    .clear_busy         (clear_busy),
    .idle               (setup_idle & buffer_idle & walker_idle & back_idle & ~clear_busy),
    .count_tri_in       (count_tri_in),
    .count_tri_dropped  (count_tri_dropped),
    .count_quad_walked  (count_quad_walked),
    .count_beat_out     (count_beat_out),
    .count_tiles_culled (count_tiles_culled),
    .count_upd_accepted (count_upd_accepted),
    .count_upd_dropped  (count_upd_dropped),
    .count_stall        (count_stall)
  );

  // Setup
  wire         stall_next;
  wire         record_valid;
  wire [255:0] record_packet;
  wire [433:0] record_walk;
  wire         buffer_hold;

  macoma_setup u_setup (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .tri_valid         (tri_valid),
    .tri_ready         (tri_ready),
    .tri_data          (tri_data),
    .cluster_id        (cluster_id),
    .hiz_enable        (hiz_enable),
    .pass_clear        (clear_request),
    .scissor_x_min     (scissor_x_min),
    .scissor_x_max     (scissor_x_max),
    .scissor_y_min     (scissor_y_min),
    .scissor_y_max     (scissor_y_max),
    .stall_next        (stall_next),
    .record_valid      (record_valid),
    .record_packet     (record_packet),
    .record_walk       (record_walk),
    .buffer_hold       (buffer_hold),
    .count_tri_in      (count_tri_in),
    .count_tri_dropped (count_tri_dropped),
    .idle              (setup_idle)
  );

  // Coefficient buffer
  wire         entry_valid;
  wire [255:0] entry_packet;
  wire [433:0] entry_walk;
  wire         entry_take;

  macoma_coef_buffer u_coef_buffer (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .stall_next    (stall_next),
    .record_valid  (record_valid),
    .record_packet (record_packet),
    .record_walk   (record_walk),
    .buffer_hold   (buffer_hold),
    .coef_valid    (coef_valid),
    .coef_ready    (coef_ready),
    .coef_data     (coef_data),
    .entry_valid   (entry_valid),
    .entry_packet  (entry_packet),
    .entry_walk    (entry_walk),
    .entry_take    (entry_take),
    .idle          (buffer_idle)
  );

  // Walker
  wire         issue_valid;
  wire [8:0]   issue_qx;
  wire [8:0]   issue_qy;
  wire [119:0] issue_edge;
  wire [55:0]  issue_depth;
  wire [59:0]  coef_edge_a;
  wire [59:0]  coef_edge_b;
  wire [2:0]   coef_top_left;
  wire [31:0]  coef_dzdx;
  wire [31:0]  coef_dzdy;
  wire [39:0]  coef_tile_box;
  wire [23:0]  coef_depth_lo;
  wire [23:0]  coef_depth_hi;
  wire         coef_saturated;
  wire [13:0]  coef_bound_lo;
  wire [13:0]  coef_bound_hi;
  wire [119:0] coef_spread;
  wire         lane_valid;
  wire         lane_last;
  wire [8:0]   lane_qx;
  wire [8:0]   lane_qy;
  wire [15:0]  lane_id;
  wire [1:0]   lane_cull_class;

  macoma_walker u_walker (
    .clk               (clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .stall_next        (stall_next),
    .entry_valid       (entry_valid),
    .entry_packet      (entry_packet),
    .entry_walk        (entry_walk),
    .entry_take        (entry_take),
    .issue_valid       (issue_valid),
    .issue_qx          (issue_qx),
    .issue_qy          (issue_qy),
    .issue_edge        (issue_edge),
    .issue_depth       (issue_depth),
    .coef_edge_a       (coef_edge_a),
    .coef_edge_b       (coef_edge_b),
    .coef_top_left     (coef_top_left),
    .coef_dzdx         (coef_dzdx),
    .coef_dzdy         (coef_dzdy),
    .coef_tile_box     (coef_tile_box),
    .coef_depth_lo     (coef_depth_lo),
    .coef_depth_hi     (coef_depth_hi),
    .coef_saturated    (coef_saturated),
    .coef_bound_lo     (coef_bound_lo),
    .coef_bound_hi     (coef_bound_hi),
    .coef_spread       (coef_spread),
    .lane_valid        (lane_valid),
    .lane_last         (lane_last),
    .lane_qx           (lane_qx),
    .lane_qy           (lane_qy),
    .lane_id           (lane_id),
    .lane_cull_class   (lane_cull_class),
    .count_quad_walked (count_quad_walked),
    .idle              (walker_idle)
  );

  // Lanes, one tile of the quad each
  wire [3:0]  lane_cover;
  wire [3:0]  lane_full;
  wire [55:0] lane_min_code;
  wire [55:0] lane_max_code;

  genvar tile;
  generate
    for (tile = 0; tile < LANES; tile = tile + 1) begin : g_lane
      macoma_lane #(
        .TILE (tile)
      ) u_lane (
        .clk           (clk),
        .scan_en       (scan_en),
        .stall_next    (stall_next),
        .issue_valid   (issue_valid),
        .issue_qx      (issue_qx),
        .issue_qy      (issue_qy),
        .issue_edge    (issue_edge),
        .issue_depth   (issue_depth),
        .coef_edge_a   (coef_edge_a),
        .coef_edge_b   (coef_edge_b),
        .coef_top_left (coef_top_left),
        .coef_dzdx     (coef_dzdx),
        .coef_dzdy     (coef_dzdy),
        .coef_tile_box (coef_tile_box),
        .coef_depth_lo (coef_depth_lo),
        .coef_depth_hi (coef_depth_hi),
        .coef_saturated (coef_saturated),
        .coef_bound_lo (coef_bound_lo),
        .coef_bound_hi (coef_bound_hi),
        .coef_spread   (coef_spread),
        .covered       (lane_cover[tile]),
        .full          (lane_full[tile]),
        .min_code      (lane_min_code[14*tile +: 14]),
        .max_code      (lane_max_code[14*tile +: 14])
      );
    end
  endgenerate

  // HiZ cache, updates and tile output
  macoma_hiz_control u_hiz (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .issue_qx           (issue_qx),
    .issue_qy           (issue_qy),
    .lane_valid         (lane_valid),
    .lane_last          (lane_last),
    .lane_qx            (lane_qx),
    .lane_qy            (lane_qy),
    .lane_id            (lane_id),
    .lane_cull_class    (lane_cull_class),
    .lane_cover         (lane_cover),
    .lane_full          (lane_full),
    .lane_min_code      (lane_min_code),
    .lane_max_code      (lane_max_code),
    .stall_next         (stall_next),
    .upd_valid          (upd_valid),
    .upd_data           (upd_data),
    .upd_credit         (upd_credit),
    .tile_valid         (tile_valid),
    .tile_ready         (tile_ready),
    .tile_data          (tile_data),
    .cluster_id         (cluster_id),
    .clear_request      (clear_request),
    .clear_busy         (clear_busy),
    .idle               (back_idle),
    .count_beat_out     (count_beat_out),
    .count_tiles_culled (count_tiles_culled),
    .count_upd_accepted (count_upd_accepted),
    .count_upd_dropped  (count_upd_dropped),
    .count_stall        (count_stall)
  );

  // Scan chains are stitched after placement
  assign scan_out = 17'd0;

endmodule
