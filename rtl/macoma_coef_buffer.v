// Four-entry buffer between setup and the walker, with the coefficient port.
// Entries are written in order and tracked by three more pointers: loaded into
// the port register, sent on the port and taken by the walker, which may take
// an entry only once its packet has been sent. The entries serve as the skid in
// front of the port register, so only its load and valid bit see the raw
// coef_ready pin. The walker's record is stored with its edge and depth values
// moved to tile 0's test corners and its row plan worked out, a cycle after
// its packet.
module macoma_coef_buffer (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         stall_next,

  input  wire         record_valid,
  input  wire [255:0] record_packet,
  input  wire [433:0] record_walk,
  output reg          buffer_hold,

  output reg          coef_valid,
  input  wire         coef_ready,
  output reg  [255:0] coef_data,

  output wire         entry_valid,
  output wire [255:0] entry_packet,
  output wire [433:0] entry_walk,
  input  wire         entry_take,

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

  // Pointers carry a wrap bit, so equal pointers mean empty
  reg [2:0] write_pointer;
  reg [2:0] load_pointer;
  reg [2:0] sent_pointer;
  reg [2:0] take_pointer;

  // Registered copies of the port handshake, one cycle late
  reg ready_copy;
  reg valid_copy;
  reg load_offered;

  wire       write = record_valid & ~stall & ~buffer_hold;
  wire [2:0] load_count = load_pointer + {2'd0, load_offered & (~valid_copy | ready_copy)};
  wire [2:0] sent_count = sent_pointer + {2'd0, valid_copy & ready_copy};
  wire       candidate_valid = load_count != write_pointer;

  // Hold when the next occupancy is four. It is at most three after a write,
  // so the late write term only meets a three here.
  wire [2:0] occupancy = write_pointer - take_pointer;
  wire       hold_next = ~entry_take & (occupancy[2] | ((occupancy == 3'd3) & write));

  reg       fold_write;
  reg [1:0] fold_index;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      write_pointer <= 3'd0;
      load_pointer <= 3'd0;
      sent_pointer <= 3'd0;
      take_pointer <= 3'd0;
      buffer_hold <= 1'b0;
      ready_copy <= 1'b0;
      valid_copy <= 1'b0;
      load_offered <= 1'b0;
      fold_write <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, write};
      load_pointer <= load_count;
      sent_pointer <= sent_count;
      take_pointer <= take_pointer + {2'd0, entry_take};
      buffer_hold <= hold_next;
      ready_copy <= coef_ready;
      valid_copy <= coef_valid;
      load_offered <= candidate_valid;
      fold_write <= write;
    end
  end

  // Fold register
  // The fold runs a cycle after the write, from a copy of the record taken
  // next to the setup side. The walker takes an entry three cycles after its
  // write at the earliest, since its packet must be sent first, so the late
  // walk fields are always in place.
  wire         fold_clk;
  reg  [340:0] fold_walk;
  reg  [31:0]  fold_dzdx;
  reg  [31:0]  fold_dzdy;
  reg  [2:0]   fold_top_left;

  macoma_clock_gate u_fold_gate (
    .clk       (clk),
    .enable    (write),
    .scan_en   (scan_en),
    .gated_clk (fold_clk)
  );

  always @(posedge fold_clk) begin
    fold_index <= write_pointer[1:0];
    fold_walk <= record_walk[340:0];
    fold_dzdx <= record_packet[191:160];
    fold_dzdy <= record_packet[223:192];
    fold_top_left <= record_packet[255:253];
  end

  // Corner fold
  // Each entry keeps the record with its edge values moved to tile 0's
  // reject corner, top-left bias included, and its depth moved to tile 0's
  // nearest sample corner. Doing it on the way in keeps the sums off the
  // walker's take path.
  wire [119:0] record_edge = fold_walk[119:0];
  wire [59:0]  record_a = fold_walk[179:120];
  wire [59:0]  record_b = fold_walk[239:180];
  wire [55:0]  record_depth = fold_walk[295:240];
  wire [31:0]  record_dzdx = fold_dzdx;
  wire [31:0]  record_dzdy = fold_dzdy;
  wire [2:0]   record_top_left = fold_top_left;
  wire [119:0] corner_edge;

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

  function [111:0] compress_depth;
    input [55:0] first;
    input [55:0] second;
    input [55:0] third;
    reg   [55:0] carries;
    begin
      carries = (first & second) | (first & third) | (second & third);
      compress_depth = {first ^ second ^ third, carries[54:0], 1'b0};
    end
  endfunction

  genvar i;
  generate
    for (i = 0; i < 3; i = i + 1) begin : g_fold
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
      wire [79:0] first = compress_edge(record_edge[40*i +: 40], a_high, a_low);
      wire [79:0] second = compress_edge(b_high, b_low, bias);
      wire [79:0] third = compress_edge(first[79:40], first[39:0], second[79:40]);
      wire [79:0] fourth = compress_edge(third[79:40], third[39:0], second[39:0]);

      assign corner_edge[40*i +: 40] = fourth[79:40] + fourth[39:0];
    end
  endgenerate

  wire [55:0] dx = {{24{record_dzdx[31]}}, record_dzdx};
  wire [55:0] dy = {{24{record_dzdy[31]}}, record_dzdy};
  wire        dx_negative = dx[55];
  wire        dy_negative = dy[55];

  // dzdx * (dzdx < 0 ? 120 : 8) as (dzdx < 0 ? 128 dzdx : 0) + (dzdx < 0 ? -8 dzdx : 8 dzdx)
  wire [55:0] dx_high = {dx[48:0], 7'd0} & {56{dx_negative}};
  wire [55:0] dx_low = {dx[52:0], 3'd0} ^ {56{dx_negative}};
  wire [55:0] dy_high = {dy[48:0], 7'd0} & {56{dy_negative}};
  wire [55:0] dy_low = {dy[52:0], 3'd0} ^ {56{dy_negative}};
  wire [55:0] depth_constant = {54'd0, dx_negative & dy_negative, dx_negative ^ dy_negative};
  wire [111:0] depth_first = compress_depth(record_depth, dx_high, dx_low);
  wire [111:0] depth_second = compress_depth(dy_high, dy_low, depth_constant);
  wire [111:0] depth_third = compress_depth(depth_first[111:56], depth_first[55:0], depth_second[111:56]);
  wire [111:0] depth_fourth = compress_depth(depth_third[111:56], depth_third[55:0], depth_second[55:0]);
  wire [55:0]  corner_depth = depth_fourth[111:56] + depth_fourth[55:0];

  // Corner spreads
  // 112 |a| as 128 (a ^ n) + 112 n - 16 (a ^ n), with n the sign of a. The two
  // +1 of the negated terms go into the free carry bits of the two
  // carry-save levels, so each spread is two carry-save levels and one adder.
  function [26:0] edge_spread;
    input [19:0] a;
    input [19:0] b;
    reg   [19:0] a_flip;
    reg   [19:0] b_flip;
    reg   [26:0] first;
    reg   [26:0] second;
    reg   [26:0] third;
    reg   [26:0] fourth;
    reg   [26:0] sum;
    reg   [26:0] carries;
    begin
      a_flip = a ^ {20{a[19]}};
      b_flip = b ^ {20{b[19]}};
      first = {a_flip, {3{a[19]}}, 4'd0};
      second = {b_flip, {3{b[19]}}, 4'd0};
      third = ~{3'd0, a_flip, 4'd0};
      fourth = ~{3'd0, b_flip, 4'd0};
      sum = first ^ second ^ third;
      carries = {(first[25:0] & second[25:0]) | (first[25:0] & third[25:0]) | (second[25:0] & third[25:0]), 1'b1};
      edge_spread = {(sum[25:0] & carries[25:0]) | (sum[25:0] & fourth[25:0]) | (carries[25:0] & fourth[25:0]), 1'b1}
                  + (sum ^ carries ^ fourth);
    end
  endfunction

  function [38:0] depth_spread;
    input [31:0] a;
    input [31:0] b;
    reg   [31:0] a_flip;
    reg   [31:0] b_flip;
    reg   [38:0] first;
    reg   [38:0] second;
    reg   [38:0] third;
    reg   [38:0] fourth;
    reg   [38:0] sum;
    reg   [38:0] carries;
    begin
      a_flip = a ^ {32{a[31]}};
      b_flip = b ^ {32{b[31]}};
      first = {a_flip, {3{a[31]}}, 4'd0};
      second = {b_flip, {3{b[31]}}, 4'd0};
      third = ~{3'd0, a_flip, 4'd0};
      fourth = ~{3'd0, b_flip, 4'd0};
      sum = first ^ second ^ third;
      carries = {(first[37:0] & second[37:0]) | (first[37:0] & third[37:0]) | (second[37:0] & third[37:0]), 1'b1};
      depth_spread = {(sum[37:0] & carries[37:0]) | (sum[37:0] & fourth[37:0]) | (carries[37:0] & fourth[37:0]), 1'b1}
                   + (sum ^ carries ^ fourth);
    end
  endfunction

  wire [119:0] corner_spread = {depth_spread(record_dzdx, record_dzdy),
                                edge_spread(record_a[59:40], record_b[59:40]),
                                edge_spread(record_a[39:20], record_b[39:20]),
                                edge_spread(record_a[19:0], record_b[19:0])};

  // Row plan
  // Owned rows alternate between two phases whose first owned columns are two
  // quads apart. The alternate phase can be empty in a narrow range, and then
  // the walk steps four rows at a time and stays in the first phase.
  wire [8:0]  record_first_qx = fold_walk[304:296];
  wire [8:0]  record_first_qy = fold_walk[313:305];
  wire [8:0]  record_qx_lo = fold_walk[322:314];
  wire [8:0]  record_qx_hi = fold_walk[331:323];
  wire [8:0]  record_qy_hi = fold_walk[340:332];
  wire [1:0]  start_offset = record_first_qx[1:0] - record_qx_lo[1:0];
  wire        direction = ~start_offset[1];
  wire [9:0]  alternate_x = direction ? {1'b0, record_first_qx} + 10'd2 : {1'b0, record_first_qx} - 10'd2;
  wire        alternate = alternate_x <= {1'b0, record_qx_hi};
  wire [8:0]  row_top0 = {record_qx_hi[8:2], record_first_qx[1:0]};
  wire [8:0]  row_top1 = {record_qx_hi[8:2], alternate_x[1:0]};
  wire [8:0]  last_x0 = (row_top0 <= record_qx_hi) ? row_top0 : row_top0 - 9'd4;
  wire [8:0]  last_x1 = (row_top1 <= record_qx_hi) ? row_top1 : row_top1 - 9'd4;
  wire [10:0] second_row = {2'd0, record_first_qy} + (alternate ? 11'd2 : 11'd4);
  wire        row_after = second_row <= {2'd0, record_qy_hi};

  // The walker needs neither qx_lo, qx_hi nor the cluster ID, so their
  // fields carry the row plan: the last owned column of each phase, and the
  // row-after, alternate and direction flags.
  wire [343:0] corner_walk = {row_after, alternate, direction, record_qy_hi, last_x1, last_x0,
                              fold_walk[313:296], corner_depth, fold_walk[239:120], corner_edge};

  // Entries
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      reg [255:0] packet;
      reg [1:0]   cull_class;
      reg         saturated;
      reg [2:0]   min_low_bits;
      reg [2:0]   max_low_bits;
      reg [39:0]  tile_box;
      reg [343:0] corner;
      reg [119:0] spread;
      wire        entry_clk;
      wire        corner_clk;
      wire [386:0] walk = {corner[343:341], cull_class, saturated, tile_box, corner[340:0]};

      macoma_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write & (write_pointer[1:0] == e)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        packet <= record_packet;
        cull_class <= record_walk[430:429];
        saturated <= record_walk[381];
        min_low_bits <= record_walk[390:388];
        max_low_bits <= record_walk[414:412];
        tile_box <= record_walk[380:341];
      end

      macoma_clock_gate u_corner_gate (
        .clk       (clk),
        .enable    (fold_write & (fold_index == e)),
        .scan_en   (scan_en),
        .gated_clk (corner_clk)
      );

      always @(posedge corner_clk) begin
        corner <= corner_walk;
        spread <= corner_spread;
      end
    end
  endgenerate

  // Entry read ports
  // The entries are gathered into arrays and indexed, since a function that
  // reads them by hierarchical name is blind to their changes in event-driven
  // simulation.
  wire [255:0] packets [0:3];
  wire [386:0] walks [0:3];
  wire [5:0]   low_bits [0:3];
  wire [119:0] spreads [0:3];

  generate
    for (e = 0; e < 4; e = e + 1) begin : g_read
      assign packets[e] = g_entry[e].packet;
      assign walks[e] = g_entry[e].walk;
      assign low_bits[e] = {g_entry[e].max_low_bits, g_entry[e].min_low_bits};
      assign spreads[e] = g_entry[e].spread;
    end
  endgenerate

  // Walker side
  // The walker reads neither the vertices nor z0 of the packet, so bits
  // 159:40 of its copy carry the corner spreads.
  assign entry_valid = take_pointer != sent_count;
  wire [255:0] packet_taken = packets[take_pointer[1:0]];
  wire [386:0] walk_taken = walks[take_pointer[1:0]];

  assign entry_packet = {packet_taken[255:160], spreads[take_pointer[1:0]], packet_taken[39:0]};
  // Beside the codes, the walker needs bits 9:7 of both vertex depth bounds for
  // its widened clamp. The saturation flag rides in the low bit of the minimum
  // depth, which nothing else uses.
  wire [5:0] low_taken = low_bits[take_pointer[1:0]];
  assign entry_walk = {walk_taken[386:382], packet_taken[251:238], low_taken[5:3], 7'd0, packet_taken[237:224], low_taken[2:0], 6'd0, walk_taken[381:0]};

  // Port register
  // It loads when empty or when the raw pin is high, which is one gate after
  // the pin. Everything that chooses the next packet is registered.
  wire port_load = ~coef_valid | coef_ready;
  wire port_clk;

  macoma_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always @(posedge clk) begin
    if (!reset_local_n) begin
      coef_valid <= 1'b0;
    end else if (port_load) begin
      coef_valid <= candidate_valid;
    end
  end

  always @(posedge port_clk) begin
    coef_data <= packets[load_count[1:0]];
  end

  assign idle = (write_pointer == take_pointer) & ~coef_valid;

endmodule
