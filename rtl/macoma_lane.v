// One tile of the issued quad: three edge tests at the reject and accept
// corners, the box test and the depth bounds, registered one cycle after
// issue. The walker hands over each edge value already moved to tile 0's
// reject corner with the top-left bias added, the depth at tile 0's nearest
// sample corner and the spreads between opposite corners, so a lane only adds
// its tile offset and a spread before it takes a sign or a clamp.
module macoma_lane #(
  parameter TILE = 0
) (
  input  wire         clk,
  input  wire         scan_en,
  input  wire         stall_next,
  input  wire         issue_valid,
  input  wire [8:0]   issue_qx,
  input  wire [8:0]   issue_qy,
  input  wire [119:0] issue_edge,
  input  wire [55:0]  issue_depth,
  input  wire [59:0]  coef_edge_a,
  input  wire [59:0]  coef_edge_b,
  input  wire [2:0]   coef_top_left,
  input  wire [31:0]  coef_dzdx,
  input  wire [31:0]  coef_dzdy,
  input  wire [39:0]  coef_tile_box,
  input  wire [23:0]  coef_depth_lo,
  input  wire [23:0]  coef_depth_hi,
  input  wire         coef_saturated,
  input  wire [13:0]  coef_bound_lo,
  input  wire [13:0]  coef_bound_hi,
  input  wire [119:0] coef_spread,
  output reg          covered,
  output reg          full,
  output reg  [13:0]  min_code,
  output reg  [13:0]  max_code
);

  localparam TILE_X = TILE & 1;
  localparam TILE_Y = (TILE >> 1) & 1;

  // Stall copy
  (* keep *) reg stall;

  always @(posedge clk) begin
    stall <= stall_next;
  end

  // Carry-save adders, carries already moved up one bit
  function [79:0] compress_edge;
    input [39:0] first;
    input [39:0] second;
    input [39:0] third;
    reg   [39:0] carries;
    begin
      carries = (first & second) | (first & third) | (second & third);
      compress_edge = {first ^ second ^ third, carries[38:0], 1'b0};
    end
  endfunction

  // Edge tests
  wire [2:0] passes;
  wire [2:0] interior;

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_edge
      wire [39:0] value = issue_edge[40*i +: 40];
      wire [39:0] a = {{20{coef_edge_a[20*i+19]}}, coef_edge_a[20*i +: 20]};
      wire [39:0] b = {{20{coef_edge_b[20*i+19]}}, coef_edge_b[20*i +: 20]};

      // Reject corner of this tile
      wire [39:0] a_tile = TILE_X ? {a[32:0], 7'd0} : 40'd0;
      wire [39:0] b_tile = TILE_Y ? {b[32:0], 7'd0} : 40'd0;
      wire [79:0] reject_pair = compress_edge(value, a_tile, b_tile);
      wire [39:0] reject = reject_pair[79:40] + reject_pair[39:0];

      // The accept corner lies 112 (|A| + |B|) below the reject corner. The
      // walker registers that spread, so we subtract it from the reject pair
      // and take the +1 of the negation in the free carry bit.
      wire [39:0] spread = {13'd0, coef_spread[27*i +: 27]};
      wire [79:0] accept_pair = compress_edge(reject_pair[79:40], reject_pair[39:0], ~spread);
      wire [39:0] accept = accept_pair[79:40] + {accept_pair[39:1], 1'b1};

      assign passes[i] = ~reject[39];
      assign interior[i] = ~accept[39];
    end
  endgenerate

  // Box test
  wire [9:0] tile_x = {issue_qx, TILE_X[0]};
  wire [9:0] tile_y = {issue_qy, TILE_Y[0]};
  wire       in_box = (tile_x >= coef_tile_box[9:0])
                    & (tile_x <= coef_tile_box[19:10])
                    & (tile_y >= coef_tile_box[29:20])
                    & (tile_y <= coef_tile_box[39:30]);

  wire edge_cover = in_box & (&passes);
  wire edge_full = (&interior) & edge_cover;

  // Depth at the nearest and farthest sample corners
  wire [55:0] dx = {{24{coef_dzdx[31]}}, coef_dzdx};
  wire [55:0] dy = {{24{coef_dzdy[31]}}, coef_dzdy};

  // Carry-save adder, carries already moved up one bit
  function [111:0] compress;
    input [55:0] first;
    input [55:0] second;
    input [55:0] third;
    reg   [55:0] carries;
    begin
      carries = (first & second) | (first & third) | (second & third);
      compress = {first ^ second ^ third, carries[54:0], 1'b0};
    end
  endfunction

  wire [55:0] dx_tile = TILE_X ? {dx[48:0], 7'd0} : 56'd0;
  wire [55:0] dy_tile = TILE_Y ? {dy[48:0], 7'd0} : 56'd0;
  wire [111:0] near_pair = compress(issue_depth, dx_tile, dy_tile);

  // The far corner is 112 (|dzdx| + |dzdy|) above the near one
  wire [111:0] far_pair = compress(near_pair[111:56], near_pair[55:0], {17'd0, coef_spread[119:81]});

  // Clamp and code
  // A saturated gradient no longer bounds the triangle, so its tiles take the
  // whole vertex range. Otherwise the bounds are clamped to the walker's codes
  // of the vertex range widened by 128, which still holds the packet's plane
  // at every sample inside the triangle.
  // Clamping commutes with dropping the low 22 bits, so we clamp the code
  // (depth >>> 12 >> 10) against those codes. Both range decisions come from
  // the carry-save pair beside the sum, so the 14-bit compares do not follow
  // the 56-bit adder.
  wire [13:0] code_lo = coef_depth_lo[23:10];
  wire [13:0] code_hi = coef_depth_hi[23:10];
  wire [55:0] below_bound = ~{20'd0, coef_bound_lo, 22'd0};
  wire [55:0] above_bound = {20'd0, coef_bound_hi, 22'h3FFFFF};

  function [13:0] depth_code;
    input [111:0] pair;
    input [55:0]  below_term;
    input [55:0]  above_term;
    input [13:0]  low;
    input [13:0]  high;
    reg   [55:0]  depth;
    reg   [111:0] below_pair;
    reg   [111:0] above_pair;
    reg   [55:0]  below_sum;
    reg   [55:0]  above_sum;
    begin
      depth = pair[111:56] + pair[55:0];
      below_pair = compress(pair[111:56], pair[55:0], below_term);
      below_sum = below_pair[111:56] + below_pair[55:0] + 56'd1;
      above_pair = compress(~pair[111:56], ~pair[55:0], above_term);
      above_sum = above_pair[111:56] + above_pair[55:0] + 56'd2;
      if (below_sum[55]) begin
        depth_code = low;
      end else if (above_sum[55]) begin
        depth_code = high;
      end else begin
        depth_code = depth[35:22];
      end
    end
  endfunction

  wire [13:0] near_code = depth_code(near_pair, below_bound, above_bound, coef_bound_lo, coef_bound_hi);
  wire [13:0] far_code = depth_code(far_pair, below_bound, above_bound, coef_bound_lo, coef_bound_hi);

  // Lanes register
  wire lane_clk;

  macoma_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (~stall & issue_valid),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always @(posedge lane_clk) begin
    covered <= edge_cover;
    full <= edge_full;
    min_code <= coef_saturated ? code_lo : near_code;
    max_code <= coef_saturated ? code_hi : far_code;
  end

endmodule
