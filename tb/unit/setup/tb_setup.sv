// Unit bench of triangle setup. Random and directed triangles go in under random
// valid, stall and buffer-hold patterns with live configuration, and every record is
// compared bit for bit with a plain reference of the interface arithmetic.
module tb_setup;

  integer TRIANGLES = 20000;
  integer SEED = 1;
  integer MODE = 0;
  logic   debug = 1'b0;

  reg          clk = 1'b0;
  reg          reset_n = 1'b0;
  reg          tri_valid = 1'b0;
  wire         tri_ready;
  reg  [207:0] tri_data = 208'd0;
  reg  [2:0]   cluster_id = 3'd0;
  reg          hiz_enable = 1'b1;
  reg          pass_clear = 1'b0;
  logic [1:0]  pass_direction = 2'd0;
  logic [1:0]  pass_start;
  logic [1:0]  pass_after;
  logic        hiz_effective;
  reg  [12:0]  scissor_x_min = 13'd0;
  reg  [12:0]  scissor_x_max = 13'h1FFF;
  reg  [12:0]  scissor_y_min = 13'd0;
  reg  [12:0]  scissor_y_max = 13'h1FFF;
  reg          stall_next = 1'b0;
  reg          buffer_hold = 1'b0;
  wire         record_valid;
  wire [255:0] record_packet;
  wire [433:0] record_walk;
  wire         count_tri_in;
  wire         count_tri_dropped;
  wire         idle;

  macoma_setup dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .tri_valid         (tri_valid),
    .tri_ready         (tri_ready),
    .tri_data          (tri_data),
    .cluster_id        (cluster_id),
    .hiz_enable        (hiz_enable),
    .pass_clear        (pass_clear),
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
    .idle              (idle)
  );

  always #5 clk = ~clk;

  // Reference of the interface, section Setup
  function automatic longint sx18(input [17:0] v);
    sx18 = {{46{v[17]}}, v};
  endfunction

  function automatic longint floor_shift(input longint v, input integer s);
    floor_shift = v >>> s;
  endfunction

  function automatic logic signed [127:0] sat32(input logic signed [127:0] v);
    if (v > 128'sd2147483647) sat32 = 128'sd2147483647;
    else if (v < -128'sd2147483648) sat32 = -128'sd2147483648;
    else sat32 = v;
  endfunction

  function automatic logic owned(input longint qx, input longint qy, input [2:0] cid);
    logic [8:0] x;
    logic [8:0] y;
    logic [1:0] want;
    x = qx[8:0];
    y = qy[8:0];
    want = cid[1:0] + {y[1], 1'b0};
    owned = (y[0] == cid[2]) && (x[1:0] == want);
  endfunction

  typedef struct packed {
    logic         kept;
    logic [255:0] packet;
    logic [433:0] walk;
    logic [207:0] word;
  } outcome_t;

  function automatic outcome_t reference(input [207:0] word, input [2:0] cid, input hiz,
                                         input [12:0] sx_min, input [12:0] sx_max,
                                         input [12:0] sy_min, input [12:0] sy_max);
    outcome_t result;
    longint x [0:2];
    longint y [0:2];
    longint z [0:2];
    longint t;
    longint area2;
    longint a;
    logic   front;
    logic [1:0] cull_mode;
    logic [2:0] func;
    logic [11:0] state;
    longint x_min, x_max, y_min, y_max;
    longint px_lo, px_hi, py_lo, py_hi;
    longint qx_lo, qx_hi, qy_lo, qy_hi;
    longint first_qx, first_qy;
    logic   found;
    integer n;
    logic signed [127:0] reciprocal;
    logic signed [127:0] nx, ny, dzdx, dzdy, zq;
    logic signed [127:0] raw_dzdx, raw_dzdy;
    logic   gradient_clamped;
    longint big_x, big_y;
    longint edge_a [0:2];
    longint edge_b [0:2];
    logic signed [127:0] edge_e [0:2];
    logic [2:0] top_left;
    longint z_lo, z_hi;
    logic [1:0] cull_class;
    begin
      result.kept = 1'b0;
      result.packet = '0;
      result.walk = '0;
      result.word = word;
      x[0] = sx18(word[17:0]);    y[0] = sx18(word[35:18]);   z[0] = word[59:36];
      x[1] = sx18(word[77:60]);   y[1] = sx18(word[95:78]);   z[1] = word[119:96];
      x[2] = sx18(word[137:120]); y[2] = sx18(word[155:138]); z[2] = word[179:156];
      state = word[207:196];
      area2 = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
      if (area2 == 0) return result;
      front = (area2 > 0) != state[7];
      cull_mode = state[6:5];
      if (cull_mode == 2'd3) return result;
      if (cull_mode == 2'd1 && !front) return result;
      if (cull_mode == 2'd2 && front) return result;

      x_min = x[0]; x_max = x[0]; y_min = y[0]; y_max = y[0];
      for (int i = 1; i < 3; i++) begin
        if (x[i] < x_min) x_min = x[i];
        if (x[i] > x_max) x_max = x[i];
        if (y[i] < y_min) y_min = y[i];
        if (y[i] > y_max) y_max = y[i];
      end
      px_lo = floor_shift(x_min + 7, 4); if (px_lo < longint'(sx_min)) px_lo = longint'(sx_min);
      px_hi = floor_shift(x_max - 8, 4); if (px_hi > longint'(sx_max)) px_hi = longint'(sx_max);
      py_lo = floor_shift(y_min + 7, 4); if (py_lo < longint'(sy_min)) py_lo = longint'(sy_min);
      py_hi = floor_shift(y_max - 8, 4); if (py_hi > longint'(sy_max)) py_hi = longint'(sy_max);
      if (px_lo > px_hi || py_lo > py_hi) return result;
      qx_lo = px_lo >> 4; qx_hi = px_hi >> 4; qy_lo = py_lo >> 4; qy_hi = py_hi >> 4;

      // Rows in walk order; the owned columns of a row repeat every four quads
      found = 1'b0;
      for (longint qy = qy_lo; qy <= qy_hi && !found; qy++) begin
        for (longint qx = qx_lo; qx <= qx_hi && qx < qx_lo + 4 && !found; qx++) begin
          if (owned(qx, qy, cid)) begin
            found = 1'b1;
            first_qx = qx;
            first_qy = qy;
          end
        end
      end
      if (!found) return result;

      if (area2 < 0) begin
        t = x[1]; x[1] = x[2]; x[2] = t;
        t = y[1]; y[1] = y[2]; y[2] = t;
        t = z[1]; z[1] = z[2]; z[2] = t;
      end
      a = (area2 < 0) ? -area2 : area2;
      n = 0;
      for (int k = 0; k < 63; k++) if (a >= (longint'(1) << k)) n = k + 1;
      // round half up of 2^(n+23) / a, written as one division
      reciprocal = ((128'sd1 <<< (n + 24)) + a) / (2 * a);
      nx = (z[1] - z[0]) * (y[2] - y[0]) - (z[2] - z[0]) * (y[1] - y[0]);
      ny = (x[1] - x[0]) * (z[2] - z[0]) - (x[2] - x[0]) * (z[1] - z[0]);
      raw_dzdx = (nx * reciprocal + (128'sd1 <<< (n + 10))) >>> (n + 11);
      raw_dzdy = (ny * reciprocal + (128'sd1 <<< (n + 10))) >>> (n + 11);
      dzdx = sat32(raw_dzdx);
      dzdy = sat32(raw_dzdy);
      gradient_clamped = (dzdx != raw_dzdx) || (dzdy != raw_dzdy);

      big_x = 256 * first_qx;
      big_y = 256 * first_qy;
      for (int i = 0; i < 3; i++) begin
        int j;
        j = (i + 1) % 3;
        edge_a[i] = y[i] - y[j];
        edge_b[i] = x[j] - x[i];
        edge_e[i] = 128'(edge_a[i]) * (big_x - x[i]) + 128'(edge_b[i]) * (big_y - y[i]);
        top_left[i] = (edge_a[i] > 0) || (edge_a[i] == 0 && edge_b[i] > 0);
      end
      zq = 128'(z[0]) * 4096 + dzdx * (big_x - x[0]) + dzdy * (big_y - y[0]);

      z_lo = z[0]; z_hi = z[0];
      for (int i = 1; i < 3; i++) begin
        if (z[i] < z_lo) z_lo = z[i];
        if (z[i] > z_hi) z_hi = z[i];
      end
      func = state[2:0];
      cull_class = 2'd0;
      if (state[3] && state[4] && hiz) begin
        if (func == 3'd1 || func == 3'd3) cull_class = 2'd1;
        if (func == 3'd4 || func == 3'd6) cull_class = 2'd2;
      end

      result.kept = 1'b1;
      result.packet[15:0] = word[195:180];
      result.packet[27:16] = state;
      for (int i = 0; i < 3; i++) begin
        result.packet[28 + 36*i +: 18] = x[i][17:0];
        result.packet[46 + 36*i +: 18] = y[i][17:0];
      end
      result.packet[159:136] = z[0][23:0];
      result.packet[191:160] = dzdx[31:0];
      result.packet[223:192] = dzdy[31:0];
      result.packet[237:224] = z_lo[23:10];
      result.packet[251:238] = z_hi[23:10];
      result.packet[252] = front;
      result.packet[255:253] = top_left;

      for (int i = 0; i < 3; i++) begin
        result.walk[40*i +: 40] = edge_e[i][39:0];
        result.walk[120 + 20*i +: 20] = edge_a[i][19:0];
        result.walk[180 + 20*i +: 20] = edge_b[i][19:0];
      end
      result.walk[295:240] = zq[55:0];
      result.walk[304:296] = first_qx[8:0];
      result.walk[313:305] = first_qy[8:0];
      result.walk[322:314] = qx_lo[8:0];
      result.walk[331:323] = qx_hi[8:0];
      result.walk[340:332] = qy_hi[8:0];
      result.walk[350:341] = px_lo[12:3];
      result.walk[360:351] = px_hi[12:3];
      result.walk[370:361] = py_lo[12:3];
      result.walk[380:371] = py_hi[12:3];
      result.walk[404:381] = {z_lo[23:1], gradient_clamped};
      result.walk[428:405] = z_hi[23:0];
      result.walk[430:429] = cull_class;
      result.walk[433:431] = cid;
      return result;
    end
  endfunction

  // Triangle generator
  function automatic logic [17:0] clamp18(input longint v);
    if (v > 131071) clamp18 = 18'd131071;
    else if (v < -131072) clamp18 = 18'h20000;
    else clamp18 = v[17:0];
  endfunction

  function automatic longint span(input longint limit);
    span = longint'($urandom % (limit * 2 + 1)) - limit;
  endfunction

  function automatic logic [23:0] random_depth();
    case ($urandom % 6)
      0: random_depth = 24'd0;
      1: random_depth = 24'hFFFFFF;
      2: random_depth = 24'h3FF + ($urandom % 3) - 1;
      3: random_depth = 24'hFFFC00 + ($urandom % 3);
      default: random_depth = $urandom;
    endcase
  endfunction

  function automatic logic [207:0] random_triangle(input integer kind);
    longint cx, cy, size;
    longint x [0:2];
    longint y [0:2];
    logic [23:0] z [0:2];
    logic [207:0] word;
    longint k;
    begin
      cx = $urandom % 32768;
      cy = $urandom % 32768;
      for (int i = 0; i < 3; i++) z[i] = random_depth();
      case (kind)
        // anywhere in the guard band
        0: for (int i = 0; i < 3; i++) begin
             x[i] = span(131072);
             y[i] = span(131072);
           end
        // 64 to 256 pixels over a 2048 x 2048 target
        1: begin
             size = 1024 + ($urandom % 3072);
             for (int i = 0; i < 3; i++) begin
               x[i] = cx + span(size / 2);
               y[i] = cy + span(size / 2);
             end
           end
        // tiny
        2: for (int i = 0; i < 3; i++) begin
             x[i] = cx + span(24);
             y[i] = cy + span(24);
           end
        // degenerate: a repeated vertex or a collinear third vertex
        3: begin
             x[0] = cx + span(2000); y[0] = cy + span(2000);
             x[1] = cx + span(2000); y[1] = cy + span(2000);
             k = span(3);
             x[2] = x[0] + k * (x[1] - x[0]);
             y[2] = y[0] + k * (y[1] - y[0]);
             if ($urandom % 2) begin x[2] = x[1]; y[2] = y[1]; end
           end
        // thin sliver with a steep depth: saturating gradients
        4: begin
             x[0] = cx; y[0] = cy;
             x[1] = cx + span(60000); y[1] = cy + span(60000);
             x[2] = x[1] + span(2); y[2] = y[1] + span(2);
             z[0] = 24'd0;
             z[1] = 24'hFFFFFF;
             z[2] = $urandom;
           end
        // power-of-two areas: axis-aligned right triangles
        5: begin
             x[0] = cx; y[0] = cy;
             x[1] = cx + ((longint'(1) << ($urandom % 16)) * (($urandom % 2) ? 1 : -1));
             y[1] = cy;
             x[2] = cx;
             y[2] = cy + ((longint'(1) << ($urandom % 16)) * (($urandom % 2) ? 1 : -1));
           end
        // extreme corners of the coordinate range
        default: for (int i = 0; i < 3; i++) begin
             x[i] = ($urandom % 2) ? 131071 - ($urandom % 4) : -131072 + ($urandom % 4);
             y[i] = ($urandom % 2) ? 131071 - ($urandom % 4) : -131072 + ($urandom % 4);
           end
      endcase
      word = '0;
      for (int i = 0; i < 3; i++) begin
        word[60*i +: 18] = clamp18(x[i]);
        word[60*i + 18 +: 18] = clamp18(y[i]);
        word[60*i + 36 +: 24] = z[i];
      end
      word[195:180] = $urandom;
      word[207:196] = $urandom;
      // culling mostly off, so that most triangles are kept
      if ($urandom % 4 != 0) word[202:201] = 2'd0;
      random_triangle = word;
    end
  endfunction

  // Scoreboard
  outcome_t expected [$];
  integer   sent = 0;
  integer   accepted = 0;
  integer   epoch_accepted = 0;
  integer   expected_drops = 0;
  integer   seen_drops = 0;
  integer   seen_in = 0;
  integer   records = 0;
  integer   errors = 0;
  integer   cycle = 0;
  integer   accept_cycle [$];
  integer   latency_min = 1000000;
  integer   latency_max = 0;
  logic     stall_model = 1'b0;
  logic     stall_model_next = 1'b0;
  logic     stall_model_ok = 1'b0;
  integer   in_flight;
  logic     measure_latency;
  integer   ready_cycles = 0;
  integer   transfer_cycles = 0;
  logic     ready_window = 1'b0;

  task automatic check_record();
    outcome_t want;
    integer   accepted_at;
    if (debug) $display("cycle %0d record id %h", cycle, record_packet[15:0]);
    if (expected.size() == 0) begin
      errors++;
      $display("ERROR cycle %0d: record with none expected", cycle);
      return;
    end
    want = expected.pop_front();
    accepted_at = accept_cycle.pop_front();
    records++;
    if (measure_latency) begin
      if (cycle - accepted_at < latency_min) latency_min = cycle - accepted_at;
      if (cycle - accepted_at > latency_max) latency_max = cycle - accepted_at;
    end
    if (record_packet !== want.packet || record_walk !== want.walk) begin
      errors++;
      if (errors <= 10) begin
        $display("ERROR cycle %0d: record %0d mismatch for word %h", cycle, records, want.word);
        for (int b = 0; b < 256; b += 32) if (record_packet[b +: 32] !== want.packet[b +: 32]) $display("  packet[%0d +: 32] got %h want %h", b, record_packet[b +: 32], want.packet[b +: 32]);
        for (int b = 0; b < 434; b += 32) if (record_walk[b +: 32] !== want.walk[b +: 32]) $display("  walk[%0d +: 32] got %h want %h", b, record_walk[b +: 32], want.walk[b +: 32]);
      end
    end
  endtask

  // Traffic patterns: 0 random, 1 full rate without stalls (latency and throughput),
  // 2 valid held high with stalls in both slot phases, 3 random with mid-traffic resets
  integer stall_percent;
  integer hold_percent;
  integer valid_percent;
  integer next_kind;
  outcome_t outcome;

  // Directed triangles at the saturation limits. A sliver with vertex 0 on a pixel sample,
  // v1 = v0 + (w, 1023) and v2 = v0 + (0, 1024) has area 1024 w and Nx = 1024 dz1 - 1023 dz2,
  // so the depth differences can set Nx to any integer, and with w from 17 up the scaled
  // product moves in steps below one (w up to 31 keeps the depth steps in range). Each limit and its neighbours are hit exactly, for
  // dzdx and, with x and y exchanged, for dzdy. They are sent first, with cluster 0.
  logic [207:0] directed [$];

  task automatic build_directed();
    logic signed [127:0] target;
    logic signed [127:0] scale;
    logic signed [127:0] reciprocal;
    logic signed [127:0] normal;
    logic signed [127:0] rows;
    logic signed [127:0] near_step;
    logic signed [127:0] far_step;
    logic [23:0] base;
    logic [207:0] word;
    longint a;
    integer n;
    integer widths [0:3];
    widths[0] = 17; widths[1] = 19; widths[2] = 24; widths[3] = 31;
    for (int w = 0; w < 4; w++) begin
      a = 1024 * widths[w];
      n = 0;
      for (int k = 0; k < 40; k++) if (a >= (longint'(1) << k)) n = k + 1;
      reciprocal = ((128'sd1 <<< (n + 24)) + a) / (2 * a);
      scale = 128'sd1 <<< (n + 10);
      for (int side = 0; side < 2; side++) begin
        for (int offset = -2; offset <= 2; offset++) begin
          target = (side == 0) ? (128'sd4294967295 + offset) : (-128'sd4294967298 + offset);
          // least normal whose scaled product floors to at least the target
          if (target >= 0) normal = (target * scale + reciprocal - 1) / reciprocal;
          else normal = -((-target * scale) / reciprocal);
          // 1024 near - 1023 far = normal, with far in [0, 1024)
          rows = (normal >= 0) ? normal / 1024 : -((-normal + 1023) / 1024);
          far_step = normal - 1024 * rows;
          near_step = normal - 1023 * rows;
          if (normal < 0) begin
            // negative depth steps from a far vertex depth
            far_step = far_step - 1024;
            near_step = near_step - 1023;
          end
          base = (normal < 0) ? 24'hFFFFFF : 24'd0;
          for (int axis = 0; axis < 2; axis++) begin
            word = '0;
            word[59:36] = base;
            word[119:96] = base + near_step[23:0];
            word[179:156] = base + far_step[23:0];
            if (axis == 0) begin
              word[17:0] = 18'd8;              word[35:18] = 18'd8;
              word[77:60] = 18'd8 + widths[w];  word[95:78] = 18'd8 + 18'd1023;
              word[137:120] = 18'd8;           word[155:138] = 18'd8 + 18'd1024;
            end else begin
              word[17:0] = 18'd8;              word[35:18] = 18'd8;
              word[77:60] = 18'd8 + 18'd1024;  word[95:78] = 18'd8;
              word[137:120] = 18'd8 + 18'd1023; word[155:138] = 18'd8 + widths[w];
              word[119:96] = base + far_step[23:0];
              word[179:156] = base + near_step[23:0];
            end
            word[195:180] = 16'hD000 + directed.size();
            directed.push_back(word);
          end
        end
      end
    end
  endtask

  integer kept_kind [0:6];
  integer sent_kind [0:6];
  integer saturated = 0;
  integer second_row = 0;
  integer clockwise = 0;
  integer culling [0:2];
  integer current_kind;
  integer accepted_kind [$];

  task automatic new_triangle();
    integer kind;
    integer pick;
    pick = $urandom % 100;
    kind = (pick < 15) ? 0 : (pick < 50) ? 1 : (pick < 60) ? 2 : (pick < 68) ? 3 : (pick < 80) ? 4 : (pick < 92) ? 5 : 6;
    if (sent < 64) kind = sent % 7;
    current_kind = kind;
    tri_data = random_triangle(kind);
    if (directed.size() != 0) begin
      tri_data = directed.pop_front();
      current_kind = 4;
    end
    sent++;
  endtask

  task automatic new_configuration();
    if (directed.size() != 0) begin
      cluster_id = 3'd0;
      hiz_enable = 1'b1;
      scissor_x_min = 13'd0; scissor_x_max = 13'h1FFF;
      scissor_y_min = 13'd0; scissor_y_max = 13'h1FFF;
      return;
    end
    cluster_id = $urandom;
    hiz_enable = $urandom;
    case ($urandom % 6)
      0, 4: begin
           scissor_x_min = 13'd0; scissor_x_max = 13'h1FFF;
           scissor_y_min = 13'd0; scissor_y_max = 13'h1FFF;
         end
      1: begin
           scissor_x_min = $urandom % 2048; scissor_x_max = scissor_x_min + ($urandom % 600);
           scissor_y_min = $urandom % 2048; scissor_y_max = scissor_y_min + ($urandom % 600);
         end
      2: begin
           scissor_x_min = $urandom; scissor_x_max = $urandom;
           scissor_y_min = $urandom; scissor_y_max = $urandom;
         end
      5: begin
           scissor_x_min = $urandom % 2048; scissor_x_max = scissor_x_min + ($urandom % 64);
           scissor_y_min = $urandom % 2048; scissor_y_max = scissor_y_min + ($urandom % 64);
         end
      default: begin
           scissor_x_min = 13'd0; scissor_x_max = 13'd2047;
           scissor_y_min = 13'd0; scissor_y_max = 13'd2047;
         end
    endcase
  endtask

  initial begin
    void'($value$plusargs("TRIANGLES=%d", TRIANGLES));
    void'($value$plusargs("SEED=%d", SEED));
    void'($value$plusargs("MODE=%d", MODE));
    debug = $test$plusargs("DEBUG");
    void'($urandom(SEED));
    measure_latency = (MODE == 1);
    stall_percent = (MODE == 1) ? 0 : 20;
    hold_percent = (MODE == 1) ? 0 : 10;
    valid_percent = (MODE == 0 || MODE == 3) ? 60 : 100;
    for (int k = 0; k < 7; k++) begin kept_kind[k] = 0; sent_kind[k] = 0; end
    for (int k = 0; k < 3; k++) culling[k] = 0;
    build_directed();
    new_configuration();
    new_triangle();

    repeat (5) @(posedge clk);
    #1;
    if (tri_ready !== 1'b0) begin errors++; $display("ERROR: tri_ready high in reset"); end
    reset_n = 1'b1;

    while (accepted < TRIANGLES || records + seen_drops < epoch_accepted) begin
      // Mid-cycle: decide the transfers at the coming edge
      @(negedge clk);
      cycle++;
      if (cycle > 100 * TRIANGLES + 10000) begin
        errors++;
        $display("ERROR: time-out with %0d records, %0d drops, %0d expected", records, seen_drops, expected.size());
        break;
      end
      // idle is low exactly while a triangle is in setup; a drop pulse follows its drop
      if (reset_n && stall_model_ok) begin
        in_flight = epoch_accepted - records - seen_drops - (count_tri_dropped ? 1 : 0);
        if ((in_flight > 0) == idle) begin
          errors++;
          if (errors <= 10) $display("ERROR cycle %0d: idle %b with %0d triangles in setup", cycle, idle, in_flight);
        end
      end
      stall_model_ok = reset_n;
      if (reset_n && count_tri_in) seen_in++;
      if (reset_n && count_tri_dropped) seen_drops++;
      if (reset_n && record_valid && !stall_model && !buffer_hold) check_record();
      // Pass direction, in acceptance order, reopened by each clear
      pass_start = pass_clear ? 2'd0 : pass_direction;
      pass_after = pass_start;
      if (tri_data[199]) begin
        case (tri_data[198:196])
          3'd1, 3'd3: pass_after = (pass_start == 2'd0 || pass_start == 2'd1) ? 2'd1 : 2'd3;
          3'd4, 3'd6: pass_after = (pass_start == 2'd0 || pass_start == 2'd2) ? 2'd2 : 2'd3;
          3'd5, 3'd7: pass_after = 2'd3;
          default: pass_after = pass_start;
        endcase
      end
      hiz_effective = hiz_enable && (pass_after == 2'd1 || pass_after == 2'd2);
      if (!reset_n) pass_direction = 2'd0;
      else if (tri_valid && tri_ready) pass_direction = pass_after;
      else pass_direction = pass_start;

      if (reset_n && tri_valid && tri_ready) begin
        outcome = reference(tri_data, cluster_id, hiz_effective, scissor_x_min, scissor_x_max, scissor_y_min, scissor_y_max);
        accepted++;
        epoch_accepted++;
        if (debug) $display("cycle %0d accept id %h kept %b word %h cid %0d sc %0d %0d %0d %0d", cycle, tri_data[195:180], outcome.kept, tri_data, cluster_id, scissor_x_min, scissor_x_max, scissor_y_min, scissor_y_max);
        sent_kind[current_kind]++;
        if (outcome.kept) begin
          kept_kind[current_kind]++;
          if (outcome.packet[191:160] == 32'h7FFF_FFFF || outcome.packet[191:160] == 32'h8000_0000 || outcome.packet[223:192] == 32'h7FFF_FFFF || outcome.packet[223:192] == 32'h8000_0000) saturated++;
          if (outcome.walk[313:305] != outcome.walk[370:362]) second_row++;
          if (outcome.packet[81:64] != tri_data[77:60] || outcome.packet[99:82] != tri_data[95:78]) clockwise++;
          culling[outcome.walk[430:429]]++;
          expected.push_back(outcome);
          accept_cycle.push_back(cycle);
        end else begin
          expected_drops++;
        end
      end
      if (reset_n && ready_window) begin
        ready_cycles++;
        if (tri_valid && tri_ready) transfer_cycles++;
      end
      stall_model_next = reset_n ? stall_next : 1'b0;

      @(posedge clk);
      #1;
      stall_model = stall_model_next;

      // Mid-traffic reset: everything in flight is dropped
      if (MODE == 3 && reset_n && ($urandom % 3000) == 0) begin
        if (debug) $display("cycle %0d reset", cycle);
        reset_n = 1'b0;
        expected.delete();
        accept_cycle.delete();
        seen_drops = 0;
        expected_drops = 0;
        seen_in = 0;
        epoch_accepted = 0;
        records = 0;
      end else if (!reset_n && cycle > 5) begin
        if (tri_ready !== 1'b0) begin errors++; $display("ERROR cycle %0d: tri_ready high in reset", cycle); end
        if ($urandom % 4 == 0) reset_n = 1'b1;
      end

      if (tri_valid && tri_ready && reset_n) begin
        new_triangle();
        tri_valid = 1'b0;
      end
      if (!tri_valid && accepted < TRIANGLES) begin
        tri_valid = ($urandom % 100) < valid_percent;
      end
      if (accepted >= TRIANGLES) tri_valid = 1'b0;
      // Live configuration changes every few cycles
      if (($urandom % 5) == 0) new_configuration();
      pass_clear = ($urandom % 40) == 0;

      if (MODE == 2) begin
        // stalls lined up with each phase of the two-cycle rhythm in turn
        stall_next = ((cycle / 200) % 2 == 0) ? ((cycle % 4) < 2) : ((cycle % 4) == 1 || (cycle % 7) == 0);
        buffer_hold = ((cycle / 300) % 2 == 1) && ((cycle % 5) == 0);
      end else begin
        stall_next = ($urandom % 100) < stall_percent;
        if (MODE != 1 && ($urandom % 100) < 3) stall_next = 1'b1;
        buffer_hold = ($urandom % 100) < hold_percent;
      end
      ready_window = (MODE == 1) && accepted > 100;
    end

    // Drain and idle
    tri_valid = 1'b0;
    stall_next = 1'b0;
    buffer_hold = 1'b0;
    repeat (40) @(posedge clk);
    #1;
    if (idle !== 1'b1) begin errors++; $display("ERROR: not idle after drain"); end
    if (seen_drops != expected_drops) begin errors++; $display("ERROR: %0d drops counted, %0d expected", seen_drops, expected_drops); end
    if (seen_in != epoch_accepted) begin errors++; $display("ERROR: %0d count_tri_in pulses, %0d accepted", seen_in, epoch_accepted); end
    if (records + seen_drops != epoch_accepted) begin errors++; $display("ERROR: %0d records and %0d drops for %0d accepted", records, seen_drops, epoch_accepted); end

    $display("setup mode %0d seed %0d: %0d accepted, %0d records, %0d dropped, %0d errors", MODE, SEED, accepted, records, seen_drops, errors);
    $display("  kept by kind (accepted): guard %0d/%0d medium %0d/%0d tiny %0d/%0d degenerate %0d/%0d sliver %0d/%0d power-of-two %0d/%0d corners %0d/%0d",
             kept_kind[0], sent_kind[0], kept_kind[1], sent_kind[1], kept_kind[2], sent_kind[2], kept_kind[3], sent_kind[3],
             kept_kind[4], sent_kind[4], kept_kind[5], sent_kind[5], kept_kind[6], sent_kind[6]);
    $display("  kept with a saturated gradient %0d, first quad past the first row %0d, exchanged vertices %0d, cull classes %0d/%0d/%0d",
             saturated, second_row, clockwise, culling[0], culling[1], culling[2]);
    if (MODE == 1) begin
      $display("FIGURE setup_latency_cycles min %0d max %0d", latency_min, latency_max);
      $display("FIGURE setup_triangles_per_cycle %0.3f", (1.0 * transfer_cycles) / ready_cycles);
    end
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
