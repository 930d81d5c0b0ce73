// HiZ update queue. Updates are registered at the pins, decoded, and written
// into an eight-entry queue the next cycle, dropped ones included so that
// they return their credit in order. The head leaves into the schedule
// register, then the broadcast to the slices, the bank read and the merge,
// and a credit goes back for every entry that leaves. The head is held back
// while a clear sweeps the banks, and while the broadcast holds an update to
// its bank, whose write would meet the head's read. The hazard and bank
// conflict of the quads that sit in lanes and transport next cycle are
// computed here against the queue's next state and registered.
module macoma_update_queue (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        upd_valid,
  input  wire [63:0] upd_data,
  output reg         upd_credit,

  input  wire [2:0]  cluster_id,
  input  wire        clear_active,
  input  wire        clear_sweep,

  // words in lanes and transport next cycle
  input  wire [10:0] lanes_next_word,
  input  wire [10:0] transport_next_word,
  output reg         lanes_block,
  output reg         transport_block,

  output reg         broadcast_valid,
  output wire [2:0]  broadcast_bank,
  output wire [7:0]  broadcast_index,

  output reg         merge_valid,
  output wire [2:0]  merge_bank,
  output wire [7:0]  merge_index,
  output wire [3:0]  merge_tag,
  output wire        merge_invalidate,
  output wire [1:0]  merge_tile,
  output wire [13:0] merge_min,
  output wire [13:0] merge_max,

  output wire        updates_in_flight,
  output wire        idle,
  output reg         count_upd_accepted,
  output reg         count_upd_dropped
);

  // An entry is {invalidate, max, min, tile, tag, index, bank}, 46 bits
  localparam WIDTH = 46;

  // Local reset, one cycle after the core reset
  (* keep *) reg reset_local_n;

  always @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  // Pin register
  reg         pin_valid;
  reg  [49:0] pin_data;
  wire        pin_clk;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= upd_valid;
    end
  end

  macoma_clock_gate u_pin_gate (
    .clk       (clk),
    .enable    (upd_valid),
    .scan_en   (scan_en),
    .gated_clk (pin_clk)
  );

  always @(posedge pin_clk) begin
    pin_data <= upd_data[49:0];
  end

  // Decode and ownership
  wire [1:0]  opcode = pin_data[1:0];
  wire [8:0]  qx = pin_data[10:2];
  wire [8:0]  qy = pin_data[19:11];
  wire [1:0]  owner_column = cluster_id[1:0] + {qy[1], 1'b0};
  wire        owned = (qy[0] == cluster_id[2]) & (qx[1:0] == owner_column);
  wire        pin_live = ~opcode[1] & owned;
  wire [WIDTH-1:0] pin_entry = {opcode[0], pin_data[49:36], pin_data[35:22], pin_data[21:20],
                                qy[8:7], qx[8:7], qy[6:1], qx[6:5], qx[4:2]};

  always @(posedge clk) begin
    if (!reset_local_n) begin
      count_upd_accepted <= 1'b0;
      count_upd_dropped <= 1'b0;
    end else begin
      count_upd_accepted <= pin_valid;
      count_upd_dropped <= pin_valid & ~pin_live;
    end
  end

  // Queue
  reg  [7:0]       entry_valid;
  reg  [7:0]       entry_live;
  wire [8*WIDTH-1:0] entry_bus;
  reg  [2:0]       write_pointer;
  reg  [2:0]       read_pointer;

  wire [WIDTH-1:0] head = entry_bus[WIDTH*read_pointer +: WIDTH];
  wire             head_valid = entry_valid[read_pointer];
  wire             head_live = entry_live[read_pointer];
  wire             hold = clear_sweep;
  wire             bank_busy = broadcast_valid & (broadcast_bank == head[2:0]);
  wire             pop = head_valid & ~hold & (~head_live | ~bank_busy);
  wire             schedule_load = pop & head_live;

  integer e;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      entry_valid <= 8'd0;
      entry_live <= 8'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      for (e = 0; e < 8; e = e + 1) begin
        if (pin_valid & (write_pointer == e[2:0])) begin
          entry_valid[e] <= 1'b1;
          entry_live[e] <= pin_live;
        end else if (pop & (read_pointer == e[2:0])) begin
          entry_valid[e] <= 1'b0;
          entry_live[e] <= 1'b0;
        end
      end
      if (pin_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  // A full queue never takes an update, since the sender holds no credit then
  always @(posedge clk) begin
    if (reset_local_n & pin_valid) begin
      assert (!entry_valid[write_pointer]);
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_entry
      wire             entry_clk;
      reg  [WIDTH-1:0] entry;

      macoma_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (pin_valid & (write_pointer == slot)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= pin_entry;
      end

      assign entry_bus[WIDTH*slot +: WIDTH] = entry;
    end
  endgenerate

  // Schedule, broadcast, read and merge stages
  reg  [WIDTH-1:0] schedule_entry;
  reg  [WIDTH-1:0] broadcast_entry;
  reg  [WIDTH-1:0] read_entry;
  reg  [WIDTH-1:0] merge_entry;
  reg              schedule_valid;
  reg              read_valid;
  reg              write_valid;
  wire             schedule_clk;
  wire             broadcast_clk;
  wire             read_clk;
  wire             merge_clk;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      schedule_valid <= 1'b0;
      broadcast_valid <= 1'b0;
      read_valid <= 1'b0;
      merge_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      schedule_valid <= schedule_load;
      broadcast_valid <= schedule_valid;
      read_valid <= broadcast_valid;
      merge_valid <= read_valid;
      write_valid <= merge_valid;
    end
  end

  macoma_clock_gate u_schedule_gate (
    .clk       (clk),
    .enable    (schedule_load),
    .scan_en   (scan_en),
    .gated_clk (schedule_clk)
  );

  macoma_clock_gate u_broadcast_gate (
    .clk       (clk),
    .enable    (schedule_valid),
    .scan_en   (scan_en),
    .gated_clk (broadcast_clk)
  );

  macoma_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (broadcast_valid),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  macoma_clock_gate u_merge_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (merge_clk)
  );

  always @(posedge schedule_clk) begin
    schedule_entry <= head;
  end

  always @(posedge broadcast_clk) begin
    broadcast_entry <= schedule_entry;
  end

  always @(posedge read_clk) begin
    read_entry <= broadcast_entry;
  end

  always @(posedge merge_clk) begin
    merge_entry <= read_entry;
  end

  assign broadcast_bank = broadcast_entry[2:0];
  assign broadcast_index = broadcast_entry[10:3];
  assign merge_bank = merge_entry[2:0];
  assign merge_index = merge_entry[10:3];
  assign merge_tag = merge_entry[14:11];
  assign merge_tile = merge_entry[16:15];
  assign merge_min = merge_entry[30:17];
  assign merge_max = merge_entry[44:31];
  assign merge_invalidate = merge_entry[45];

  // Queue next state
  reg  [7:0] written;
  reg  [7:0] live_next;

  always @(*) begin
    for (e = 0; e < 8; e = e + 1) begin
      written[e] = pin_valid & (write_pointer == e[2:0]);
      if (written[e]) begin
        live_next[e] = pin_live;
      end else if (pop & (read_pointer == e[2:0])) begin
        live_next[e] = 1'b0;
      end else begin
        live_next[e] = entry_live[e];
      end
    end
  end

  // Blocks one cycle ahead. A quad's word next cycle is checked against the
  // entries, schedule, broadcast and read stages as they will be then, for
  // a hazard, and its bank against the next schedule and read stages, for a
  // conflict; the stall then only ORs registered terms.
  reg  [7:0] lanes_entry_equal;
  reg  [7:0] transport_entry_equal;
  reg  [7:0] lanes_match;
  reg  [7:0] transport_match;
  wire [2:0] head_bank = head[2:0];
  wire [10:0] pin_word = pin_entry[10:0];
  wire [2:0] lanes_next_bank = lanes_next_word[2:0];
  wire [2:0] transport_next_bank = transport_next_word[2:0];

  always @(*) begin
    for (e = 0; e < 8; e = e + 1) begin
      lanes_entry_equal[e] = entry_bus[WIDTH*e +: 11] == lanes_next_word;
      transport_entry_equal[e] = entry_bus[WIDTH*e +: 11] == transport_next_word;
      lanes_match[e] = live_next[e] & (written[e] ? (pin_word == lanes_next_word) : lanes_entry_equal[e]);
      transport_match[e] = live_next[e] & (written[e] ? (pin_word == transport_next_word)
                                                      : transport_entry_equal[e]);
    end
  end

  wire lanes_hazard_next = (|lanes_match)
                         | (schedule_load & lanes_entry_equal[read_pointer])
                         | (schedule_valid & (schedule_entry[10:0] == lanes_next_word))
                         | (broadcast_valid & (broadcast_entry[10:0] == lanes_next_word));
  wire transport_hazard_next = (|transport_match)
                             | (schedule_load & transport_entry_equal[read_pointer])
                             | (schedule_valid & (schedule_entry[10:0] == transport_next_word))
                             | (broadcast_valid & (broadcast_entry[10:0] == transport_next_word));
  wire lanes_conflict_next = (schedule_load & (head_bank == lanes_next_bank))
                           | (broadcast_valid & (broadcast_bank == lanes_next_bank));
  wire transport_conflict_next = (schedule_load & (head_bank == transport_next_bank))
                               | (broadcast_valid & (broadcast_bank == transport_next_bank));

  always @(posedge clk) begin
    lanes_block <= lanes_hazard_next | lanes_conflict_next;
    transport_block <= transport_hazard_next | transport_conflict_next;
  end

  // Credits: eight after reset once the clear has run, then one for each
  // entry that leaves
  reg  [3:0] credits_owed;
  wire       send = (pop | (credits_owed != 4'd0)) & ~clear_active;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      credits_owed <= 4'd8;
      upd_credit <= 1'b0;
    end else begin
      upd_credit <= send;
      if (pop & ~send) begin
        credits_owed <= credits_owed + 4'd1;
      end else if (~pop & send) begin
        credits_owed <= credits_owed - 4'd1;
      end
    end
  end

  assign updates_in_flight = schedule_valid | broadcast_valid | read_valid | merge_valid;
  assign idle = ~pin_valid & (entry_valid == 8'd0) & ~updates_in_flight & ~write_valid;

endmodule
