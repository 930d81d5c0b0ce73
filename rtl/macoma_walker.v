// Walks each triangle's quad range row by row over the quads this cluster
// owns, issuing one quad a cycle to the lanes. The edge values and the plane
// depth, which the buffer has already moved to tile 0's test corners, are kept
// by additions only: +4 quads along a row, and from the row's first quad to
// the next row's first quad at a row change. An entry is taken in the cycle
// its record is needed, so its first quad follows the previous triangle's last
// quad without a gap.
module macoma_walker (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         stall_next,

  input  wire         entry_valid,
  input  wire [255:0] entry_packet,
  input  wire [433:0] entry_walk,
  output wire         entry_take,

  output reg          issue_valid,
  output reg  [8:0]   issue_qx,
  output reg  [8:0]   issue_qy,
  output reg  [119:0] issue_edge,
  output reg  [55:0]  issue_depth,
  output reg  [59:0]  coef_edge_a,
  output reg  [59:0]  coef_edge_b,
  output reg  [2:0]   coef_top_left,
  output reg  [31:0]  coef_dzdx,
  output reg  [31:0]  coef_dzdy,
  output reg  [39:0]  coef_tile_box,
  output reg  [23:0]  coef_depth_lo,
  output reg  [23:0]  coef_depth_hi,
  output reg          coef_saturated,
  output reg  [13:0]  coef_bound_lo,
  output reg  [13:0]  coef_bound_hi,
  output reg  [119:0] coef_spread,

  output reg          lane_valid,
  output reg          lane_last,
  output reg  [8:0]   lane_qx,
  output reg  [8:0]   lane_qy,
  output reg  [15:0]  lane_id,
  output reg  [1:0]   lane_cull_class,

  output wire         count_quad_walked,
  output wire         idle
);

  // Local reset and stall copy
  (* keep *) reg reset_local_n;
  (* keep *) reg stall;

  always @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  always @(posedge clk) begin
    if (!reset_local_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Record fields
  wire [119:0] record_edge = entry_walk[119:0];
  wire [59:0]  record_a = entry_walk[179:120];
  wire [59:0]  record_b = entry_walk[239:180];
  wire [55:0]  record_depth = entry_walk[295:240];
  wire [8:0]   record_first_qx = entry_walk[304:296];
  wire [8:0]   record_first_qy = entry_walk[313:305];
  wire [8:0]   record_qy_hi = entry_walk[340:332];
  wire [39:0]  record_tile_box = entry_walk[380:341];
  wire [23:0]  record_depth_lo = entry_walk[404:381];
  wire [23:0]  record_depth_hi = entry_walk[428:405];
  wire [1:0]   record_cull_class = entry_walk[430:429];
  wire [15:0]  record_id = entry_packet[15:0];
  wire [31:0]  record_dzdx = entry_packet[191:160];
  wire [31:0]  record_dzdy = entry_packet[223:192];
  wire [2:0]   record_top_left = entry_packet[255:253];

  // The buffer hands over the corner spreads in packet fields that the walker
  // does not read.
  wire [119:0] record_spread = entry_packet[159:40];

  // Walk registers, declared ahead of the control
  reg         phase;
  reg         row_end;
  reg         row_after;
  reg         issue_last;
  reg [119:0] row_edge;
  reg [55:0]  row_depth;

  reg [15:0]  triangle_id;
  reg [1:0]   triangle_cull_class;
  reg [8:0]   first_x0;
  reg [8:0]   first_x1;
  reg [8:0]   last_x0;
  reg [8:0]   last_x1;
  reg         alternate;
  reg         direction;
  reg [8:0]   qy_hi;

  // Control
  wire take = entry_valid & ~stall & (~issue_valid | issue_last);
  wire step = issue_valid & ~issue_last;

  assign entry_take = take;
  assign count_quad_walked = issue_valid & ~stall;
  assign idle = ~issue_valid & ~lane_valid;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      issue_valid <= 1'b0;
    end else if (!stall) begin
      issue_valid <= step | take;
    end
  end

  // Row plan of the next triangle, worked out by the buffer
  wire [8:0]  start_last0 = entry_walk[322:314];
  wire [8:0]  start_last1 = entry_walk[331:323];
  wire        start_direction = entry_walk[431];
  wire        start_alternate = entry_walk[432];
  wire        start_row_after = entry_walk[433];
  wire [8:0]  start_x1 = start_direction ? record_first_qx + 9'd2 : record_first_qx - 9'd2;
  wire        start_single0 = record_first_qx == start_last0;

  // Clamp codes of the tile depth bounds. The packet's plane, with its rounded
  // gradients, can leave the vertex depth range by up to 65 at a sample inside
  // the triangle, so the range is widened by 128 on each side, within 0 and
  // 2^24 - 1, before it is taken to codes.
  wire [13:0] record_code_lo = record_depth_lo[23:10];
  wire [13:0] record_code_hi = record_depth_hi[23:10];
  wire        bound_lo_step = (record_depth_lo[9:7] == 3'd0) & (record_code_lo != 14'd0);
  wire        bound_hi_step = (record_depth_hi[9:7] == 3'd7) & ~&record_code_hi;

  // Coefficient register
  wire coef_clk;

  macoma_clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (take),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  always @(posedge coef_clk) begin
    coef_edge_a <= record_a;
    coef_edge_b <= record_b;
    coef_top_left <= record_top_left;
    coef_dzdx <= record_dzdx;
    coef_dzdy <= record_dzdy;
    coef_tile_box <= record_tile_box;
    coef_depth_lo <= {record_depth_lo[23:1], 1'b0};
    coef_saturated <= record_depth_lo[0];
    coef_depth_hi <= record_depth_hi;
    coef_bound_lo <= record_code_lo - {13'd0, bound_lo_step};
    coef_bound_hi <= record_code_hi + {13'd0, bound_hi_step};
    coef_spread <= record_spread;
    triangle_id <= record_id;
    triangle_cull_class <= record_cull_class;
    first_x0 <= record_first_qx;
    first_x1 <= start_x1;
    last_x0 <= start_last0;
    last_x1 <= start_last1;
    alternate <= start_alternate;
    direction <= start_direction;
    qy_hi <= record_qy_hi;
  end

  // Next quad along the row
  wire [8:0] along_qx = issue_qx + 9'd4;
  wire       along_row_end = along_qx == (phase ? last_x1 : last_x0);

  // Next row: two rows down with the phase flipped, or four rows down
  wire        next_phase = alternate ? ~phase : phase;
  wire [10:0] row_step = alternate ? 11'd2 : 11'd4;
  wire [10:0] down_qy = {2'd0, issue_qy} + row_step;
  wire [10:0] down_after = down_qy + row_step;
  wire [8:0]  down_qx = next_phase ? first_x1 : first_x0;
  wire        down_row_end = next_phase ? (first_x1 == last_x1) : (first_x0 == last_x0);
  wire        down_row_after = down_after <= {2'd0, qy_hi};

  genvar i;

  // Row change: 512 (B + A) or 512 (B - A) for two rows and a two-quad
  // shift, 1024 B for four rows. Both phases' steps are worked out when the
  // entry is taken and swap at each row change, so the phase drives no wide
  // select in front of the adders.
  reg  [62:0]  row_delta_edge;
  reg  [62:0]  other_delta_edge;
  reg  [32:0]  row_delta_depth;
  reg  [32:0]  other_delta_depth;
  wire [62:0]  start_delta_edge;
  wire [62:0]  start_other_edge;
  wire [119:0] along_edge;
  wire [119:0] down_edge;

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_step_edge
      wire [20:0] a_short = {record_a[20*i+19], record_a[20*i +: 20]};
      wire [20:0] b_short = {record_b[20*i+19], record_b[20*i +: 20]};
      wire [20:0] plus_delta = b_short + a_short;
      wire [20:0] minus_delta = b_short - a_short;
      wire [20:0] twice = {b_short[19:0], 1'b0};
      wire [39:0] a = {{20{coef_edge_a[20*i+19]}}, coef_edge_a[20*i +: 20]};
      wire [20:0] delta = row_delta_edge[21*i +: 21];

      assign start_delta_edge[21*i +: 21] = ~start_alternate ? twice : start_direction ? plus_delta : minus_delta;
      assign start_other_edge[21*i +: 21] = ~start_alternate ? twice : start_direction ? minus_delta : plus_delta;
      assign along_edge[40*i +: 40] = issue_edge[40*i +: 40] + {a[29:0], 10'd0};
      assign down_edge[40*i +: 40] = row_edge[40*i +: 40] + {{10{delta[20]}}, delta, 9'd0};
    end
  endgenerate

  wire [32:0] record_dx_short = {record_dzdx[31], record_dzdx};
  wire [32:0] record_dy_short = {record_dzdy[31], record_dzdy};
  wire [32:0] depth_plus = record_dy_short + record_dx_short;
  wire [32:0] depth_minus = record_dy_short - record_dx_short;
  wire [32:0] depth_twice = {record_dy_short[31:0], 1'b0};
  wire [32:0] start_delta_depth = ~start_alternate ? depth_twice : start_direction ? depth_plus : depth_minus;
  wire [32:0] start_other_depth = ~start_alternate ? depth_twice : start_direction ? depth_minus : depth_plus;

  wire [55:0] dx = {{24{coef_dzdx[31]}}, coef_dzdx};
  wire [55:0] along_depth = issue_depth + {dx[45:0], 10'd0};
  wire [55:0] down_depth = row_depth + {{14{row_delta_depth[32]}}, row_delta_depth, 9'd0};

  // Walker register
  wire walk_clk;

  macoma_clock_gate u_walk_gate (
    .clk       (clk),
    .enable    (~stall & (issue_valid | entry_valid)),
    .scan_en   (scan_en),
    .gated_clk (walk_clk)
  );

  always @(posedge walk_clk) begin
    if (step & !row_end) begin
      issue_qx <= along_qx;
      issue_edge <= along_edge;
      issue_depth <= along_depth;
      row_end <= along_row_end;
      issue_last <= along_row_end & ~row_after;
    end else if (step) begin
      issue_qx <= down_qx;
      issue_qy <= down_qy[8:0];
      issue_edge <= down_edge;
      issue_depth <= down_depth;
      row_edge <= down_edge;
      row_depth <= down_depth;
      row_delta_edge <= other_delta_edge;
      other_delta_edge <= row_delta_edge;
      row_delta_depth <= other_delta_depth;
      other_delta_depth <= row_delta_depth;
      phase <= next_phase;
      row_end <= down_row_end;
      row_after <= down_row_after;
      issue_last <= down_row_end & ~down_row_after;
    end else begin
      issue_qx <= record_first_qx;
      issue_qy <= record_first_qy;
      issue_edge <= record_edge;
      issue_depth <= record_depth;
      row_edge <= record_edge;
      row_depth <= record_depth;
      row_delta_edge <= start_delta_edge;
      other_delta_edge <= start_other_edge;
      row_delta_depth <= start_delta_depth;
      other_delta_depth <= start_other_depth;
      phase <= 1'b0;
      row_end <= start_single0;
      row_after <= start_row_after;
      issue_last <= start_single0 & ~start_row_after;
    end
  end

  // Lanes stage metadata
  always @(posedge clk) begin
    if (!reset_local_n) begin
      lane_valid <= 1'b0;
    end else if (!stall) begin
      lane_valid <= issue_valid;
    end
  end

  wire lane_clk;

  macoma_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (~stall & issue_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always @(posedge lane_clk) begin
    lane_last <= issue_last;
    lane_qx <= issue_qx;
    lane_qy <= issue_qy;
    lane_id <= triangle_id;
    lane_cull_class <= triangle_cull_class;
  end

endmodule
