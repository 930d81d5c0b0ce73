// HiZ control. Lookups go from the lanes register into the transport
// register, which broadcasts them to the eight bank slices, and the bank's
// compare result is collected two cycles after the read into the tile output.
// Updates come from the update queue and have priority at a bank. The stall
// is computed for the quad that will sit in transport next cycle against the
// queue's schedule, the output space and the clear engine, which sweeps
// every bank after a core reset and on request. The queue checks the walker's
// issued quad a cycle ahead, so the stall ORs registered terms with the lanes
// valid bits only.
module macoma_hiz_control (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire [8:0]  issue_qx,
  input  wire [8:0]  issue_qy,

  input  wire        lane_valid,
  input  wire        lane_last,
  input  wire [8:0]  lane_qx,
  input  wire [8:0]  lane_qy,
  input  wire [15:0] lane_id,
  input  wire [1:0]  lane_cull_class,
  input  wire [3:0]  lane_cover,
  input  wire [3:0]  lane_full,
  input  wire [55:0] lane_min_code,
  input  wire [55:0] lane_max_code,
  output wire        stall_next,

  input  wire        upd_valid,
  input  wire [63:0] upd_data,
  output wire        upd_credit,

  output wire        tile_valid,
  input  wire        tile_ready,
  output wire [63:0] tile_data,

  input  wire [2:0]  cluster_id,
  input  wire        clear_request,
  output wire        clear_busy,
  output wire        idle,
  output wire        count_beat_out,
  output reg  [2:0]  count_tiles_culled,
  output wire        count_upd_accepted,
  output wire        count_upd_dropped,
  output wire        count_stall
);

  // Output space: the FIFO and the tile port register
  localparam CAPACITY = 9;

  localparam CLEAR_IDLE = 2'd0;
  localparam CLEAR_DRAIN = 2'd1;
  localparam CLEAR_SWEEP = 2'd2;

  // A quad is {max codes, min codes, full, cover, class, id, qy, qx, last}
  localparam QUAD = 157;

  // Local reset, one cycle after the core reset
  (* keep *) reg reset_local_n;

  always @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  // The stall's own select reads a second copy, which keeps the select off
  // the fanout of the enables
  (* keep *) reg stall;
  (* keep *) reg stall_select;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      stall <= 1'b0;
      stall_select <= 1'b0;
    end else begin
      stall <= stall_next;
      stall_select <= stall_next;
    end
  end

  assign count_stall = stall;

  // Lanes stage; an entry with no covered tile and no last flag is a bubble
  wire            lanes_valid = lane_valid & ((|lane_cover) | lane_last);
  wire [QUAD-1:0] lanes_quad = {lane_max_code, lane_min_code, lane_full, lane_cover,
                                lane_cull_class, lane_id, lane_qy, lane_qx, lane_last};

  // Transport register, held by the stall
  reg             transport_valid;
  reg  [QUAD-1:0] transport_quad;
  wire            transport_clk;
  wire            issue = transport_valid & ~stall;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      transport_valid <= 1'b0;
    end else if (!stall) begin
      transport_valid <= lanes_valid;
    end
  end

  macoma_clock_gate u_transport_gate (
    .clk       (clk),
    .enable    (~stall & lanes_valid),
    .scan_en   (scan_en),
    .gated_clk (transport_clk)
  );

  always @(posedge transport_clk) begin
    transport_quad <= lanes_quad;
  end

  wire [8:0] transport_qx = transport_quad[9:1];
  wire [8:0] transport_qy = transport_quad[18:10];

  // Bank, index and tag of a quad: bank qx[4:2], index {qy[6:1], qx[6:5]},
  // tag {qy[8:7], qx[8:7]}; a word is {index, bank}
  wire [10:0] issue_word = {issue_qy[6:1], issue_qx[6:2]};
  wire [10:0] lanes_word = {lane_qy[6:1], lane_qx[6:2]};
  wire [10:0] transport_word = {transport_qy[6:1], transport_qx[6:2]};

  // Copy of the lanes word, loaded from the issued quad like the walker's
  // lanes register, so the checks for next cycle read no lanes wire
  reg  [10:0] lanes_word_copy;
  wire        lanes_copy_clk;

  macoma_clock_gate u_lanes_copy_gate (
    .clk       (clk),
    .enable    (~stall),
    .scan_en   (scan_en),
    .gated_clk (lanes_copy_clk)
  );

  always @(posedge lanes_copy_clk) begin
    lanes_word_copy <= issue_word;
  end

  always @(posedge clk) begin
    if (reset_local_n & lane_valid) begin
      assert (lanes_word_copy == lanes_word);
    end
  end

  wire [10:0] lanes_next_word = stall ? lanes_word_copy : issue_word;
  wire [10:0] transport_next_word = stall ? transport_word : lanes_word_copy;

  // Stages 3 to 5 always flow
  reg             access_valid;
  reg             compare_valid;
  reg             collect_valid;
  reg  [QUAD-1:0] access_quad;
  reg  [QUAD-1:0] compare_quad;
  reg  [44:0]     collect_quad;
  wire            access_clk;
  wire            compare_clk;
  wire            collect_clk;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      access_valid <= 1'b0;
      compare_valid <= 1'b0;
      collect_valid <= 1'b0;
    end else begin
      access_valid <= issue;
      compare_valid <= access_valid;
      collect_valid <= compare_valid;
    end
  end

  macoma_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  macoma_clock_gate u_compare_gate (
    .clk       (clk),
    .enable    (access_valid),
    .scan_en   (scan_en),
    .gated_clk (compare_clk)
  );

  macoma_clock_gate u_collect_gate (
    .clk       (clk),
    .enable    (compare_valid),
    .scan_en   (scan_en),
    .gated_clk (collect_clk)
  );

  always @(posedge access_clk) begin
    access_quad <= transport_quad;
  end

  always @(posedge compare_clk) begin
    compare_quad <= access_quad;
  end

  always @(posedge collect_clk) begin
    collect_quad <= compare_quad[44:0];
  end

  // Update queue
  wire        lanes_block;
  wire        transport_block;
  wire        broadcast_valid;
  wire [2:0]  broadcast_bank;
  wire [7:0]  broadcast_index;
  wire        merge_valid;
  wire [2:0]  merge_bank;
  wire [7:0]  merge_index;
  wire [3:0]  merge_tag;
  wire        merge_invalidate;
  wire [1:0]  merge_tile;
  wire [13:0] merge_min;
  wire [13:0] merge_max;
  wire        updates_in_flight;
  wire        queue_idle;
  reg  [1:0]  clear_state;
  wire        clear_active = clear_state != CLEAR_IDLE;
  wire        sweep_valid = clear_state == CLEAR_SWEEP;

  macoma_update_queue u_update_queue (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .upd_valid          (upd_valid),
    .upd_data           (upd_data),
    .upd_credit         (upd_credit),
    .cluster_id         (cluster_id),
    .clear_active       (clear_active),
    .clear_sweep        (sweep_valid),
    .lanes_next_word     (lanes_next_word),
    .transport_next_word (transport_next_word),
    .lanes_block         (lanes_block),
    .transport_block     (transport_block),
    .broadcast_valid    (broadcast_valid),
    .broadcast_bank     (broadcast_bank),
    .broadcast_index    (broadcast_index),
    .merge_valid        (merge_valid),
    .merge_bank         (merge_bank),
    .merge_index        (merge_index),
    .merge_tag          (merge_tag),
    .merge_invalidate   (merge_invalidate),
    .merge_tile         (merge_tile),
    .merge_min          (merge_min),
    .merge_max          (merge_max),
    .updates_in_flight  (updates_in_flight),
    .idle               (queue_idle),
    .count_upd_accepted (count_upd_accepted),
    .count_upd_dropped  (count_upd_dropped)
  );

  // Stall causes: a bank conflict (the schedule register reads, or the read
  // stage writes, two cycles from now, when a quad entering transport next
  // cycle would reach its bank), a hazard, the output space and a clear. The
  // output counts every beat from transport on, plus the lanes quad when
  // transport advances.
  wire [3:0] occupancy;
  wire       beat_valid;
  wire       beat_taken = tile_valid & tile_ready;
  wire       beat_vanished = collect_valid & ~beat_valid;
  wire [3:0] beats_ahead = {3'd0, access_valid} + {3'd0, compare_valid}
                         + {3'd0, collect_valid} + {3'd0, transport_valid};

  // The count of beats from transport to the tile port is kept in a
  // register, so the stall compares it without an adder
  reg  [3:0] beats_total;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      beats_total <= 4'd0;
    end else begin
      beats_total <= beats_total + {3'd0, ~stall & lanes_valid} - {3'd0, beat_vanished} - {3'd0, beat_taken};
    end
  end

  always @(posedge clk) begin
    if (reset_local_n) begin
      assert (beats_total == occupancy + beats_ahead);
    end
  end

  wire       transport_cause = transport_valid & (transport_block | (beats_total > CAPACITY));
  wire       lanes_cause = lanes_block | (beats_total >= CAPACITY);

  assign stall_next = clear_active | (stall_select ? transport_cause : lanes_valid & lanes_cause);

  // Clear engine
  reg  [7:0] sweep_index;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      clear_state <= CLEAR_DRAIN;
      sweep_index <= 8'd0;
    end else begin
      case (clear_state)
        CLEAR_IDLE: begin
          if (clear_request) begin
            clear_state <= CLEAR_DRAIN;
          end
        end
        // The drain applies every update queued before the sweep, since one
        // held over it would bring old bounds back. No credit goes out while
        // it runs, so at most eight more can arrive and the drain ends.
        CLEAR_DRAIN: begin
          if (queue_idle) begin
            clear_state <= CLEAR_SWEEP;
          end
        end
        default: begin
          sweep_index <= sweep_index + 8'd1;
          if (sweep_index == 8'd255) begin
            clear_state <= CLEAR_IDLE;
          end
        end
      endcase
    end
  end

  assign clear_busy = clear_active;

  // Bank slices
  wire [7:0]  result_hit;
  wire [31:0] result_greater;
  wire [31:0] result_less;
  wire [8:0]  compare_qx = compare_quad[9:1];
  wire [8:0]  compare_qy = compare_quad[18:10];

  genvar bank;
  generate
    for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
      macoma_hiz_bank #(
        .BANK (bank)
      ) u_bank (
        .clk              (clk),
        .reset_n          (reset_n),
        .scan_en          (scan_en),
        .broadcast_valid  (broadcast_valid),
        .broadcast_bank   (broadcast_bank),
        .broadcast_index  (broadcast_index),
        .merge_valid      (merge_valid),
        .merge_bank       (merge_bank),
        .merge_index      (merge_index),
        .merge_tag        (merge_tag),
        .merge_invalidate (merge_invalidate),
        .merge_tile       (merge_tile),
        .merge_min        (merge_min),
        .merge_max        (merge_max),
        .sweep_valid      (sweep_valid),
        .sweep_index      (sweep_index),
        .lookup_valid     (issue),
        .lookup_bank      (transport_qx[4:2]),
        .lookup_index     ({transport_qy[6:1], transport_qx[6:5]}),
        .compare_tag      ({compare_qy[8:7], compare_qx[8:7]}),
        .compare_min      (compare_quad[100:45]),
        .compare_max      (compare_quad[156:101]),
        .result_hit       (result_hit[bank]),
        .result_greater   (result_greater[4*bank +: 4]),
        .result_less      (result_less[4*bank +: 4])
      );
    end
  endgenerate

  // Collect: the bank's result, culling and the beat
  wire [2:0]  collect_bank = collect_quad[5:3];
  wire        hit = result_hit[collect_bank];
  wire [3:0]  greater = result_greater[4*collect_bank +: 4];
  wire [3:0]  less = result_less[4*collect_bank +: 4];
  wire [1:0]  cull_class = collect_quad[36:35];
  wire [3:0]  edge_cover = collect_quad[40:37];
  wire [3:0]  edge_full = collect_quad[44:41];
  wire        collect_last = collect_quad[0];
  wire        less_equal = hit & (cull_class == 2'd1);
  wire        greater_equal = hit & (cull_class == 2'd2);
  wire [3:0]  culled = ({4{less_equal}} & greater) | ({4{greater_equal}} & less);
  wire [3:0]  near = ({4{less_equal}} & less) | ({4{greater_equal}} & greater);
  wire [3:0]  beat_cover = edge_cover & ~culled;
  wire [3:0]  beat_full = edge_full & beat_cover;
  wire [3:0]  beat_near = beat_cover & near;
  assign beat_valid = collect_valid & ((|beat_cover) | collect_last);
  wire [46:0] beat_data = {collect_last, beat_near, beat_full, beat_cover, collect_quad[34:1]};
  wire [3:0]  culled_tiles = edge_cover & culled;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      count_tiles_culled <= 3'd0;
    end else if (collect_valid) begin
      count_tiles_culled <= {2'd0, culled_tiles[0]} + {2'd0, culled_tiles[1]}
                          + {2'd0, culled_tiles[2]} + {2'd0, culled_tiles[3]};
    end else begin
      count_tiles_culled <= 3'd0;
    end
  end

  // Tile output
  wire output_idle;

  macoma_tile_output u_tile_output (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .tile_valid     (tile_valid),
    .tile_ready     (tile_ready),
    .tile_data      (tile_data),
    .occupancy      (occupancy),
    .idle           (output_idle),
    .count_beat_out (count_beat_out)
  );

  assign idle = ~transport_valid & ~access_valid & ~compare_valid & ~collect_valid
              & output_idle & queue_idle;

endmodule
