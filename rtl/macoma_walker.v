// Walks each triangle's quad range row by row over the quads this cluster
// owns, issuing one quad a cycle to the lanes. The edge values and the plane
// depth are kept by additions only: +4 quads along a row, and from the row's
// first quad to the next row's first quad at a row change. An entry is taken
// in the cycle its record is needed, so its first quad follows the previous
// triangle's last quad without a gap.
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

  output reg          lane_valid,
  output reg          lane_last,
  output reg  [8:0]   lane_qx,
  output reg  [8:0]   lane_qy,
  output reg  [15:0]  lane_id,
  output reg  [1:0]   lane_cull_class,

  output wire         count_quad_walked,
  output wire         idle
);

  // Stall copy
  (* keep *) reg stall;

  always @(posedge clk) begin
    if (!reset_n) begin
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
  wire [8:0]   record_qx_lo = entry_walk[322:314];
  wire [8:0]   record_qx_hi = entry_walk[331:323];
  wire [8:0]   record_qy_hi = entry_walk[340:332];
  wire [39:0]  record_tile_box = entry_walk[380:341];
  wire [23:0]  record_depth_lo = entry_walk[404:381];
  wire [23:0]  record_depth_hi = entry_walk[428:405];
  wire [1:0]   record_cull_class = entry_walk[430:429];
  wire [15:0]  record_id = entry_packet[15:0];
  wire [31:0]  record_dzdx = entry_packet[191:160];
  wire [31:0]  record_dzdy = entry_packet[223:192];
  wire [2:0]   record_top_left = entry_packet[255:253];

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
  reg         single0;
  reg         single1;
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
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else if (!stall) begin
      issue_valid <= step | take;
    end
  end

  // Row plan of the next triangle
  // Owned rows alternate between two phases whose first owned columns are two
  // quads apart. The alternate phase can be empty in a narrow range, and then
  // the walk steps four rows at a time and stays in the first phase.
  wire [1:0]  start_offset = record_first_qx[1:0] - record_qx_lo[1:0];
  wire        start_direction = ~start_offset[1];
  wire [9:0]  start_x1 = start_direction ? {1'b0, record_first_qx} + 10'd2 : {1'b0, record_first_qx} - 10'd2;
  wire        start_alternate = start_x1 <= {1'b0, record_qx_hi};
  wire [8:0]  row_top0 = {record_qx_hi[8:2], record_first_qx[1:0]};
  wire [8:0]  row_top1 = {record_qx_hi[8:2], start_x1[1:0]};
  wire [8:0]  start_last0 = (row_top0 <= record_qx_hi) ? row_top0 : row_top0 - 9'd4;
  wire [8:0]  start_last1 = (row_top1 <= record_qx_hi) ? row_top1 : row_top1 - 9'd4;
  wire        start_single0 = record_first_qx == start_last0;
  wire        start_single1 = start_x1[8:0] == start_last1;
  wire [10:0] start_row_next = {2'd0, record_first_qy} + (start_alternate ? 11'd2 : 11'd4);
  wire        start_row_after = start_row_next <= {2'd0, record_qy_hi};

  // Edge values at tile 0's reject corner with the top-left bias, so that a
  // lane passes an edge when its sum is not negative
  wire [119:0] start_edge;

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_start_edge
      wire [39:0] a = {{20{record_a[20*i+19]}}, record_a[20*i +: 20]};
      wire [39:0] b = {{20{record_b[20*i+19]}}, record_b[20*i +: 20]};
      wire        a_positive = ~a[39];
      wire        b_positive = ~b[39];

      // A * (A >= 0 ? 120 : 8) as (A >= 0 ? 128A : 0) + (A >= 0 ? -8A : 8A)
      wire [39:0] a_high = {a[32:0], 7'd0} & {40{a_positive}};
      wire [39:0] a_low = {a[36:0], 3'd0} ^ {40{a_positive}};
      wire [39:0] b_high = {b[32:0], 7'd0} & {40{b_positive}};
      wire [39:0] b_low = {b[36:0], 3'd0} ^ {40{b_positive}};
      wire [1:0]  carries = {1'b0, a_positive} + {1'b0, b_positive};
      wire [39:0] bias = record_top_left[i] ? {38'd0, carries} : {38'd0, carries} - 40'd1;

      assign start_edge[40*i +: 40] = record_edge[40*i +: 40] + a_high + a_low + b_high + b_low + bias;
    end
  endgenerate

  // Depth at tile 0's nearest sample corner
  wire [55:0] start_dx = {{24{record_dzdx[31]}}, record_dzdx};
  wire [55:0] start_dy = {{24{record_dzdy[31]}}, record_dzdy};
  wire        start_dx_negative = start_dx[55];
  wire        start_dy_negative = start_dy[55];

  // dzdx * (dzdx < 0 ? 120 : 8) as (dzdx < 0 ? 128 dzdx : 0) + (dzdx < 0 ? -8 dzdx : 8 dzdx)
  wire [55:0] start_dx_high = {start_dx[48:0], 7'd0} & {56{start_dx_negative}};
  wire [55:0] start_dx_low = {start_dx[52:0], 3'd0} ^ {56{start_dx_negative}};
  wire [55:0] start_dy_high = {start_dy[48:0], 7'd0} & {56{start_dy_negative}};
  wire [55:0] start_dy_low = {start_dy[52:0], 3'd0} ^ {56{start_dy_negative}};
  wire [55:0] start_depth = record_depth + start_dx_high + start_dx_low + start_dy_high + start_dy_low
                          + {54'd0, start_dx_negative & start_dy_negative, start_dx_negative ^ start_dy_negative};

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
    coef_depth_lo <= record_depth_lo;
    coef_depth_hi <= record_depth_hi;
    triangle_id <= record_id;
    triangle_cull_class <= record_cull_class;
    first_x0 <= record_first_qx;
    first_x1 <= start_x1[8:0];
    last_x0 <= start_last0;
    last_x1 <= start_last1;
    single0 <= start_single0;
    single1 <= start_single1;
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
  wire        down_row_end = next_phase ? single1 : single0;
  wire        down_row_after = down_after <= {2'd0, qy_hi};
  wire        plus = direction ^ phase;

  wire [119:0] along_edge;
  wire [119:0] down_edge;

  generate
    for (i = 0; i < 3; i = i + 1) begin : g_step_edge
      wire [39:0] a = {{20{coef_edge_a[20*i+19]}}, coef_edge_a[20*i +: 20]};
      wire [39:0] b = {{20{coef_edge_b[20*i+19]}}, coef_edge_b[20*i +: 20]};

      // Row change: 512 (B +- A) for two rows and a two-quad shift, 1024 B for four rows
      wire [39:0] a_shift = alternate ? ({a[30:0], 9'd0} ^ {40{~plus}}) : 40'd0;
      wire        a_carry = alternate & ~plus;
      wire [39:0] b_shift = alternate ? {b[30:0], 9'd0} : {b[29:0], 10'd0};

      assign along_edge[40*i +: 40] = issue_edge[40*i +: 40] + {a[29:0], 10'd0};
      assign down_edge[40*i +: 40] = row_edge[40*i +: 40] + a_shift + b_shift + {39'd0, a_carry};
    end
  endgenerate

  wire [55:0] dx = {{24{coef_dzdx[31]}}, coef_dzdx};
  wire [55:0] dy = {{24{coef_dzdy[31]}}, coef_dzdy};
  wire [55:0] dx_shift = alternate ? ({dx[46:0], 9'd0} ^ {56{~plus}}) : 56'd0;
  wire        dx_carry = alternate & ~plus;
  wire [55:0] dy_shift = alternate ? {dy[46:0], 9'd0} : {dy[45:0], 10'd0};
  wire [55:0] along_depth = issue_depth + {dx[45:0], 10'd0};
  wire [55:0] down_depth = row_depth + dx_shift + dy_shift + {55'd0, dx_carry};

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
      phase <= next_phase;
      row_end <= down_row_end;
      row_after <= down_row_after;
      issue_last <= down_row_end & ~down_row_after;
    end else begin
      issue_qx <= record_first_qx;
      issue_qy <= record_first_qy;
      issue_edge <= start_edge;
      issue_depth <= start_depth;
      row_edge <= start_edge;
      row_depth <= start_depth;
      phase <= 1'b0;
      row_end <= start_single0;
      row_after <= start_row_after;
      issue_last <= start_single0 & ~start_row_after;
    end
  end

  // Lanes stage metadata
  always @(posedge clk) begin
    if (!reset_n) begin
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
