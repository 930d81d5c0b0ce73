// Unit bench for the coefficient buffer, the walker and the four lanes
`timescale 1ns/1ps

module tb_walker;

  localparam int LANES = 4;

  // Run options. Size classes: 0 mixed, 1 small, 2 large, 3 two to thirty
  // owned quads, 4 mostly single quads.
  int seed = 1;
  int triangle_target = 2000;
  int stall_percent = 20;
  int ready_percent = 70;
  int offer_percent = 60;
  int ready_low_burst = 0;
  int size_class = 0;
  int max_cycles = 2000000;
  int trace = 0;

  // Clock and reset
  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = ~clk;

  // Bench drives
  logic         stall_next = 1'b0;
  logic         record_valid = 1'b0;
  logic [255:0] record_packet = '0;
  logic [433:0] record_walk = '0;
  logic         coef_ready = 1'b0;

  // Buffer
  wire         buffer_hold;
  wire         coef_valid;
  wire [255:0] coef_data;
  wire         entry_valid;
  wire [255:0] entry_packet;
  wire [433:0] entry_walk;
  wire         entry_take;
  wire         buffer_idle;

  macoma_coef_buffer u_coef_buffer (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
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
  wire         count_quad_walked;
  wire         walker_idle;

  macoma_walker u_walker (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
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

  // Lanes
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
        .scan_en       (1'b0),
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

  // Reference triangles
  typedef logic signed [127:0] wide_t;

  typedef struct {
    logic [8:0]  qx;
    logic [8:0]  qy;
    logic        last;
    logic        first;
    int          triangle;
    logic [15:0] id;
    logic [1:0]  cull_class;
    logic [3:0]  cover_mask;
    logic [3:0]  full;
    logic [13:0] min_code [4];
    logic [13:0] max_code [4];
  } quad_t;

  typedef struct {
    logic [255:0] packet;
    logic [433:0] walk;
  } record_t;

  record_t records [$];
  logic [255:0] packets_expected [$];
  quad_t quads_expected [$];

  int triangles_made = 0;
  int triangles_dropped = 0;
  int quads_made = 0;
  int errors = 0;

  // Directed triangles ahead of the random ones, with a plane from setup or
  // a steep one, and the codes of one of their tiles
  typedef struct {
    int   vertex [9];
    logic steep;
    int   qx;
    int   qy;
    int   tile;
    int   min_code;
    int   max_code;
  } directed_t;

  directed_t directed [$];

  // Tiles whose clamp lands on each edge of the widened vertex range
  int clamp_lo_step = 0;
  int clamp_lo_zero = 0;
  int clamp_lo_plain = 0;
  int clamp_hi_step = 0;
  int clamp_hi_top = 0;
  int clamp_hi_plain = 0;
  int clamp_saturated = 0;

  function automatic wide_t sext18(logic [17:0] value);
    return wide_t'(signed'(value));
  endfunction

  function automatic wide_t floor_shift(wide_t value, int amount);
    return value >>> amount;
  endfunction

  function automatic int bit_length(wide_t value);
    int length = 0;
    while (value > 0) begin
      value = value >>> 1;
      length++;
    end
    return length;
  endfunction

  function automatic wide_t sat32(wide_t value);
    if (value > 128'sd2147483647) return 128'sd2147483647;
    if (value < -128'sd2147483648) return -128'sd2147483648;
    return value;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic void reference_error(string what);
    errors++;
    if (errors <= 20) $display("ERROR reference: %s", what);
  endfunction

  // Clamp codes of the vertex range widened by 128, at code level
  function automatic wide_t bound_lo_code(wide_t zlo);
    wide_t code = zlo >>> 10;
    if (zlo[9:7] == 3'd0 && code != 0) code = code - 1;
    return code;
  endfunction

  function automatic wide_t bound_hi_code(wide_t zhi);
    wide_t code = zhi >>> 10;
    if (zhi[9:7] == 3'd7 && code != 16383) code = code + 1;
    return code;
  endfunction

  // Edge sample test, straight from the definition
  function automatic logic edge_passes(wide_t a, wide_t b, wide_t xa, wide_t ya, logic top_left, wide_t x, wide_t y);
    wide_t value = a * (x - xa) + b * (y - ya);
    return (value > 0) || (value == 0 && top_left);
  endfunction

  // Builds one triangle, its record and its expected quads. Returns 0 when
  // setup would drop it.
  function automatic int make_triangle(int triangle_index, int directed_index = -1);
    logic saturated;
    logic [17:0] vx [3];
    logic [17:0] vy [3];
    logic [23:0] vz [3];
    wide_t x [3];
    wide_t y [3];
    wide_t z [3];
    wide_t area2;
    wide_t a_edge [3];
    wide_t b_edge [3];
    logic  top_left [3];
    wide_t xmin, xmax, ymin, ymax;
    wide_t px_lo, px_hi, py_lo, py_hi;
    int    qx_lo, qx_hi, qy_lo, qy_hi;
    int    scissor_x_min, scissor_x_max, scissor_y_min, scissor_y_max;
    logic [2:0] cid;
    wide_t nx, ny, area, recip, dzdx, dzdy;
    int    n;
    wide_t zlo, zhi;
    wide_t clamp_lo, clamp_hi;
    int    first_qx, first_qy;
    int    count;
    logic [15:0] id;
    logic [1:0]  cull_class;
    logic [255:0] packet;
    logic [433:0] walk;
    int    center_x, center_y, extent;
    logic  sliver;
    logic  aligned;
    quad_t quad;
    quad_t triangle_quads [$];

    // Vertices: a centre and an extent per size class, sometimes off screen
    case (size_class)
      0: extent = random_range(8, 200);
      1: extent = random_range(8, 40);
      2: extent = random_range(8, 1200);
      3: extent = random_range(4, 60);
      default: extent = random_range(1, 12);
    endcase
    if (size_class < 3 && ($urandom % 8) == 0) extent = random_range(2, 3000);
    center_x = random_range(-200, 8400);
    center_y = random_range(-200, 8400);
    if (($urandom % 16) == 0) center_x = random_range(7900, 8191);
    if (($urandom % 16) == 0) center_y = random_range(7900, 8191);
    // Slivers: narrow in x, so that some rows of one phase hold no owned quad
    sliver = ($urandom % 6) == 0;
    // Aligned planes: samples, depths and gradients put every corner depth on
    // a code boundary, where an error of one in the sum changes the code
    aligned = ($urandom % 6) == 0;
    for (int v = 0; v < 3; v++) begin
      int px = center_x * 16 + random_range(-extent * 16, extent * 16) / (sliver ? 16 : 1);
      int py = center_y * 16 + random_range(-extent * 16, extent * 16);
      if (aligned) begin
        px = (px & ~15) | 8;
        py = (py & ~15) | 8;
      end
      if (px > 131071) px = 131071;
      if (px < -131072) px = -131072;
      if (py > 131071) py = 131071;
      if (py < -131072) py = -131072;
      vx[v] = 18'(px);
      vy[v] = 18'(py);
      vz[v] = 24'($urandom);
      if (aligned) vz[v][9:0] = 10'd0;
    end
    // Depth extremes for the clamp and code corners
    if (($urandom % 8) == 0) begin
      logic [23:0] corner [5] = '{24'h0, 24'h3FF, 24'hFFFC00, 24'hFFFC01, 24'hFFFFFF};
      for (int v = 0; v < 3; v++) vz[v] = corner[$urandom % 5];
    end
    // Vertex depths near the edges of their codes, where the widened clamp
    // range reaches into the next code or stops at 0 or 16383
    if (($urandom % 8) == 0) begin
      logic [13:0] edge_code [5] = '{14'd0, 14'd1, 14'd8191, 14'd16382, 14'd16383};
      for (int v = 0; v < 3; v++) begin
        vz[v][23:10] = ($urandom % 2) ? edge_code[$urandom % 5] : 14'($urandom);
        vz[v][9:0] = ($urandom % 2) ? 10'($urandom % 128) : 10'(896 + $urandom % 128);
      end
    end
    // Axis-aligned edges for the top-left rule
    if (($urandom % 6) == 0) vy[1] = vy[0];
    if (($urandom % 6) == 0) vx[2] = vx[1];

    if (directed_index >= 0) begin
      for (int v = 0; v < 3; v++) begin
        vx[v] = 18'(directed[directed_index].vertex[3 * v]);
        vy[v] = 18'(directed[directed_index].vertex[3 * v + 1]);
        vz[v] = 24'(directed[directed_index].vertex[3 * v + 2]);
      end
      aligned = 1'b0;
    end

    for (int v = 0; v < 3; v++) begin
      x[v] = sext18(vx[v]);
      y[v] = sext18(vy[v]);
      z[v] = wide_t'(vz[v]);
    end

    area2 = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
    if (area2 == 0) return 0;
    if (area2 < 0) begin
      logic [17:0] tx;
      logic [23:0] tz;
      wide_t t;
      t = x[1]; x[1] = x[2]; x[2] = t;
      t = y[1]; y[1] = y[2]; y[2] = t;
      t = z[1]; z[1] = z[2]; z[2] = t;
      tx = vx[1]; vx[1] = vx[2]; vx[2] = tx;
      tx = vy[1]; vy[1] = vy[2]; vy[2] = tx;
      tz = vz[1]; vz[1] = vz[2]; vz[2] = tz;
      area = -area2;
    end else begin
      area = area2;
    end

    for (int e = 0; e < 3; e++) begin
      int f = (e + 1) % 3;
      a_edge[e] = y[e] - y[f];
      b_edge[e] = x[f] - x[e];
      top_left[e] = (a_edge[e] > 0) || (a_edge[e] == 0 && b_edge[e] > 0);
    end

    // Box, scissor and ownership
    scissor_x_min = 0;
    scissor_x_max = 8191;
    scissor_y_min = 0;
    scissor_y_max = 8191;
    if (($urandom % 5) == 0 && directed_index < 0) begin
      scissor_x_min = random_range(0, 8191);
      scissor_x_max = random_range(scissor_x_min, 8191);
      scissor_y_min = random_range(0, 8191);
      scissor_y_max = random_range(scissor_y_min, 8191);
      if (($urandom % 2) == 0) begin
        scissor_x_min = center_x - random_range(0, extent);
        scissor_x_max = center_x + random_range(0, extent);
        if (scissor_x_min < 0) scissor_x_min = 0;
        if (scissor_x_max > 8191) scissor_x_max = 8191;
        if (scissor_x_max < scissor_x_min) scissor_x_max = scissor_x_min;
      end
    end
    xmin = x[0]; xmax = x[0]; ymin = y[0]; ymax = y[0];
    for (int v = 1; v < 3; v++) begin
      if (x[v] < xmin) xmin = x[v];
      if (x[v] > xmax) xmax = x[v];
      if (y[v] < ymin) ymin = y[v];
      if (y[v] > ymax) ymax = y[v];
    end
    px_lo = floor_shift(xmin + 7, 4);
    px_hi = floor_shift(xmax - 8, 4);
    py_lo = floor_shift(ymin + 7, 4);
    py_hi = floor_shift(ymax - 8, 4);
    if (px_lo < scissor_x_min) px_lo = scissor_x_min;
    if (px_hi > scissor_x_max) px_hi = scissor_x_max;
    if (py_lo < scissor_y_min) py_lo = scissor_y_min;
    if (py_hi > scissor_y_max) py_hi = scissor_y_max;
    if (px_lo > px_hi || py_lo > py_hi) return 0;
    qx_lo = int'(px_lo) >> 4;
    qx_hi = int'(px_hi) >> 4;
    qy_lo = int'(py_lo) >> 4;
    qy_hi = int'(py_hi) >> 4;
    cid = 3'($urandom);
    if (directed_index >= 0) cid = 3'd0;

    // Depth plane
    nx = (z[1] - z[0]) * (y[2] - y[0]) - (z[2] - z[0]) * (y[1] - y[0]);
    ny = (x[1] - x[0]) * (z[2] - z[0]) - (x[2] - x[0]) * (z[1] - z[0]);
    n = bit_length(area);
    recip = (((128'sd1 <<< (n + 24)) / area) + 1) >>> 1;
    dzdx = sat32(floor_shift(nx * recip + (128'sd1 <<< (n + 10)), n + 11));
    dzdy = sat32(floor_shift(ny * recip + (128'sd1 <<< (n + 10)), n + 11));
    if (aligned) begin
      dzdx = wide_t'(signed'(14'($urandom))) <<< 18;
      dzdy = wide_t'(signed'(14'($urandom))) <<< 18;
      if (($urandom % 4) == 0) dzdx = 0;
      if (($urandom % 4) == 0) dzdy = 0;
    end
    // A directly chosen plane now and then, to reach the saturated gradients
    if (!aligned && ($urandom % 10) == 0) begin
      dzdx = wide_t'(signed'(32'($urandom)));
      dzdy = wide_t'(signed'(32'($urandom)));
      if (($urandom % 2) == 0) dzdx = -128'sd2147483648;
      if (($urandom % 2) == 0) dzdy = 128'sd2147483647;
    end
    // A record flagged as saturated takes the whole vertex range in every tile
    saturated = ($urandom % 16) == 0;
    if (directed_index >= 0) begin
      dzdx = sat32(floor_shift(nx * recip + (128'sd1 <<< (n + 10)), n + 11));
      dzdy = sat32(floor_shift(ny * recip + (128'sd1 <<< (n + 10)), n + 11));
      if (directed[directed_index].steep) begin
        dzdx = -128'sd2147483648;
        dzdy = 0;
      end
      saturated = 1'b0;
    end
    zlo = z[0]; zhi = z[0];
    for (int v = 1; v < 3; v++) begin
      if (z[v] < zlo) zlo = z[v];
      if (z[v] > zhi) zhi = z[v];
    end
    // At a sample inside the triangle the packet's plane can lie up to 65
    // outside the vertex range, so the clamp range is widened by 128
    clamp_lo = (zlo < 128) ? 0 : zlo - 128;
    clamp_hi = (zhi > 24'hFFFFFF - 128) ? 24'hFFFFFF : zhi + 128;

    id = 16'($urandom);
    cull_class = 2'($urandom % 3);

    // Walk with the per-tile reference
    count = 0;
    for (int qy = qy_lo; qy <= qy_hi; qy++) begin
      if (qy[0] != cid[2]) continue;
      for (int qx = qx_lo; qx <= qx_hi; qx++) begin
        if (qx[1:0] != 2'(cid[1:0] + 2 * qy[1])) continue;
        quad.qx = 9'(qx);
        quad.qy = 9'(qy);
        quad.last = 1'b0;
        quad.first = (count == 0);
        quad.triangle = triangle_index;
        quad.id = id;
        quad.cull_class = cull_class;
        for (int t = 0; t < 4; t++) begin
          wide_t tx = 2 * qx + (t & 1);
          wide_t ty = 2 * qy + (t >> 1);
          logic in_box = (tx >= (px_lo >>> 3)) && (tx <= (px_hi >>> 3)) && (ty >= (py_lo >>> 3)) && (ty <= (py_hi >>> 3));
          logic all_pass = 1'b1;
          logic all_inside = 1'b1;
          wide_t zq_min, zq_max;
          wide_t least, greatest;
          for (int e = 0; e < 3; e++) begin
            wide_t rx = 128 * tx + ((a_edge[e] > 0) ? 120 : 8);
            wide_t ry = 128 * ty + ((b_edge[e] > 0) ? 120 : 8);
            wide_t ax = 128 * tx + ((a_edge[e] > 0) ? 8 : 120);
            wide_t ay = 128 * ty + ((b_edge[e] > 0) ? 8 : 120);
            if (!edge_passes(a_edge[e], b_edge[e], x[e], y[e], top_left[e], rx, ry)) all_pass = 1'b0;
            if (!edge_passes(a_edge[e], b_edge[e], x[e], y[e], top_left[e], ax, ay)) all_inside = 1'b0;
          end
          quad.cover_mask[t] = in_box & all_pass;
          quad.full[t] = in_box & all_pass & all_inside;
          for (int c = 0; c < 4; c++) begin
            wide_t sx = 128 * tx + ((c & 1) ? 120 : 8);
            wide_t sy = 128 * ty + ((c & 2) ? 120 : 8);
            wide_t zq = floor_shift(z[0] * 4096 + dzdx * (sx - x[0]) + dzdy * (sy - y[0]), 12);
            if (c == 0 || zq < zq_min) zq_min = zq;
            if (c == 0 || zq > zq_max) zq_max = zq;
          end
          least = zq_min;
          greatest = zq_max;
          if (zq_min < clamp_lo) zq_min = clamp_lo;
          if (zq_min > clamp_hi) zq_min = clamp_hi;
          if (zq_max < clamp_lo) zq_max = clamp_lo;
          if (zq_max > clamp_hi) zq_max = clamp_hi;
          if (saturated) begin
            zq_min = zlo;
            zq_max = zhi;
          end
          quad.min_code[t] = 14'(zq_min >> 10);
          quad.max_code[t] = 14'(zq_max >> 10);

          // The same clamp at code level
          if (!saturated) begin
            wide_t code_lo = bound_lo_code(zlo);
            wide_t code_hi = bound_hi_code(zhi);
            wide_t near_code = least >>> 10;
            wide_t far_code = greatest >>> 10;
            if (near_code < code_lo) near_code = code_lo;
            if (near_code > code_hi) near_code = code_hi;
            if (far_code < code_lo) far_code = code_lo;
            if (far_code > code_hi) far_code = code_hi;
            if (near_code != quad.min_code[t] || far_code != quad.max_code[t])
              reference_error($sformatf("tile %0d of (%0d,%0d): codes %0d and %0d at code level, %0d and %0d from the depths",
                             t, qx, qy, near_code, far_code, quad.min_code[t], quad.max_code[t]));
          end

          // Clamp coverage
          if (saturated) begin
            clamp_saturated++;
          end else begin
            if (zlo[9:7] == 3'd0 && (zlo >> 10) != 0 && quad.min_code[t] == (zlo >> 10) - 1) clamp_lo_step++;
            if (zlo < 128 && least < 0) clamp_lo_zero++;
            if (zlo[9:7] != 3'd0 && least < zlo) clamp_lo_plain++;
            if (zhi[9:7] == 3'd7 && (zhi >> 10) != 16383 && quad.max_code[t] == (zhi >> 10) + 1) clamp_hi_step++;
            if (zhi > 24'hFFFFFF - 128 && greatest > 24'hFFFFFF) clamp_hi_top++;
            if (zhi[9:7] != 3'd7 && greatest > zhi) clamp_hi_plain++;
          end
        end
        triangle_quads.push_back(quad);
        count++;
      end
    end
    if (count == 0) return 0;
    // Class 3 is the sustained workload's mix of 2 to 30 owned quads
    if (size_class == 3 && (count < 2 || count > 30) && directed_index < 0) return 0;

    // Tile codes given with the directed triangles
    if (directed_index >= 0) begin
      directed_t d = directed[directed_index];
      int found = 0;
      foreach (triangle_quads[k]) begin
        if (triangle_quads[k].qx == d.qx && triangle_quads[k].qy == d.qy) begin
          found = 1;
          if (triangle_quads[k].min_code[d.tile] != d.min_code || triangle_quads[k].max_code[d.tile] != d.max_code)
            reference_error($sformatf("directed triangle %0d: tile %0d of (%0d,%0d) has codes %0d and %0d, worked out as %0d and %0d",
                           directed_index, d.tile, d.qx, d.qy, triangle_quads[k].min_code[d.tile],
                           triangle_quads[k].max_code[d.tile], d.min_code, d.max_code));
        end
      end
      if (!found) reference_error($sformatf("directed triangle %0d walks no quad (%0d,%0d)", directed_index, d.qx, d.qy));
    end
    triangle_quads[count - 1].last = 1'b1;
    first_qx = triangle_quads[0].qx;
    first_qy = triangle_quads[0].qy;

    // Packet
    packet = '0;
    packet[15:0] = id;
    packet[27:16] = 12'($urandom);
    packet[45:28] = 18'(x[0]);
    packet[63:46] = 18'(y[0]);
    packet[81:64] = 18'(x[1]);
    packet[99:82] = 18'(y[1]);
    packet[117:100] = 18'(x[2]);
    packet[135:118] = 18'(y[2]);
    packet[159:136] = 24'(z[0]);
    packet[191:160] = 32'(dzdx);
    packet[223:192] = 32'(dzdy);
    packet[237:224] = 14'(zlo >> 10);
    packet[251:238] = 14'(zhi >> 10);
    packet[252] = 1'($urandom);
    packet[255:253] = {top_left[2], top_left[1], top_left[0]};

    // Walker record at the first quad's origin
    walk = '0;
    for (int e = 0; e < 3; e++) begin
      wide_t ref_x = 256 * first_qx;
      wide_t ref_y = 256 * first_qy;
      walk[40*e +: 40] = 40'(a_edge[e] * (ref_x - x[e]) + b_edge[e] * (ref_y - y[e]));
      walk[120 + 20*e +: 20] = 20'(a_edge[e]);
      walk[180 + 20*e +: 20] = 20'(b_edge[e]);
    end
    walk[295:240] = 56'(z[0] * 4096 + dzdx * (256 * first_qx - x[0]) + dzdy * (256 * first_qy - y[0]));
    walk[304:296] = 9'(first_qx);
    walk[313:305] = 9'(first_qy);
    walk[322:314] = 9'(qx_lo);
    walk[331:323] = 9'(qx_hi);
    walk[340:332] = 9'(qy_hi);
    walk[350:341] = 10'(px_lo >>> 3);
    walk[360:351] = 10'(px_hi >>> 3);
    walk[370:361] = 10'(py_lo >>> 3);
    walk[380:371] = 10'(py_hi >>> 3);
    walk[404:381] = {23'(zlo >> 1), saturated};
    walk[428:405] = 24'(zhi);
    walk[430:429] = cull_class;
    walk[433:431] = cid;

    records.push_back('{packet, walk});
    packets_expected.push_back(packet);
    foreach (triangle_quads[k]) quads_expected.push_back(triangle_quads[k]);
    quads_made += count;
    return 1;
  endfunction

  // Cycle bookkeeping
  longint cycle = 0;
  int     packets_seen = 0;
  longint transfer_cycle [$];
  int     quads_issued = 0;
  int     triangles_done = 0;
  logic   setup_stall = 1'b0;
  int     ready_low_left = 0;
  longint last_issue_cycle = -1;
  longint busy_cycles = 0;
  longint stall_cycles = 0;

  // Lanes stage expectation: the quad issued in the previous cycle
  logic  lane_expect_valid = 1'b0;
  quad_t lane_expect;

  // Previous-cycle copies for the hold checks
  logic         walker_stall_before = 1'b0;
  logic [255:0] coef_data_before;
  logic         coef_valid_before = 1'b0;
  logic         coef_ready_before = 1'b0;
  logic [119:0] lanes_before;
  logic [37:0]  lane_meta_before;
  logic [8:0]   issue_qx_before;
  logic [8:0]   issue_qy_before;
  logic         issue_valid_before = 1'b0;

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  always @(posedge clk) begin
    if (reset_n) begin
      cycle <= cycle + 1;

      // Coefficient port: in order, exactly once, held until taken
      if (coef_valid_before && !coef_ready_before) begin
        if (!coef_valid) fail("coef_valid dropped before the transfer");
        if (coef_data !== coef_data_before) fail("coef_data changed before the transfer");
      end
      if (coef_valid && coef_ready) begin
        if (packets_expected.size() == 0) begin
          fail("unexpected coefficient packet");
        end else begin
          if (coef_data !== packets_expected[0]) fail($sformatf("packet %0d data mismatch: %h, expected %h", packets_seen, coef_data, packets_expected[0]));
          void'(packets_expected.pop_front());
        end
        transfer_cycle.push_back(cycle);
        packets_seen++;
      end

      // Lanes register against the quad issued in the previous cycle
      if (walker_stall_before) begin
        if ({lane_cover, lane_full, lane_min_code, lane_max_code} !== lanes_before)
          fail($sformatf("lanes register moved while stalled: %h -> %h lane stall %b", lanes_before, {lane_cover, lane_full, lane_min_code, lane_max_code}, g_lane[0].u_lane.stall));
        if ({lane_valid, lane_last, lane_qx, lane_qy, lane_id, lane_cull_class} !== lane_meta_before)
          fail("lane metadata moved while stalled");
        if (issue_valid !== issue_valid_before || issue_qx !== issue_qx_before || issue_qy !== issue_qy_before)
          fail("walker register moved while stalled");
      end else begin
        if (lane_valid !== lane_expect_valid) fail($sformatf("lane_valid %0b, expected %0b", lane_valid, lane_expect_valid));
        if (lane_valid && lane_expect_valid) begin
          if (lane_qx !== lane_expect.qx || lane_qy !== lane_expect.qy)
            fail($sformatf("lane quad (%0d,%0d), expected (%0d,%0d)", lane_qx, lane_qy, lane_expect.qx, lane_expect.qy));
          if (lane_last !== lane_expect.last) fail($sformatf("lane_last %0b, expected %0b", lane_last, lane_expect.last));
          if (lane_id !== lane_expect.id) fail("lane_id mismatch");
          if (lane_cull_class !== lane_expect.cull_class) fail("lane_cull_class mismatch");
          if (lane_cover !== lane_expect.cover_mask)
            fail($sformatf("cover %b, expected %b at (%0d,%0d)", lane_cover, lane_expect.cover_mask, lane_qx, lane_qy));
          if (lane_full !== lane_expect.full)
            fail($sformatf("full %b, expected %b at (%0d,%0d)", lane_full, lane_expect.full, lane_qx, lane_qy));
          for (int t = 0; t < 4; t++) begin
            if (lane_min_code[14*t +: 14] !== lane_expect.min_code[t])
              fail($sformatf("tile %0d min_code %0d, expected %0d at (%0d,%0d)", t, lane_min_code[14*t +: 14], lane_expect.min_code[t], lane_qx, lane_qy));
            if (lane_max_code[14*t +: 14] !== lane_expect.max_code[t])
              fail($sformatf("tile %0d max_code %0d, expected %0d at (%0d,%0d)", t, lane_max_code[14*t +: 14], lane_expect.max_code[t], lane_qx, lane_qy));
          end
        end
      end

      // Issue: walk order, first quad after its packet, no bubble
      lane_expect_valid <= u_walker.stall ? lane_expect_valid : 1'b0;
      if (count_quad_walked !== (issue_valid && !u_walker.stall)) fail("count_quad_walked is not one pulse per issue");
      if (issue_valid && !u_walker.stall) begin
        if (quads_expected.size() == 0) begin
          fail("quad issued with none expected");
        end else begin
          quad_t quad;
          quad = quads_expected.pop_front();
          if (trace) $display("TRACE %0d issue (%0d,%0d), expected (%0d,%0d) of triangle %0d, first %0b last %0b",
                              cycle, issue_qx, issue_qy, quad.qx, quad.qy, quad.triangle, quad.first, quad.last);
          if (issue_qx !== quad.qx || issue_qy !== quad.qy)
            fail($sformatf("issued quad (%0d,%0d), expected (%0d,%0d) of triangle %0d", issue_qx, issue_qy, quad.qx, quad.qy, quad.triangle));
          if (quad.first) begin
            if (quad.triangle >= transfer_cycle.size() || transfer_cycle[quad.triangle] + 2 > cycle)
              fail($sformatf("triangle %0d issued before its packet transferred plus two", quad.triangle));
          end
          if (quad.last) triangles_done++;
          lane_expect <= quad;
          lane_expect_valid <= 1'b1;
          quads_issued++;
          last_issue_cycle = cycle;
        end
      end
      if (!issue_valid && !walker_stall_before && quads_expected.size() != 0) begin
        quad_t quad;
        quad = quads_expected[0];
        // The walker register was free at the last edge, so the next
        // triangle must have been unavailable then.
        if (quad.first && quad.triangle < transfer_cycle.size() && transfer_cycle[quad.triangle] + 2 <= cycle)
          fail($sformatf("bubble: triangle %0d ready since cycle %0d", quad.triangle, transfer_cycle[quad.triangle] + 2));
        if (!quad.first) fail($sformatf("bubble inside triangle %0d", quad.triangle));
      end
      if (issue_valid || quads_expected.size() != 0) busy_cycles++;
      if (u_walker.stall) stall_cycles++;

      walker_stall_before <= u_walker.stall;
      coef_data_before <= coef_data;
      coef_valid_before <= coef_valid;
      coef_ready_before <= coef_ready;
      lanes_before <= {lane_cover, lane_full, lane_min_code, lane_max_code};
      lane_meta_before <= {lane_valid, lane_last, lane_qx, lane_qy, lane_id, lane_cull_class};
      issue_qx_before <= issue_qx;
      issue_qy_before <= issue_qy;
      issue_valid_before <= issue_valid;
    end
  end

  // Setup side: a record advances when setup's stall copy and the hold are low
  always @(posedge clk) begin
    if (!reset_n) begin
      setup_stall <= 1'b0;
      record_valid <= 1'b0;
    end else begin
      setup_stall <= stall_next;
      if (record_valid && !setup_stall && !buffer_hold) begin
        record_valid <= 1'b0;
      end
      if ((!record_valid || (!setup_stall && !buffer_hold)) && records.size() != 0 && ($urandom % 100) < offer_percent) begin
        record_t record;
        record = records.pop_front();
        record_valid <= 1'b1;
        record_packet <= record.packet;
        record_walk <= record.walk;
      end
      if (record_valid && !setup_stall && !buffer_hold && (u_coef_buffer.write_pointer - u_coef_buffer.take_pointer) == 3'd4)
        fail("record offered into a full buffer");
    end
  end

  // Stall and ready
  always @(posedge clk) begin
    if (!reset_n) begin
      stall_next <= 1'b0;
      coef_ready <= 1'b0;
    end else begin
      stall_next <= (($urandom % 100) < stall_percent);
      if (ready_low_left > 0) begin
        ready_low_left <= ready_low_left - 1;
        coef_ready <= 1'b0;
      end else if (ready_low_burst != 0 && ($urandom % 200) == 0) begin
        ready_low_left <= ready_low_burst;
        coef_ready <= 1'b0;
      end else begin
        coef_ready <= (($urandom % 100) < ready_percent);
      end
    end
  end

  // Directed triangles. The first five hold a sample whose plane depth lies
  // just outside the vertex range, below a minimum near the bottom of its
  // code or above a maximum near the top of its code.
  // The rest put each vertex depth bound at the ends of codes 0, 1, 8191,
  // 16382 and 16383 under a plane that runs past both ends in tile 0.
  function automatic void directed_triangles();
    directed_t d;
    int codes [5] = '{0, 1, 8191, 16382, 16383};
    int lows [6] = '{0, 127, 128, 895, 896, 1023};

    d.steep = 1'b0;
    d.vertex = '{3090, 3100, 7092224, 5491, 2414, 7092224, 5239, 5350, 8625038};
    d.qx = 18;
    d.qy = 10;
    d.tile = 0;
    d.min_code = 6925;
    d.max_code = 6951;
    directed.push_back(d);
    d.vertex = '{2368, 4720, 11226112, 54995, 4767, 11226112, 1858, 6471, 12907890};
    d.qx = 114;
    d.qy = 18;
    d.tile = 2;
    d.min_code = 10962;
    d.max_code = 11068;
    directed.push_back(d);
    d.vertex = '{848, 3792, 4677631, 44396, 4265, 4677631, 296, 6270, 4611993};
    d.qx = 132;
    d.qy = 16;
    d.tile = 1;
    d.min_code = 4566;
    d.max_code = 4568;
    directed.push_back(d);
    d.vertex = '{848, 3792, 4677629, 44396, 4265, 4677629, 296, 6270, 4611991};
    directed.push_back(d);
    d.vertex = '{2368, 4720, 11226113, 54995, 4767, 11226113, 1858, 6471, 12907891};
    d.qx = 114;
    d.qy = 18;
    d.tile = 2;
    d.min_code = 10962;
    d.max_code = 11068;
    directed.push_back(d);

    d.steep = 1'b1;
    d.qx = 0;
    d.qy = 0;
    d.tile = 0;
    foreach (codes[c]) begin
      foreach (lows[l]) begin
        int z = 1024 * codes[c] + lows[l];
        d.vertex = '{64, 0, z, 576, 0, 24'hFFFFFF, 64, 512, z};
        d.min_code = int'(bound_lo_code(z));
        d.max_code = 16383;
        directed.push_back(d);
        d.vertex = '{64, 0, 0, 576, 0, z, 64, 512, 0};
        d.min_code = 0;
        d.max_code = int'(bound_hi_code(z));
        directed.push_back(d);
      end
    end
  endfunction

  // Run
  initial begin
    int made;
    made = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("triangles=%d", triangle_target));
    void'($value$plusargs("stall=%d", stall_percent));
    void'($value$plusargs("ready=%d", ready_percent));
    void'($value$plusargs("offer=%d", offer_percent));
    void'($value$plusargs("ready_low=%d", ready_low_burst));
    void'($value$plusargs("size=%d", size_class));
    void'($value$plusargs("trace=%d", trace));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    void'($urandom(seed));

    directed_triangles();
    foreach (directed[i]) begin
      if (make_triangle(made, i) != 0) made++;
      else reference_error($sformatf("directed triangle %0d dropped", i));
    end
    while (made < directed.size() + triangle_target) begin
      if (make_triangle(made) != 0) made++;
      else triangles_dropped++;
    end
    triangles_made = made;

    repeat (5) @(posedge clk);
    reset_n <= 1'b1;

    while ((triangles_done < triangles_made || !walker_idle || !buffer_idle) && cycle < max_cycles) @(posedge clk);
    repeat (4) @(posedge clk);

    if (quads_expected.size() != 0) fail($sformatf("%0d quads never issued", quads_expected.size()));
    if (packets_expected.size() != 0) fail($sformatf("%0d packets never sent", packets_expected.size()));
    if (!walker_idle || !buffer_idle) fail("not idle at the end");

    $display("COVER clamp lo_step=%0d lo_zero=%0d lo_plain=%0d hi_step=%0d hi_top=%0d hi_plain=%0d saturated=%0d",
             clamp_lo_step, clamp_lo_zero, clamp_lo_plain, clamp_hi_step, clamp_hi_top, clamp_hi_plain, clamp_saturated);
    if (clamp_lo_step == 0 || clamp_lo_zero == 0 || clamp_lo_plain == 0 || clamp_hi_step == 0 || clamp_hi_top == 0
        || clamp_hi_plain == 0)
      fail("a clamp edge of the tile depth bounds was never reached");

    $display("RESULT seed=%0d stall=%0d ready=%0d offer=%0d size=%0d triangles=%0d quads=%0d cycles=%0d stall_cycles=%0d quads_per_cycle=%0.3f errors=%0d",
             seed, stall_percent, ready_percent, offer_percent, size_class, triangles_made, quads_issued, cycle, stall_cycles,
             real'(quads_issued) / real'(cycle), errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
