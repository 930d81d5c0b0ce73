// Triangle setup. A triangle passes the pin register and a two-entry skid, then runs
// through a pipeline of two-cycle slots that holds at most one triangle a slot, and every
// multiplier does one operation in each cycle of its slot. The stall and a held
// coefficient buffer freeze the slots, while the skid keeps taking triangles. Slot
// registers load at the end of phase 1, mid-slot registers at the end of phase 0.
module macoma_setup (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,

  input  wire         tri_valid,
  output reg          tri_ready,
  input  wire [207:0] tri_data,

  input  wire [2:0]   cluster_id,
  input  wire         hiz_enable,
  input  wire         pass_clear,
  input  wire [12:0]  scissor_x_min,
  input  wire [12:0]  scissor_x_max,
  input  wire [12:0]  scissor_y_min,
  input  wire [12:0]  scissor_y_max,

  input  wire         stall_next,

  output reg          record_valid,
  output wire [255:0] record_packet,
  output wire [433:0] record_walk,
  input  wire         buffer_hold,

  output wire         count_tri_in,
  output reg          count_tri_dropped,
  output wire         idle
);

  // Divider digits a cycle, which sets the number of wait slots
  localparam RECIPROCAL_STEPS = 3;
  localparam WAIT_SLOTS = 12 / RECIPROCAL_STEPS - 1;

  // Booth radix-4 row of digit `digit`, shifted into place. The row's sign bit is
  // inverted, and booth_correction adds the constant that this leaves over, so no row
  // needs sign extension. A negative digit takes the one's complement of the multiple,
  // and its missing one goes into the row of the next digit or the tail row.
  function [71:0] booth_row;
    input [47:0] multiplicand;
    input integer width;
    input [25:0] multiplier;
    input integer digit;
    input flip;
    reg   [26:0] extended;
    reg   [2:0]  triple;
    reg          one;
    reg          two;
    reg          negative;
    reg   [48:0] magnitude;
    reg   [48:0] product;
    reg   [71:0] row;
    integer      k;
    begin
      extended = {multiplier, 1'b0};
      triple = extended[2*digit +: 3];
      one = triple[1] ^ triple[0];
      two = (triple == 3'b100) | (triple == 3'b011);
      negative = (one | two) & (triple[2] ^ flip);
      magnitude = one ? {multiplicand[47], multiplicand} : (two ? {multiplicand, 1'b0} : 49'd0);
      product = magnitude ^ {49{negative}};
      row = 72'd0;
      for (k = 0; k < 49; k = k + 1) begin
        if (k < width) begin
          row[k] = product[k];
        end else if (k == width) begin
          row[k] = ~product[k];
        end
      end
      booth_row = row << (2 * digit);
    end
  endfunction

  function booth_negative;
    input [25:0] multiplier;
    input integer digit;
    input flip;
    reg   [26:0] extended;
    reg   [2:0]  triple;
    begin
      extended = {multiplier, 1'b0};
      triple = extended[2*digit +: 3];
      booth_negative = (triple != 3'b000) & (triple != 3'b111) & (triple[2] ^ flip);
    end
  endfunction

  function [71:0] booth_correction;
    input integer width;
    input integer digits;
    integer i;
    begin
      booth_correction = 72'd0;
      for (i = 0; i < digits; i = i + 1) begin
        booth_correction = booth_correction - (72'd1 << (width + 2 * i));
      end
    end
  endfunction

  // Rows left after `level` levels of 3:2 compression
  function integer tree_count;
    input integer rows;
    input integer level;
    integer i;
    begin
      tree_count = rows;
      for (i = 0; i < level; i = i + 1) begin
        tree_count = 2 * (tree_count / 3) + tree_count % 3;
      end
    end
  endfunction

  // Three-way minimum and maximum with the three compares side by side
  function [17:0] min3;
    input [17:0] a;
    input [17:0] b;
    input [17:0] c;
    reg          ab;
    reg          ac;
    reg          bc;
    begin
      ab = $signed(a) < $signed(b);
      ac = $signed(a) < $signed(c);
      bc = $signed(b) < $signed(c);
      min3 = (ab & ac) ? a : ((~ab & bc) ? b : c);
    end
  endfunction

  function [17:0] max3;
    input [17:0] a;
    input [17:0] b;
    input [17:0] c;
    reg          ab;
    reg          ac;
    reg          bc;
    begin
      ab = $signed(a) > $signed(b);
      ac = $signed(a) > $signed(c);
      bc = $signed(b) > $signed(c);
      max3 = (ab & ac) ? a : ((~ab & bc) ? b : c);
    end
  endfunction

  // Stall copies and slot phase, one of each for the west and the east half. Each shared
  // tree has a phase copy of its own for its operand multiplexers, to keep the phase
  // fanout off the tree paths.
  (* keep *) reg stall_west;
  (* keep *) reg stall_east;
  (* keep *) reg phase_west;
  (* keep *) reg phase_east;
  (* keep *) reg phase_area;
  (* keep *) reg phase_edge;
  (* keep *) reg phase_normal;
  (* keep *) reg phase_gradient;
  (* keep *) reg phase_plane;

  wire advance_west = ~stall_west & ~buffer_hold;
  wire advance_east = ~stall_east & ~buffer_hold;
  wire boundary_west = advance_west & phase_west;
  wire middle_west = advance_west & ~phase_west;
  wire boundary_east = advance_east & phase_east;
  wire middle_east = advance_east & ~phase_east;

  always @(posedge clk) begin
    if (!reset_n) begin
      stall_west <= 1'b0;
      stall_east <= 1'b0;
      phase_west <= 1'b0;
      phase_east <= 1'b0;
      phase_area <= 1'b0;
      phase_edge <= 1'b0;
      phase_normal <= 1'b0;
      phase_gradient <= 1'b0;
      phase_plane <= 1'b0;
    end else begin
      stall_west <= stall_next;
      stall_east <= stall_next;
      phase_west <= phase_west ^ advance_west;
      phase_east <= phase_east ^ advance_east;
      phase_area <= phase_area ^ advance_west;
      phase_edge <= phase_edge ^ advance_east;
      phase_normal <= phase_normal ^ advance_east;
      phase_gradient <= phase_gradient ^ advance_east;
      phase_plane <= phase_plane ^ advance_east;
    end
  end

  // Pass direction
  // A triangle whose depth writes move the culling bound away from the test
  // can still be in flight behind us when the next one looks its tile up, so
  // culling keeps to the first direction after a clear and stops at any other
  // writing function until the next clear.
  localparam PASS_OPEN = 2'd0;
  localparam PASS_DOWN = 2'd1;
  localparam PASS_UP = 2'd2;
  localparam PASS_OFF = 2'd3;

  reg  [1:0]   pass_direction;
  wire [2:0]   port_function = tri_data[198:196];
  wire         port_depth_test = tri_data[199];
  wire [1:0]   pass_start = pass_clear ? PASS_OPEN : pass_direction;
  reg  [1:0]   pass_after;

  always @(*) begin
    pass_after = pass_start;
    if (port_depth_test) begin
      case (port_function)
        3'd1, 3'd3: pass_after = (pass_start == PASS_OPEN || pass_start == PASS_DOWN) ? PASS_DOWN : PASS_OFF;
        3'd4, 3'd6: pass_after = (pass_start == PASS_OPEN || pass_start == PASS_UP) ? PASS_UP : PASS_OFF;
        3'd5, 3'd7: pass_after = PASS_OFF;
        default: pass_after = pass_start;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      pass_direction <= PASS_OPEN;
    end else if (tri_valid & tri_ready) begin
      pass_direction <= pass_after;
    end else begin
      pass_direction <= pass_start;
    end
  end

  wire         port_culling = hiz_enable & ((pass_after == PASS_DOWN) | (pass_after == PASS_UP));

  // Pin register. The configuration is sampled with the triangle.
  reg          port_valid;
  reg  [263:0] port_entry;
  wire         port_clk;

  macoma_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (tri_ready),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always @(posedge port_clk) begin
    port_entry <= {scissor_y_max, scissor_y_min, scissor_x_max, scissor_x_min, port_culling, cluster_id, tri_data};
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= tri_valid & tri_ready;
    end
  end

  assign count_tri_in = port_valid;

  // Skid, entry 0 is the head. tri_ready assumes no pop in the next two cycles, so the
  // skid always has room for the pin register. The second entry is the pin register
  // itself: tri_ready is low in every cycle that finds two triangles in the skid and in
  // the cycle that fills it, so the gated pin register keeps the second triangle.
  reg          skid_valid0;
  reg          skid_valid1;
  reg  [263:0] skid_entry0;

  wire         skid_pop = boundary_west & skid_valid0;
  wire [1:0]   skid_count_next = {1'b0, skid_valid0} + {1'b0, skid_valid1} + {1'b0, port_valid} - {1'b0, skid_pop};
  wire         skid_shift = skid_pop & skid_valid1;
  wire         skid_load0 = skid_shift | (port_valid & (~skid_valid0 | (skid_pop & ~skid_valid1)));
  wire         skid_clk0;

  macoma_clock_gate u_skid_gate0 (
    .clk       (clk),
    .enable    (skid_load0),
    .scan_en   (scan_en),
    .gated_clk (skid_clk0)
  );

  always @(posedge skid_clk0) begin
    skid_entry0 <= port_entry;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      skid_valid0 <= 1'b0;
      skid_valid1 <= 1'b0;
      tri_ready <= 1'b0;
    end else begin
      skid_valid0 <= skid_count_next != 2'd0;
      skid_valid1 <= skid_count_next == 2'd2;
      tri_ready <= (skid_count_next == 2'd0) | ((skid_count_next == 2'd1) & ~tri_ready);
    end
  end

  // Slot 1: the raw triangle and its vertex differences
  wire [17:0]  head_x0 = skid_entry0[17:0];
  wire [17:0]  head_y0 = skid_entry0[35:18];
  wire [17:0]  head_x1 = skid_entry0[77:60];
  wire [17:0]  head_y1 = skid_entry0[95:78];
  wire [17:0]  head_x2 = skid_entry0[137:120];
  wire [17:0]  head_y2 = skid_entry0[155:138];

  reg          s1_valid;
  reg  [263:0] s1_entry;
  reg  [18:0]  s1_dx1;
  reg  [18:0]  s1_dy1;
  reg  [18:0]  s1_dx2;
  reg  [18:0]  s1_dy2;
  wire         s1_clk;

  macoma_clock_gate u_s1_gate (
    .clk       (clk),
    .enable    (skid_pop),
    .scan_en   (scan_en),
    .gated_clk (s1_clk)
  );

  always @(posedge s1_clk) begin
    s1_entry <= skid_entry0;
    s1_dx1 <= {head_x1[17], head_x1} - {head_x0[17], head_x0};
    s1_dy1 <= {head_y1[17], head_y1} - {head_y0[17], head_y0};
    s1_dx2 <= {head_x2[17], head_x2} - {head_x0[17], head_x0};
    s1_dy2 <= {head_y2[17], head_y2} - {head_y0[17], head_y0};
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else if (boundary_west) begin
      s1_valid <= skid_valid0;
    end
  end

  wire [17:0]  s1_x0 = s1_entry[17:0];
  wire [17:0]  s1_y0 = s1_entry[35:18];
  wire [23:0]  s1_z0 = s1_entry[59:36];
  wire [17:0]  s1_x1 = s1_entry[77:60];
  wire [17:0]  s1_y1 = s1_entry[95:78];
  wire [23:0]  s1_z1 = s1_entry[119:96];
  wire [17:0]  s1_x2 = s1_entry[137:120];
  wire [17:0]  s1_y2 = s1_entry[155:138];
  wire [23:0]  s1_z2 = s1_entry[179:156];
  wire [15:0]  s1_id = s1_entry[195:180];
  wire [11:0]  s1_state = s1_entry[207:196];
  wire [2:0]   s1_cluster = s1_entry[210:208];
  wire         s1_hiz = s1_entry[211];
  wire [12:0]  s1_scissor_x_min = s1_entry[224:212];
  wire [12:0]  s1_scissor_x_max = s1_entry[237:225];
  wire [12:0]  s1_scissor_y_min = s1_entry[250:238];
  wire [12:0]  s1_scissor_y_max = s1_entry[263:251];

  // Pixel box clipped to the scissor, phase 0 of slot 1
  wire [17:0]  box_x_min = min3(s1_x0, s1_x1, s1_x2);
  wire [17:0]  box_x_max = max3(s1_x0, s1_x1, s1_x2);
  wire [17:0]  box_y_min = min3(s1_y0, s1_y1, s1_y2);
  wire [17:0]  box_y_max = max3(s1_y0, s1_y1, s1_y2);
  wire [18:0]  box_x_lo_sum = {box_x_min[17], box_x_min} + 19'd7;
  wire [18:0]  box_x_hi_sum = {box_x_max[17], box_x_max} - 19'd8;
  wire [18:0]  box_y_lo_sum = {box_y_min[17], box_y_min} + 19'd7;
  wire [18:0]  box_y_hi_sum = {box_y_max[17], box_y_max} - 19'd8;
  wire [14:0]  box_x_lo_raw = box_x_lo_sum[18:4];
  wire [14:0]  box_x_hi_raw = box_x_hi_sum[18:4];
  wire [14:0]  box_y_lo_raw = box_y_lo_sum[18:4];
  wire [14:0]  box_y_hi_raw = box_y_hi_sum[18:4];
  wire [14:0]  box_x_lo = ($signed(box_x_lo_raw) > $signed({2'b00, s1_scissor_x_min})) ? box_x_lo_raw : {2'b00, s1_scissor_x_min};
  wire [14:0]  box_x_hi = ($signed(box_x_hi_raw) < $signed({2'b00, s1_scissor_x_max})) ? box_x_hi_raw : {2'b00, s1_scissor_x_max};
  wire [14:0]  box_y_lo = ($signed(box_y_lo_raw) > $signed({2'b00, s1_scissor_y_min})) ? box_y_lo_raw : {2'b00, s1_scissor_y_min};
  wire [14:0]  box_y_hi = ($signed(box_y_hi_raw) < $signed({2'b00, s1_scissor_y_max})) ? box_y_hi_raw : {2'b00, s1_scissor_y_max};

  reg  [14:0]  m1_x_lo;
  reg  [14:0]  m1_x_hi;
  reg  [14:0]  m1_y_lo;
  reg  [14:0]  m1_y_hi;
  wire         m1_clk;

  macoma_clock_gate u_m1_gate (
    .clk       (clk),
    .enable    (middle_west & s1_valid),
    .scan_en   (scan_en),
    .gated_clk (m1_clk)
  );

  always @(posedge m1_clk) begin
    m1_x_lo <= box_x_lo;
    m1_x_hi <= box_x_hi;
    m1_y_lo <= box_y_lo;
    m1_y_hi <= box_y_hi;
  end

  // Ownership, phase 1 of slot 1. Owned rows alternate between two column residues, so
  // the first owned quad lies in one of the first two rows of the cluster's parity.
  wire         box_filled = ($signed(m1_x_lo) <= $signed(m1_x_hi)) & ($signed(m1_y_lo) <= $signed(m1_y_hi));
  wire [8:0]   box_qx_lo = m1_x_lo[12:4];
  wire [8:0]   box_qx_hi = m1_x_hi[12:4];
  wire [8:0]   box_qy_lo = m1_y_lo[12:4];
  wire [8:0]   box_qy_hi = m1_y_hi[12:4];
  wire [9:0]   row_first = {1'b0, box_qy_lo} + {9'd0, box_qy_lo[0] ^ s1_cluster[2]};
  wire [9:0]   row_second = row_first + 10'd2;
  wire [1:0]   residue_first = {s1_cluster[1] ^ row_first[1], s1_cluster[0]};
  wire [1:0]   residue_second = {~(s1_cluster[1] ^ row_first[1]), s1_cluster[0]};
  wire [1:0]   step_first = residue_first - box_qx_lo[1:0];
  wire [1:0]   step_second = residue_second - box_qx_lo[1:0];
  wire [9:0]   column_first = {1'b0, box_qx_lo} + {8'd0, step_first};
  wire [9:0]   column_second = {1'b0, box_qx_lo} + {8'd0, step_second};
  wire         owned_first = (row_first <= {1'b0, box_qy_hi}) & (column_first <= {1'b0, box_qx_hi});
  wire         owned_second = (row_second <= {1'b0, box_qy_hi}) & (column_second <= {1'b0, box_qx_hi});
  wire         box_unowned = ~box_filled | ~(owned_first | owned_second);
  wire [8:0]   first_qx = owned_first ? column_first[8:0] : column_second[8:0];
  wire [8:0]   first_qy = owned_first ? row_first[8:0] : row_second[8:0];
  wire [39:0]  tile_box = {m1_y_hi[12:3], m1_y_lo[12:3], m1_x_hi[12:3], m1_x_lo[12:3]};

  // Carry-save trees. Unit 0 forms the area in phase 0 of slot 1 and edge 1 in phase 1 of
  // the edge slot, unit 1 edges 2 and 0, unit 2 the plane normals, unit 3 the normals
  // times the reciprocal and unit 4 the plane depth at the first quad.
  localparam TREE_WIDTH = 72;
  localparam TREE_ROWS = 22;
  localparam TREE_LEVELS = 7;
  localparam TREE_BUS = TREE_WIDTH * TREE_ROWS;

  wire [TREE_BUS*5-1:0]   tree_rows;
  wire [TREE_WIDTH*5-1:0] tree_sum;
  wire [TREE_WIDTH*5-1:0] tree_carry;

  genvar unit;
  genvar level;
  genvar row;
  genvar digit;

  generate
    for (unit = 0; unit < 5; unit = unit + 1) begin : g_tree
      localparam ROWS = (unit == 3) ? 15 : ((unit == 4) ? 14 : 22);

      wire [TREE_BUS*(TREE_LEVELS+1)-1:0] node;

      assign node[TREE_BUS-1:0] = tree_rows[unit*TREE_BUS +: TREE_BUS];

      for (level = 0; level < TREE_LEVELS; level = level + 1) begin : g_level
        localparam COUNT = tree_count(ROWS, level);
        localparam GROUPS = COUNT / 3;
        localparam NEXT = tree_count(ROWS, level + 1);
        localparam IN = level * TREE_BUS;
        localparam OUT = (level + 1) * TREE_BUS;

        for (row = 0; row < TREE_ROWS; row = row + 1) begin : g_row
          if (row < 2 * GROUPS) begin : g_compress
            wire [TREE_WIDTH-1:0] a = node[IN + (3 * (row / 2)) * TREE_WIDTH +: TREE_WIDTH];
            wire [TREE_WIDTH-1:0] b = node[IN + (3 * (row / 2) + 1) * TREE_WIDTH +: TREE_WIDTH];
            wire [TREE_WIDTH-1:0] c = node[IN + (3 * (row / 2) + 2) * TREE_WIDTH +: TREE_WIDTH];
            if (row % 2 == 0) begin : g_sum
              assign node[OUT + row * TREE_WIDTH +: TREE_WIDTH] = a ^ b ^ c;
            end else begin : g_carry
              assign node[OUT + row * TREE_WIDTH +: TREE_WIDTH] = {(a[TREE_WIDTH-2:0] & b[TREE_WIDTH-2:0]) | (a[TREE_WIDTH-2:0] & c[TREE_WIDTH-2:0]) | (b[TREE_WIDTH-2:0] & c[TREE_WIDTH-2:0]), 1'b0};
            end
          end else if (row < NEXT) begin : g_pass
            assign node[OUT + row * TREE_WIDTH +: TREE_WIDTH] = node[IN + (row + GROUPS) * TREE_WIDTH +: TREE_WIDTH];
          end else begin : g_empty
            assign node[OUT + row * TREE_WIDTH +: TREE_WIDTH] = {TREE_WIDTH{1'b0}};
          end
        end
      end

      assign tree_sum[unit*TREE_WIDTH +: TREE_WIDTH] = node[TREE_LEVELS * TREE_BUS +: TREE_WIDTH];
      assign tree_carry[unit*TREE_WIDTH +: TREE_WIDTH] = node[TREE_LEVELS * TREE_BUS + TREE_WIDTH +: TREE_WIDTH];
    end
  endgenerate

  // Slot valid bits and registers referenced ahead of their slots
  reg          s2_valid;
  reg          sn_valid;
  reg          sg_valid;
  reg          se_valid;
  reg          sp_valid;
  reg  [18:0]  se_edge_a0;
  reg  [18:0]  se_edge_a1;
  reg  [18:0]  se_edge_a2;
  reg  [18:0]  se_edge_b0;
  reg  [18:0]  se_edge_b1;
  reg  [18:0]  se_edge_b2;
  reg  [19:0]  se_dx;
  reg  [19:0]  se_dy;
  reg  [19:0]  se_dx1;
  reg  [19:0]  se_dy1;
  reg  [5:0]   se_shift;

  // Unit 0 operands: area = dx1 dy2 - dx2 dy1, or edge 1 = A1 (X - x1) + B1 (Y - y1)
  wire [18:0]  area_multiplicand_p = phase_area ? se_edge_a1 : s1_dx1;
  wire [19:0]  area_multiplier_p = phase_area ? se_dx1 : {s1_dy2[18], s1_dy2};
  wire [18:0]  area_multiplicand_q = phase_area ? se_edge_b1 : s1_dx2;
  wire [19:0]  area_multiplier_q = phase_area ? se_dy1 : {s1_dy1[18], s1_dy1};
  wire         area_flip_q = ~phase_area;

  // Unit 1 operands: edge 2 in phase 0 and edge 0 in phase 1, both through vertex 0
  wire [18:0]  edge_multiplicand_p = phase_edge ? se_edge_a0 : se_edge_a2;
  wire [18:0]  edge_multiplicand_q = phase_edge ? se_edge_b0 : se_edge_b2;

  generate
    for (digit = 0; digit < 10; digit = digit + 1) begin : g_dual_rows
      wire [71:0] area_p = booth_row({{29{area_multiplicand_p[18]}}, area_multiplicand_p}, 19, {{6{area_multiplier_p[19]}}, area_multiplier_p}, digit, 1'b0);
      wire [71:0] area_q = booth_row({{29{area_multiplicand_q[18]}}, area_multiplicand_q}, 19, {{6{area_multiplier_q[19]}}, area_multiplier_q}, digit, area_flip_q);
      wire [71:0] edge_p = booth_row({{29{edge_multiplicand_p[18]}}, edge_multiplicand_p}, 19, {{6{se_dx[19]}}, se_dx}, digit, 1'b0);
      wire [71:0] edge_q = booth_row({{29{edge_multiplicand_q[18]}}, edge_multiplicand_q}, 19, {{6{se_dy[19]}}, se_dy}, digit, 1'b0);

      if (digit == 0) begin : g_first
        assign tree_rows[0*TREE_BUS + digit*TREE_WIDTH +: TREE_WIDTH] = area_p;
        assign tree_rows[0*TREE_BUS + (digit+10)*TREE_WIDTH +: TREE_WIDTH] = area_q;
        assign tree_rows[1*TREE_BUS + digit*TREE_WIDTH +: TREE_WIDTH] = edge_p;
        assign tree_rows[1*TREE_BUS + (digit+10)*TREE_WIDTH +: TREE_WIDTH] = edge_q;
      end else begin : g_next
        assign tree_rows[0*TREE_BUS + digit*TREE_WIDTH +: TREE_WIDTH] = area_p | ({71'd0, booth_negative({{6{area_multiplier_p[19]}}, area_multiplier_p}, digit - 1, 1'b0)} << (2 * digit - 2));
        assign tree_rows[0*TREE_BUS + (digit+10)*TREE_WIDTH +: TREE_WIDTH] = area_q | ({71'd0, booth_negative({{6{area_multiplier_q[19]}}, area_multiplier_q}, digit - 1, area_flip_q)} << (2 * digit - 2));
        assign tree_rows[1*TREE_BUS + digit*TREE_WIDTH +: TREE_WIDTH] = edge_p | ({71'd0, booth_negative({{6{se_dx[19]}}, se_dx}, digit - 1, 1'b0)} << (2 * digit - 2));
        assign tree_rows[1*TREE_BUS + (digit+10)*TREE_WIDTH +: TREE_WIDTH] = edge_q | ({71'd0, booth_negative({{6{se_dy[19]}}, se_dy}, digit - 1, 1'b0)} << (2 * digit - 2));
      end
    end
  endgenerate

  wire [1:0]   area_tail = {1'b0, booth_negative({{6{area_multiplier_p[19]}}, area_multiplier_p}, 9, 1'b0)} + {1'b0, booth_negative({{6{area_multiplier_q[19]}}, area_multiplier_q}, 9, area_flip_q)};
  wire [1:0]   edge_tail = {1'b0, booth_negative({{6{se_dx[19]}}, se_dx}, 9, 1'b0)} + {1'b0, booth_negative({{6{se_dy[19]}}, se_dy}, 9, 1'b0)};

  assign tree_rows[0*TREE_BUS + 20*TREE_WIDTH +: TREE_WIDTH] = {70'd0, area_tail} << 18;
  assign tree_rows[0*TREE_BUS + 21*TREE_WIDTH +: TREE_WIDTH] = booth_correction(19, 10) + booth_correction(19, 10);
  assign tree_rows[1*TREE_BUS + 20*TREE_WIDTH +: TREE_WIDTH] = {70'd0, edge_tail} << 18;
  assign tree_rows[1*TREE_BUS + 21*TREE_WIDTH +: TREE_WIDTH] = booth_correction(19, 10) + booth_correction(19, 10);

  // Unit 0 result, area in phase 1 and edge 1 in phase 0. -x = ~(x - 1) gives |area|.
  reg  [39:0]  area_sum;
  reg  [39:0]  area_carry;
  wire         area_clk;

  macoma_clock_gate u_area_gate (
    .clk       (clk),
    .enable    (advance_west & (phase_west ? se_valid : s1_valid)),
    .scan_en   (scan_en),
    .gated_clk (area_clk)
  );

  always @(posedge area_clk) begin
    area_sum <= tree_sum[0*TREE_WIDTH +: 40];
    area_carry <= tree_carry[0*TREE_WIDTH +: 40];
  end

  // The zero test needs no carry: s + c = 0 exactly when s ^ c = (s | c) << 1.
  wire [39:0]  area_total = area_sum + area_carry;
  wire [39:0]  area_less = ~(area_sum ^ area_carry) + {(area_sum[38:0] | area_carry[38:0]), 1'b0};
  wire         area_negative = area_total[39];
  wire         area_zero = (area_sum ^ area_carry) == {(area_sum[38:0] | area_carry[38:0]), 1'b0};

  // HiZ culling state
  wire [2:0]   depth_function = s1_state[2:0];
  wire         hiz_culling = s1_state[3] & s1_state[4] & s1_hiz;
  wire         cull_less = hiz_culling & ((depth_function == 3'd1) | (depth_function == 3'd3));
  wire         cull_greater = hiz_culling & ((depth_function == 3'd4) | (depth_function == 3'd6));

  // Slot 2: area, ownership and drop decision
  reg  [179:0] s2_vertices;
  reg  [15:0]  s2_id;
  reg  [11:0]  s2_state;
  reg  [2:0]   s2_cluster;
  reg  [36:0]  s2_area_positive;
  reg  [36:0]  s2_area_negated;
  reg          s2_negative;
  reg          s2_zero;
  reg          s2_unowned;
  reg  [1:0]   s2_cull_class;
  reg  [39:0]  s2_tile_box;
  reg  [8:0]   s2_first_qx;
  reg  [8:0]   s2_first_qy;
  wire         s2_clk;

  macoma_clock_gate u_s2_gate (
    .clk       (clk),
    .enable    (boundary_west & s1_valid),
    .scan_en   (scan_en),
    .gated_clk (s2_clk)
  );

  always @(posedge s2_clk) begin
    s2_vertices <= s1_entry[179:0];
    s2_id <= s1_id;
    s2_state <= s1_state;
    s2_cluster <= s1_cluster;
    s2_area_positive <= area_total[36:0];
    s2_area_negated <= ~area_less[36:0];
    s2_negative <= area_negative;
    s2_zero <= area_zero;
    s2_unowned <= box_unowned;
    s2_cull_class <= {cull_greater, cull_less};
    s2_tile_box <= tile_box;
    s2_first_qx <= first_qx;
    s2_first_qy <= first_qy;
  end

  // Face culling and the drop decision, phase 1 of slot 2
  wire         front_negative = s2_state[7];
  wire [1:0]   cull_mode = s2_state[6:5];
  wire         s2_front = (~s2_negative & ~s2_zero) ^ front_negative;
  wire         face_culled = (cull_mode[0] & ~s2_front) | (cull_mode[1] & s2_front);
  wire         s2_drop = s2_zero | face_culled | s2_unowned;

  always @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
      count_tri_dropped <= 1'b0;
    end else begin
      if (boundary_west) begin
        s2_valid <= s1_valid;
      end
      count_tri_dropped <= boundary_west & s2_valid & s2_drop;
    end
  end

  // Reciprocal, from phase 0 of slot 2 to the end of the last wait slot
  wire [24:0]  reciprocal;
  wire [5:0]   reciprocal_shift;

  macoma_reciprocal #(
    .STEPS (RECIPROCAL_STEPS)
  ) u_reciprocal (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .advance    (advance_west),
    .phase      (phase_west),
    .area_valid (s2_valid),
    .area       (s2_negative ? s2_area_negated : s2_area_positive),
    .reciprocal (reciprocal),
    .shift      (reciprocal_shift)
  );

  // Canonical order exchanges vertices 1 and 2 when the area is negative. A carried
  // triangle is packed as x0 y0 x1 y1 x2 y2 (18 bits each), three depths, id, state,
  // cluster, cull class, front, tile box, first qx and first qy. From the normal slot on,
  // the second and third depth fields hold the least and greatest vertex depth.
  localparam CARRY_WIDTH = 272;
  localparam AT_X0 = 0;
  localparam AT_Y0 = 18;
  localparam AT_X1 = 36;
  localparam AT_Y1 = 54;
  localparam AT_X2 = 72;
  localparam AT_Y2 = 90;
  localparam AT_Z0 = 108;
  localparam AT_Z1 = 132;
  localparam AT_Z2 = 156;
  localparam AT_ID = 180;
  localparam AT_STATE = 196;
  localparam AT_CLUSTER = 208;
  localparam AT_CULL = 211;
  localparam AT_FRONT = 213;
  localparam AT_BOX = 214;
  localparam AT_QX = 254;
  localparam AT_QY = 263;

  wire [17:0]  s2_x0 = s2_vertices[17:0];
  wire [17:0]  s2_y0 = s2_vertices[35:18];
  wire [23:0]  s2_z0 = s2_vertices[59:36];
  wire [17:0]  s2_x1 = s2_vertices[77:60];
  wire [17:0]  s2_y1 = s2_vertices[95:78];
  wire [23:0]  s2_z1 = s2_vertices[119:96];
  wire [17:0]  s2_x2 = s2_vertices[137:120];
  wire [17:0]  s2_y2 = s2_vertices[155:138];
  wire [23:0]  s2_z2 = s2_vertices[179:156];

  wire [CARRY_WIDTH-1:0] canonical = {
    s2_first_qy,
    s2_first_qx,
    s2_tile_box,
    s2_front,
    s2_cull_class,
    s2_cluster,
    s2_state,
    s2_id,
    s2_negative ? s2_z1 : s2_z2,
    s2_negative ? s2_z2 : s2_z1,
    s2_z0,
    s2_negative ? s2_y1 : s2_y2,
    s2_negative ? s2_x1 : s2_x2,
    s2_negative ? s2_y2 : s2_y1,
    s2_negative ? s2_x2 : s2_x1,
    s2_y0,
    s2_x0
  };

  // Wait slots, while the reciprocal runs
  wire [CARRY_WIDTH-1:0] wait_entry [0:WAIT_SLOTS];
  wire [WAIT_SLOTS:0]    wait_valid;

  assign wait_entry[0] = canonical;
  assign wait_valid[0] = s2_valid & ~s2_drop;

  genvar slot;
  generate
    for (slot = 1; slot <= WAIT_SLOTS; slot = slot + 1) begin : g_wait
      reg  [CARRY_WIDTH-1:0] entry;
      reg                    valid;
      wire                   entry_clk;

      macoma_clock_gate u_gate (
        .clk       (clk),
        .enable    (boundary_west & wait_valid[slot-1]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= wait_entry[slot-1];
      end

      always @(posedge clk) begin
        if (!reset_n) begin
          valid <= 1'b0;
        end else if (boundary_west) begin
          valid <= wait_valid[slot-1];
        end
      end

      assign wait_entry[slot] = entry;
      assign wait_valid[slot] = valid;
    end
  endgenerate

  // Normal slot: canonical differences and the depth range
  wire [CARRY_WIDTH-1:0] wait_last = wait_entry[WAIT_SLOTS];
  wire [17:0]  wait_x0 = wait_last[AT_X0 +: 18];
  wire [17:0]  wait_y0 = wait_last[AT_Y0 +: 18];
  wire [17:0]  wait_x1 = wait_last[AT_X1 +: 18];
  wire [17:0]  wait_y1 = wait_last[AT_Y1 +: 18];
  wire [17:0]  wait_x2 = wait_last[AT_X2 +: 18];
  wire [17:0]  wait_y2 = wait_last[AT_Y2 +: 18];
  wire [23:0]  wait_z0 = wait_last[AT_Z0 +: 24];
  wire [23:0]  wait_z1 = wait_last[AT_Z1 +: 24];
  wire [23:0]  wait_z2 = wait_last[AT_Z2 +: 24];
  wire [23:0]  wait_z01_min = (wait_z0 < wait_z1) ? wait_z0 : wait_z1;
  wire [23:0]  wait_z01_max = (wait_z0 > wait_z1) ? wait_z0 : wait_z1;
  wire [23:0]  wait_z_min = (wait_z01_min < wait_z2) ? wait_z01_min : wait_z2;
  wire [23:0]  wait_z_max = (wait_z01_max > wait_z2) ? wait_z01_max : wait_z2;

  reg  [CARRY_WIDTH-1:0] sn_entry;
  reg  [18:0]  sn_dx1;
  reg  [18:0]  sn_dy1;
  reg  [18:0]  sn_dx2;
  reg  [18:0]  sn_dy2;
  reg  [24:0]  sn_dz1;
  reg  [24:0]  sn_dz2;
  wire         sn_clk;

  macoma_clock_gate u_sn_gate (
    .clk       (clk),
    .enable    (boundary_east & wait_valid[WAIT_SLOTS]),
    .scan_en   (scan_en),
    .gated_clk (sn_clk)
  );

  always @(posedge sn_clk) begin
    sn_entry <= {wait_last[CARRY_WIDTH-1:AT_Z1+48], wait_z_max, wait_z_min, wait_last[AT_Z1-1:0]};
    sn_dx1 <= {wait_x1[17], wait_x1} - {wait_x0[17], wait_x0};
    sn_dy1 <= {wait_y1[17], wait_y1} - {wait_y0[17], wait_y0};
    sn_dx2 <= {wait_x2[17], wait_x2} - {wait_x0[17], wait_x0};
    sn_dy2 <= {wait_y2[17], wait_y2} - {wait_y0[17], wait_y0};
    sn_dz1 <= {1'b0, wait_z1} - {1'b0, wait_z0};
    sn_dz2 <= {1'b0, wait_z2} - {1'b0, wait_z0};
  end

  // Unit 2: Nx = dz1 dy2 - dz2 dy1 in phase 0, Ny = dz2 dx1 - dz1 dx2 in phase 1
  wire [24:0]  normal_multiplicand_p = phase_normal ? sn_dz2 : sn_dz1;
  wire [19:0]  normal_multiplier_p = phase_normal ? {sn_dx1[18], sn_dx1} : {sn_dy2[18], sn_dy2};
  wire [24:0]  normal_multiplicand_q = phase_normal ? sn_dz1 : sn_dz2;
  wire [19:0]  normal_multiplier_q = phase_normal ? {sn_dx2[18], sn_dx2} : {sn_dy1[18], sn_dy1};

  generate
    for (digit = 0; digit < 10; digit = digit + 1) begin : g_normal_rows
      wire [71:0] normal_p = booth_row({{23{normal_multiplicand_p[24]}}, normal_multiplicand_p}, 25, {{6{normal_multiplier_p[19]}}, normal_multiplier_p}, digit, 1'b0);
      wire [71:0] normal_q = booth_row({{23{normal_multiplicand_q[24]}}, normal_multiplicand_q}, 25, {{6{normal_multiplier_q[19]}}, normal_multiplier_q}, digit, 1'b1);

      if (digit == 0) begin : g_first
        assign tree_rows[2*TREE_BUS + digit*TREE_WIDTH +: TREE_WIDTH] = normal_p;
        assign tree_rows[2*TREE_BUS + (digit+10)*TREE_WIDTH +: TREE_WIDTH] = normal_q;
      end else begin : g_next
        assign tree_rows[2*TREE_BUS + digit*TREE_WIDTH +: TREE_WIDTH] = normal_p | ({71'd0, booth_negative({{6{normal_multiplier_p[19]}}, normal_multiplier_p}, digit - 1, 1'b0)} << (2 * digit - 2));
        assign tree_rows[2*TREE_BUS + (digit+10)*TREE_WIDTH +: TREE_WIDTH] = normal_q | ({71'd0, booth_negative({{6{normal_multiplier_q[19]}}, normal_multiplier_q}, digit - 1, 1'b1)} << (2 * digit - 2));
      end
    end
  endgenerate

  wire [1:0]   normal_tail = {1'b0, booth_negative({{6{normal_multiplier_p[19]}}, normal_multiplier_p}, 9, 1'b0)} + {1'b0, booth_negative({{6{normal_multiplier_q[19]}}, normal_multiplier_q}, 9, 1'b1)};

  assign tree_rows[2*TREE_BUS + 20*TREE_WIDTH +: TREE_WIDTH] = {70'd0, normal_tail} << 18;
  assign tree_rows[2*TREE_BUS + 21*TREE_WIDTH +: TREE_WIDTH] = booth_correction(25, 10) + booth_correction(25, 10);

  reg  [43:0]  normal_sum;
  reg  [43:0]  normal_carry;
  wire         normal_clk;

  macoma_clock_gate u_normal_gate (
    .clk       (clk),
    .enable    (advance_east & sn_valid),
    .scan_en   (scan_en),
    .gated_clk (normal_clk)
  );

  always @(posedge normal_clk) begin
    normal_sum <= tree_sum[2*TREE_WIDTH +: 44];
    normal_carry <= tree_carry[2*TREE_WIDTH +: 44];
  end

  wire [43:0]  normal_total = normal_sum + normal_carry;

  // Gradient slot: Nx arrives at the slot boundary and Ny in the middle of the
  // slot. Each is needed only in the cycle after it arrives, so one operand
  // register takes both and unit 3 needs no phase select.
  reg  [CARRY_WIDTH-1:0] sg_entry;
  reg  [43:0]  gradient_operand;
  wire         sg_clk;
  wire         sg_operand_clk;

  macoma_clock_gate u_sg_gate (
    .clk       (clk),
    .enable    (boundary_east & sn_valid),
    .scan_en   (scan_en),
    .gated_clk (sg_clk)
  );

  macoma_clock_gate u_sg_operand_gate (
    .clk       (clk),
    .enable    ((boundary_east & sn_valid) | (middle_east & sg_valid)),
    .scan_en   (scan_en),
    .gated_clk (sg_operand_clk)
  );

  always @(posedge sg_clk) begin
    sg_entry <= sn_entry;
  end

  always @(posedge sg_operand_clk) begin
    gradient_operand <= normal_total;
  end

  // Unit 3: Nx R in phase 0, Ny R in phase 1
  wire [43:0]  gradient_multiplicand = gradient_operand;
  wire [25:0]  gradient_multiplier = {1'b0, reciprocal};

  generate
    for (digit = 0; digit < 13; digit = digit + 1) begin : g_gradient_rows
      wire [71:0] gradient_p = booth_row({{4{gradient_multiplicand[43]}}, gradient_multiplicand}, 44, gradient_multiplier, digit, 1'b0);

      if (digit == 0) begin : g_first
        assign tree_rows[3*TREE_BUS + digit*TREE_WIDTH +: TREE_WIDTH] = gradient_p;
      end else begin : g_next
        assign tree_rows[3*TREE_BUS + digit*TREE_WIDTH +: TREE_WIDTH] = gradient_p | ({71'd0, booth_negative(gradient_multiplier, digit - 1, 1'b0)} << (2 * digit - 2));
      end
    end
  endgenerate

  assign tree_rows[3*TREE_BUS + 13*TREE_WIDTH +: TREE_WIDTH] = {71'd0, booth_negative(gradient_multiplier, 12, 1'b0)} << 24;
  assign tree_rows[3*TREE_BUS + 14*TREE_WIDTH +: TREE_WIDTH] = booth_correction(44, 13);
  assign tree_rows[3*TREE_BUS + 15*TREE_WIDTH +: 7*TREE_WIDTH] = {7*TREE_WIDTH{1'b0}};

  reg  [67:0]  gradient_sum;
  reg  [67:0]  gradient_carry;
  reg  [56:0]  gradient_product;
  wire         gradient_clk;
  wire         product_clk;

  macoma_clock_gate u_gradient_gate (
    .clk       (clk),
    .enable    (advance_east & sg_valid),
    .scan_en   (scan_en),
    .gated_clk (gradient_clk)
  );

  macoma_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (advance_east & (phase_east ? sg_valid : se_valid)),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always @(posedge gradient_clk) begin
    gradient_sum <= tree_sum[3*TREE_WIDTH +: 68];
    gradient_carry <= tree_carry[3*TREE_WIDTH +: 68];
  end

  // The product is shifted right by 11 and by the multiple-of-8 part of n - 1 here, and
  // by the rest in the rounding cycle. The Nx product is added in phase 1, while the
  // reciprocal's own shift register still holds this triangle's n - 1.
  wire [67:0]  gradient_total = gradient_sum + gradient_carry;
  wire [5:0]   coarse_shift = phase_gradient ? reciprocal_shift : se_shift;
  wire [56:0]  coarse_product = $signed(gradient_total[67:11]) >>> {coarse_shift[5:3], 3'b000};

  always @(posedge product_clk) begin
    gradient_product <= coarse_product;
  end

  // Edge coefficients and offsets of the first quad's origin, for the edge slot
  wire [17:0]  sg_x0 = sg_entry[AT_X0 +: 18];
  wire [17:0]  sg_y0 = sg_entry[AT_Y0 +: 18];
  wire [17:0]  sg_x1 = sg_entry[AT_X1 +: 18];
  wire [17:0]  sg_y1 = sg_entry[AT_Y1 +: 18];
  wire [17:0]  sg_x2 = sg_entry[AT_X2 +: 18];
  wire [17:0]  sg_y2 = sg_entry[AT_Y2 +: 18];
  wire [19:0]  origin_x = {3'b000, sg_entry[AT_QX +: 9], 8'd0};
  wire [19:0]  origin_y = {3'b000, sg_entry[AT_QY +: 9], 8'd0};
  wire [18:0]  edge_a0 = {sg_y0[17], sg_y0} - {sg_y1[17], sg_y1};
  wire [18:0]  edge_a1 = {sg_y1[17], sg_y1} - {sg_y2[17], sg_y2};
  wire [18:0]  edge_a2 = {sg_y2[17], sg_y2} - {sg_y0[17], sg_y0};
  wire [18:0]  edge_b0 = {sg_x1[17], sg_x1} - {sg_x0[17], sg_x0};
  wire [18:0]  edge_b1 = {sg_x2[17], sg_x2} - {sg_x1[17], sg_x1};
  wire [18:0]  edge_b2 = {sg_x0[17], sg_x0} - {sg_x2[17], sg_x2};

  reg  [CARRY_WIDTH-1:0] se_entry;
  reg  [2:0]   se_top_left;
  reg  [31:0]  se_dzdx;
  wire         se_clk;
  wire         se_middle_clk;

  macoma_clock_gate u_se_gate (
    .clk       (clk),
    .enable    (boundary_east & sg_valid),
    .scan_en   (scan_en),
    .gated_clk (se_clk)
  );

  macoma_clock_gate u_se_middle_gate (
    .clk       (clk),
    .enable    (middle_east & se_valid),
    .scan_en   (scan_en),
    .gated_clk (se_middle_clk)
  );

  always @(posedge se_clk) begin
    se_entry <= sg_entry;
    se_shift <= reciprocal_shift;
    se_edge_a0 <= edge_a0;
    se_edge_a1 <= edge_a1;
    se_edge_a2 <= edge_a2;
    se_edge_b0 <= edge_b0;
    se_edge_b1 <= edge_b1;
    se_edge_b2 <= edge_b2;
    se_top_left[0] <= (~edge_a0[18] & (edge_a0 != 19'd0)) | ((edge_a0 == 19'd0) & ~edge_b0[18] & (edge_b0 != 19'd0));
    se_top_left[1] <= (~edge_a1[18] & (edge_a1 != 19'd0)) | ((edge_a1 == 19'd0) & ~edge_b1[18] & (edge_b1 != 19'd0));
    se_top_left[2] <= (~edge_a2[18] & (edge_a2 != 19'd0)) | ((edge_a2 == 19'd0) & ~edge_b2[18] & (edge_b2 != 19'd0));
    se_dx <= origin_x - {{2{sg_x0[17]}}, sg_x0};
    se_dy <= origin_y - {{2{sg_y0[17]}}, sg_y0};
    se_dx1 <= origin_x - {{2{sg_x1[17]}}, sg_x1};
    se_dy1 <= origin_y - {{2{sg_y1[17]}}, sg_y1};
  end

  // Gradient rounding: dz = sat32((N R + 2^(n+10)) >>> (n+11)), taken as
  // ((P >>> (n+10)) + 1) >>> 1 with the shift split into 11, 8 floor((n-1)/8) and the rest
  wire [56:0]  shifted_product = $signed(gradient_product) >>> se_shift[2:0];
  wire         gradient_high = $signed(shifted_product) >= $signed(57'h0_0000_FFFF_FFFF);
  wire         gradient_low = $signed(shifted_product) <= -$signed(57'h0_0001_0000_0002);
  wire [33:0]  shifted_up = shifted_product[33:0] + 34'd1;
  wire [31:0]  gradient_rounded = gradient_high ? 32'h7FFF_FFFF : (gradient_low ? 32'h8000_0000 : shifted_up[32:1]);

  wire         gradient_saturated = gradient_high | gradient_low;
  reg          se_saturated;

  always @(posedge se_middle_clk) begin
    se_dzdx <= gradient_rounded;
    se_saturated <= gradient_saturated;
  end

  // Plane slot
  reg  [CARRY_WIDTH-1:0] sp_entry;
  reg  [18:0]  sp_edge_a0;
  reg  [18:0]  sp_edge_a1;
  reg  [18:0]  sp_edge_a2;
  reg  [18:0]  sp_edge_b0;
  reg  [18:0]  sp_edge_b1;
  reg  [18:0]  sp_edge_b2;
  reg  [2:0]   sp_top_left;
  reg  [31:0]  sp_dzdx;
  reg  [31:0]  sp_dzdy;
  reg          sp_saturated;
  reg  [39:0]  sp_e2;
  reg  [19:0]  sp_dy;
  wire         sp_clk;

  macoma_clock_gate u_sp_gate (
    .clk       (clk),
    .enable    (boundary_east & se_valid),
    .scan_en   (scan_en),
    .gated_clk (sp_clk)
  );

  // Unit 4: dzdx (X - x0) + z0 4096 in phase 1 of the edge slot, then dzdy (Y - y0) plus
  // that partial sum in phase 0 of the plane slot
  reg  [55:0]  plane_sum;
  reg  [55:0]  plane_carry;
  wire [31:0]  plane_multiplicand = phase_plane ? se_dzdx : sp_dzdy;
  wire [19:0]  plane_multiplier = phase_plane ? se_dx : sp_dy;
  wire [71:0]  plane_addend0 = phase_plane ? {36'd0, se_entry[AT_Z0 +: 24], 12'd0} : {16'd0, plane_sum};
  wire [71:0]  plane_addend1 = phase_plane ? 72'd0 : {16'd0, plane_carry};

  generate
    for (digit = 0; digit < 10; digit = digit + 1) begin : g_plane_rows
      wire [71:0] plane_p = booth_row({{16{plane_multiplicand[31]}}, plane_multiplicand}, 32, {{6{plane_multiplier[19]}}, plane_multiplier}, digit, 1'b0);

      if (digit == 0) begin : g_first
        assign tree_rows[4*TREE_BUS + digit*TREE_WIDTH +: TREE_WIDTH] = plane_p;
      end else begin : g_next
        assign tree_rows[4*TREE_BUS + digit*TREE_WIDTH +: TREE_WIDTH] = plane_p | ({71'd0, booth_negative({{6{plane_multiplier[19]}}, plane_multiplier}, digit - 1, 1'b0)} << (2 * digit - 2));
      end
    end
  endgenerate

  assign tree_rows[4*TREE_BUS + 10*TREE_WIDTH +: TREE_WIDTH] = {71'd0, booth_negative({{6{plane_multiplier[19]}}, plane_multiplier}, 9, 1'b0)} << 18;
  assign tree_rows[4*TREE_BUS + 11*TREE_WIDTH +: TREE_WIDTH] = booth_correction(32, 10);
  assign tree_rows[4*TREE_BUS + 12*TREE_WIDTH +: TREE_WIDTH] = plane_addend0;
  assign tree_rows[4*TREE_BUS + 13*TREE_WIDTH +: TREE_WIDTH] = plane_addend1;
  assign tree_rows[4*TREE_BUS + 14*TREE_WIDTH +: 8*TREE_WIDTH] = {8*TREE_WIDTH{1'b0}};

  wire         plane_clk;

  macoma_clock_gate u_plane_gate (
    .clk       (clk),
    .enable    (advance_east & (phase_east ? se_valid : sp_valid)),
    .scan_en   (scan_en),
    .gated_clk (plane_clk)
  );

  always @(posedge plane_clk) begin
    plane_sum <= tree_sum[4*TREE_WIDTH +: 56];
    plane_carry <= tree_carry[4*TREE_WIDTH +: 56];
  end

  // Unit 1 result, edge 2 in phase 1 and edge 0 in phase 0
  reg  [39:0]  edge_sum;
  reg  [39:0]  edge_carry;
  wire         edge_clk;

  macoma_clock_gate u_edge_gate (
    .clk       (clk),
    .enable    (advance_east & se_valid),
    .scan_en   (scan_en),
    .gated_clk (edge_clk)
  );

  always @(posedge edge_clk) begin
    edge_sum <= tree_sum[1*TREE_WIDTH +: 40];
    edge_carry <= tree_carry[1*TREE_WIDTH +: 40];
  end

  wire [39:0]  edge_total = edge_sum + edge_carry;

  always @(posedge sp_clk) begin
    sp_entry <= se_entry;
    sp_edge_a0 <= se_edge_a0;
    sp_edge_a1 <= se_edge_a1;
    sp_edge_a2 <= se_edge_a2;
    sp_edge_b0 <= se_edge_b0;
    sp_edge_b1 <= se_edge_b1;
    sp_edge_b2 <= se_edge_b2;
    sp_top_left <= se_top_left;
    sp_dzdx <= se_dzdx;
    sp_dzdy <= gradient_rounded;
    sp_saturated <= se_saturated | gradient_saturated;
    sp_e2 <= edge_total;
    sp_dy <= se_dy;
  end

  // Record register. Edges 0 and 1 load in phase 0 of the plane slot, which is the cycle
  // in which the previous record, if any, is taken; the rest loads at the slot boundary.
  reg  [CARRY_WIDTH-1:0] record_entry;
  reg  [18:0]  record_edge_a0;
  reg  [18:0]  record_edge_a1;
  reg  [18:0]  record_edge_a2;
  reg  [18:0]  record_edge_b0;
  reg  [18:0]  record_edge_b1;
  reg  [18:0]  record_edge_b2;
  reg  [2:0]   record_top_left;
  reg  [31:0]  record_dzdx;
  reg  [31:0]  record_dzdy;
  reg          record_saturated;
  reg  [39:0]  record_e0;
  reg  [39:0]  record_e1;
  reg  [39:0]  record_e2;
  reg  [55:0]  record_plane;
  wire         record_clk;
  wire         record_early_clk;

  macoma_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (boundary_east & sp_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  macoma_clock_gate u_record_early_gate (
    .clk       (clk),
    .enable    (middle_east & sp_valid),
    .scan_en   (scan_en),
    .gated_clk (record_early_clk)
  );

  always @(posedge record_early_clk) begin
    record_e0 <= edge_total;
    record_e1 <= area_total;
  end

  always @(posedge record_clk) begin
    record_entry <= sp_entry;
    record_edge_a0 <= sp_edge_a0;
    record_edge_a1 <= sp_edge_a1;
    record_edge_a2 <= sp_edge_a2;
    record_edge_b0 <= sp_edge_b0;
    record_edge_b1 <= sp_edge_b1;
    record_edge_b2 <= sp_edge_b2;
    record_top_left <= sp_top_left;
    record_dzdx <= sp_dzdx;
    record_dzdy <= sp_dzdy;
    record_saturated <= sp_saturated;
    record_e2 <= sp_e2;
    record_plane <= plane_sum + plane_carry;
  end

  // East valid bits. record_valid is high for one advancing cycle per record.
  always @(posedge clk) begin
    if (!reset_n) begin
      sn_valid <= 1'b0;
      sg_valid <= 1'b0;
      se_valid <= 1'b0;
      sp_valid <= 1'b0;
      record_valid <= 1'b0;
    end else if (advance_east) begin
      if (phase_east) begin
        sn_valid <= wait_valid[WAIT_SLOTS];
        sg_valid <= sn_valid;
        se_valid <= sg_valid;
        sp_valid <= se_valid;
      end
      record_valid <= phase_east & sp_valid;
    end
  end

  // Record fields
  wire [17:0]  record_x0 = record_entry[AT_X0 +: 18];
  wire [17:0]  record_y0 = record_entry[AT_Y0 +: 18];
  wire [17:0]  record_x1 = record_entry[AT_X1 +: 18];
  wire [17:0]  record_y1 = record_entry[AT_Y1 +: 18];
  wire [17:0]  record_x2 = record_entry[AT_X2 +: 18];
  wire [17:0]  record_y2 = record_entry[AT_Y2 +: 18];
  wire [23:0]  record_z0 = record_entry[AT_Z0 +: 24];
  wire [23:0]  record_z_min = record_entry[AT_Z1 +: 24];
  wire [23:0]  record_z_max = record_entry[AT_Z2 +: 24];
  wire [39:0]  record_box = record_entry[AT_BOX +: 40];

  assign record_packet = {
    record_top_left,
    record_entry[AT_FRONT],
    record_z_max[23:10],
    record_z_min[23:10],
    record_dzdy,
    record_dzdx,
    record_z0,
    record_y2,
    record_x2,
    record_y1,
    record_x1,
    record_y0,
    record_x0,
    record_entry[AT_STATE +: 12],
    record_entry[AT_ID +: 16]
  };

  assign record_walk = {
    record_entry[AT_CLUSTER +: 3],
    record_entry[AT_CULL +: 2],
    record_z_max,
    record_z_min[23:1],
    record_saturated,
    record_box,
    record_box[39:31],
    record_box[19:11],
    record_box[9:1],
    record_entry[AT_QY +: 9],
    record_entry[AT_QX +: 9],
    record_plane,
    record_edge_b2[18], record_edge_b2,
    record_edge_b1[18], record_edge_b1,
    record_edge_b0[18], record_edge_b0,
    record_edge_a2[18], record_edge_a2,
    record_edge_a1[18], record_edge_a1,
    record_edge_a0[18], record_edge_a0,
    record_e2,
    record_e1,
    record_e0
  };

  assign idle = ~(port_valid | skid_valid0 | skid_valid1 | s1_valid | s2_valid | (|wait_valid[WAIT_SLOTS:1]) | sn_valid | sg_valid | se_valid | sp_valid | record_valid);

endmodule
