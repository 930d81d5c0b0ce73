// Unit testbench of the HiZ control with its banks, update queue and tile output
`timescale 1ns/1ps

module tb_hiz;

  localparam [2:0] CLUSTER = 3'd5;

  // Clock and reset
  reg clk = 1'b0;
  reg reset_n = 1'b0;
  always #0.5 clk = ~clk;

  integer cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Lanes register, held by the testbench's own copy of the stall
  reg         lane_valid = 1'b0;
  reg         lane_last = 1'b0;
  reg  [8:0]  lane_qx = 9'd0;
  reg  [8:0]  lane_qy = 9'd0;
  reg  [15:0] lane_id = 16'd0;
  reg  [1:0]  lane_cull_class = 2'd0;
  reg  [3:0]  lane_cover = 4'd0;
  reg  [3:0]  lane_full = 4'd0;
  reg  [55:0] lane_min_code = 56'd0;
  reg  [55:0] lane_max_code = 56'd0;
  wire        stall_next;
  reg         stall = 1'b0;
  wire [8:0]  issue_qx;
  wire [8:0]  issue_qy;

  reg         upd_valid = 1'b0;
  reg  [63:0] upd_data = 64'd0;
  wire        upd_credit;
  wire        tile_valid;
  reg         tile_ready = 1'b1;
  wire [63:0] tile_data;
  reg         clear_request = 1'b0;
  wire        clear_busy;
  wire        idle;
  wire        count_beat_out;
  wire [2:0]  count_tiles_culled;
  wire        count_upd_accepted;
  wire        count_upd_dropped;
  wire        count_stall;

  macoma_hiz_control dut (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (1'b0),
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
    .cluster_id         (CLUSTER),
    .clear_request      (clear_request),
    .clear_busy         (clear_busy),
    .idle               (idle),
    .count_beat_out     (count_beat_out),
    .count_tiles_culled (count_tiles_culled),
    .count_upd_accepted (count_upd_accepted),
    .count_upd_dropped  (count_upd_dropped),
    .count_stall        (count_stall)
  );

  // Reference cache
  typedef struct packed {
    logic        valid;
    logic [3:0]  tag;
    logic [55:0] min_code;
    logic [55:0] max_code;
  } word_t;

  typedef struct packed {
    int          seq;
    int          accepted;
    logic [10:0] word;
    logic [3:0]  tag;
    logic        invalidate;
    logic [1:0]  tile;
    logic [13:0] zmin;
    logic [13:0] zmax;
  } update_t;

  word_t   base [0:2047];
  update_t pending [$];
  word_t   snapshot_base [0:2047];
  update_t snapshot_pending [$];
  int      snapshot_until = -1;
  int      accepted_count = 0;
  int      pops = 0;

  function automatic word_t merged(word_t w, update_t u);
    word_t r;
    logic hit;
    r = w;
    hit = w.valid && w.tag == u.tag;
    if (u.invalidate) begin
      if (hit) r.valid = 1'b0;
    end else begin
      if (!hit) begin
        r.valid = 1'b1;
        r.tag = u.tag;
        r.min_code = 56'd0;
        r.max_code = {4{14'h3FFF}};
      end
      r.min_code[14*u.tile +: 14] = u.zmin;
      r.max_code[14*u.tile +: 14] = u.zmax;
    end
    return r;
  endfunction

  // Beats
  typedef struct packed {
    logic [8:0]  qx;
    logic [8:0]  qy;
    logic [15:0] id;
    logic        last;
    logic [1:0]  cull_class;
    logic [3:0]  edge_cover;
    logic [3:0]  full;
    logic [55:0] min_code;
    logic [55:0] max_code;
    int          lanes_cycle;
  } quad_t;

  function automatic logic [46:0] beat_of(quad_t q, word_t w, output logic shown, output int culled_count);
    logic hit;
    logic [3:0] culled;
    logic [3:0] near;
    logic [3:0] edge_cover;
    hit = w.valid && w.tag == {q.qy[8:7], q.qx[8:7]};
    culled = 4'd0;
    near = 4'd0;
    for (int t = 0; t < 4; t++) begin
      logic greater;
      logic less;
      greater = q.min_code[14*t +: 14] > w.max_code[14*t +: 14];
      less = q.max_code[14*t +: 14] < w.min_code[14*t +: 14];
      if (hit && q.cull_class == 2'd1) begin
        culled[t] = greater;
        near[t] = less;
      end
      if (hit && q.cull_class == 2'd2) begin
        culled[t] = less;
        near[t] = greater;
      end
    end
    edge_cover = q.edge_cover & ~culled;
    culled_count = 0;
    for (int t = 0; t < 4; t++) culled_count += (q.edge_cover[t] & culled[t]);
    shown = (edge_cover != 4'd0) || q.last;
    return {q.last, edge_cover & near, q.full & edge_cover, edge_cover, q.id, q.qy, q.qx};
  endfunction

  typedef struct {
    logic [46:0] options [$];
    logic        may_vanish;
    int          lanes_cycle;
    int          issue_cycle;
  } expect_t;

  expect_t expected [$];
  int errors = 0;
  int beats_seen = 0;
  int lookups = 0;
  int stalled_lookups = 0;

  task automatic fail(string what);
    errors++;
    if (errors < 20) $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // Allowed words for a lookup that reaches its bank in cycle access_cycle
  task automatic allowed_words(input logic [10:0] word, input int access_cycle, input logic use_snapshot,
                               inout word_t words [$]);
    word_t w;
    if (use_snapshot) begin
      w = snapshot_base[word];
      foreach (snapshot_pending[i]) begin
        if (snapshot_pending[i].word == word && snapshot_pending[i].accepted <= access_cycle - 4)
          w = merged(w, snapshot_pending[i]);
      end
      words.push_back(w);
      foreach (snapshot_pending[i]) begin
        if (snapshot_pending[i].word == word && snapshot_pending[i].accepted > access_cycle - 4) begin
          w = merged(w, snapshot_pending[i]);
          words.push_back(w);
        end
      end
    end
    w = base[word];
    foreach (pending[i]) begin
      if (pending[i].word == word && pending[i].accepted <= access_cycle - 4)
        w = merged(w, pending[i]);
    end
    words.push_back(w);
    foreach (pending[i]) begin
      if (pending[i].word == word && pending[i].accepted > access_cycle - 4) begin
        w = merged(w, pending[i]);
        words.push_back(w);
      end
    end
  endtask

  // Transport mirror and lookup issue
  quad_t lanes_q;
  quad_t transport_q;
  logic  transport_valid = 1'b0;
  int    transport_entered = 0;

  always @(posedge clk) begin
    if (!reset_n) begin
      transport_valid <= 1'b0;
    end else begin
      if (transport_valid && !stall) begin
        expect_t e;
        word_t words [$];
        logic [10:0] word;
        word = {transport_q.qy[6:1], transport_q.qx[6:2]};
        words.delete();
        e.options.delete();
        allowed_words(word, cycle + 1, cycle + 1 <= snapshot_until, words);
        e.may_vanish = 1'b0;
        foreach (words[i]) begin
          logic shown;
          int culled_count;
          logic [46:0] b;
          b = beat_of(transport_q, words[i], shown, culled_count);
          if (!shown) e.may_vanish = 1'b1;
          else if (!(b inside {e.options})) e.options.push_back(b);
        end
        e.lanes_cycle = transport_q.lanes_cycle;
        e.issue_cycle = cycle;
        if (e.options.size() > 0 || !e.may_vanish) expected.push_back(e);
        lookups++;
        if (cycle != transport_entered) stalled_lookups++;
      end
      if (!stall) begin
        transport_valid <= lane_valid && (lane_cover != 4'd0 || lane_last);
        transport_q <= lanes_q;
        transport_entered <= cycle + 1;
      end
    end
  end

  // Stall copy, behind a local reset like the block's own
  logic reset_local_n = 1'b0;
  always @(posedge clk) reset_local_n <= reset_n;

  always @(posedge clk) begin
    if (!reset_local_n) stall <= 1'b0;
    else stall <= stall_next;
  end

  // Update acceptance, queue pops and clears
  int credits = 0;
  int sent_total = 0;
  int debug_phase = -1;
  int sent = 0;
  int sent_dropped = 0;
  int seen_accepted = 0;
  int seen_dropped = 0;
  int credit_return_start = -1;
  int post_reset_credits = 0;
  logic sweep_seen = 1'b0;

  always @(posedge clk) sweep_seen <= dut.sweep_valid;

  function automatic logic owned(logic [8:0] qx, logic [8:0] qy);
    logic [1:0] column;
    column = CLUSTER[1:0] + {qy[1], 1'b0};
    return qy[0] == CLUSTER[2] && qx[1:0] == column;
  endfunction

  always @(posedge clk) begin
    if (!reset_n) begin
      pending.delete();
      snapshot_pending.delete();
      snapshot_until = -1;
      foreach (base[i]) base[i].valid = 1'b0;
      accepted_count = 0;
      pops = 0;
      credits = 0;
    end else begin
      // credits
      if (upd_credit) begin
        credits++;
        if (credits > 8) begin
          fail("more than eight credits");
          $display("  owed %0d entries %b pin %b sent %0d accepted %0d", dut.u_update_queue.credits_owed,
                   dut.u_update_queue.entry_valid, dut.u_update_queue.pin_valid, sent, accepted_count);
        end
      end

      // clear: it drains first, so every update accepted before its sweep
      // starts is erased, and those accepted during the sweep apply after
      if (dut.sweep_valid && !sweep_seen) begin
        foreach (base[i]) snapshot_base[i] = base[i];
        snapshot_pending = pending;
        snapshot_until = cycle + 3;
        foreach (base[i]) base[i].valid = 1'b0;
        while (pending.size() > 0 && pending[0].seq < pops) void'(pending.pop_front());
      end

      // acceptance
      if (upd_valid) begin
        update_t u;
        logic [8:0] qx;
        logic [8:0] qy;
        qx = upd_data[10:2];
        qy = upd_data[19:11];
        u.seq = accepted_count;
        u.accepted = cycle;
        u.word = {qy[6:1], qx[6:2]};
        u.tag = {qy[8:7], qx[8:7]};
        u.invalidate = upd_data[0];
        u.tile = upd_data[21:20];
        u.zmin = upd_data[35:22];
        u.zmax = upd_data[49:36];
        if (!upd_data[1] && owned(qx, qy)) pending.push_back(u);
        accepted_count++;
        if (accepted_count > sent_total) fail($sformatf("update accepted twice, phase %0d", debug_phase));
      end

      // pops, dropped entries included, in acceptance order
      if (dut.u_update_queue.pop) pops++;

      // fold updates that left the queue and are visible to every later lookup
      while (pending.size() > 0 && pending[0].seq < pops && pending[0].accepted <= cycle - 4) begin
        update_t u;
        u = pending.pop_front();
        base[u.word] = merged(base[u.word], u);
      end
    end
  end

  // Counters
  int beats_counted = 0;
  int stall_cycles = 0;
  int stall_counted = 0;
  always @(posedge clk) begin
    if (reset_n) begin
      if (count_upd_accepted) seen_accepted++;
      if (count_upd_dropped) seen_dropped++;
      if (count_beat_out) beats_counted++;
      if (count_stall) stall_counted++;
      if (stall) stall_cycles++;
    end
  end

  // Tile port: in-order scoreboard, stable data while not taken, latency
  logic        held_valid = 1'b0;
  logic [63:0] held_data;
  int          shown_since = 0;
  int          latency_max = 0;
  int          latency_min = 1000;
  logic        latency_check = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
      expected.delete();
    end else begin
      if (held_valid && !(tile_valid && tile_data == held_data)) fail("tile beat dropped or changed before it was taken");
      if (tile_valid && !(held_valid && tile_data == held_data)) shown_since = cycle;
      if (tile_valid && tile_ready) begin
        logic matched;
        if (tile_data[63:47] != 17'd0) fail("reserved tile bits set");
        matched = 1'b0;
        while (!matched && expected.size() > 0) begin
          if (tile_data[46:0] inside {expected[0].options}) begin
            int latency;
            latency = shown_since - expected[0].lanes_cycle + 1;
            if (latency_check && latency != 6) fail($sformatf("latency %0d cycles from issue", latency));
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
            void'(expected.pop_front());
            matched = 1'b1;
          end else if (expected[0].may_vanish) begin
            void'(expected.pop_front());
          end else begin
            break;
          end
        end
        if (!matched) begin
          fail($sformatf("unexpected beat %h", tile_data));
          if (expected.size() > 0) $display("  expected %p", expected[0].options);
        end
        beats_seen++;
        held_valid <= 1'b0;
      end else begin
        held_valid <= tile_valid;
        held_data <= tile_data;
      end
    end
  end

  // Stimulus
  int quad_serial = 0;
  int update_rate = 4;
  int lookup_rate = 90;
  int ready_rate = 100;
  int wide_addresses = 0;

  function automatic logic [13:0] pick_code();
    case ($urandom_range(0, 5))
      0: return 14'd0;
      1: return 14'd100;
      2: return 14'd8000;
      3: return 14'd16383;
      4: return 14'd8001;
      default: return 14'($urandom_range(0, 16383));
    endcase
  endfunction

  // Owned quad from a small local range, so that banks, words and tags collide
  task automatic pick_quad(output logic [8:0] qx, output logic [8:0] qy);
    int lqx;
    int lqy;
    logic [1:0] column;
    if (wide_addresses != 0) begin
      lqx = $urandom_range(0, 127);
      lqy = $urandom_range(0, 255);
    end else begin
      lqx = $urandom_range(0, 2) + 32 * $urandom_range(0, 1) + 8 * $urandom_range(0, 1);
      lqy = $urandom_range(0, 1) + 64 * $urandom_range(0, 1);
    end
    qy = 9'(2 * lqy) | {8'd0, CLUSTER[2]};
    column = CLUSTER[1:0] + {qy[1], 1'b0};
    qx = 9'(4 * lqx) | {7'd0, column};
  endtask

  task automatic quad_of(input int lqx, input int lqy, output logic [8:0] qx, output logic [8:0] qy);
    logic [1:0] column;
    qy = 9'(2 * lqy) | {8'd0, CLUSTER[2]};
    column = CLUSTER[1:0] + {qy[1], 1'b0};
    qx = 9'(4 * lqx) | {7'd0, column};
  endtask

  task automatic send_update(input logic [1:0] opcode, input logic [8:0] qx, input logic [8:0] qy,
                             input logic [1:0] tile, input logic [13:0] zmin, input logic [13:0] zmax);
    upd_valid = 1'b1;
    upd_data = {14'($urandom), zmax, zmin, tile, qy, qx, opcode};
    credits--;
    if (credits < 0) fail("testbench sent an update without a credit");
    sent++;
    sent_total++;
    if (opcode[1] || !owned(qx, qy)) sent_dropped++;
  endtask

  // Lanes register: loads at an edge where the stall copy is low, from a
  // directed entry if one waits, else a random one
  logic  random_lanes = 1'b0;
  logic  random_updates = 1'b0;
  logic  random_sent = 1'b0;
  logic  directed_pending = 1'b0;
  quad_t directed_q;

  task automatic random_quad(output quad_t q);
    logic [8:0] qx;
    logic [8:0] qy;
    pick_quad(qx, qy);
    q.qx = qx;
    q.qy = qy;
    q.id = 16'(quad_serial);
    q.last = ($urandom_range(0, 7) == 0);
    q.cull_class = 2'($urandom_range(0, 2));
    q.edge_cover = 4'($urandom_range(0, 15));
    q.full = q.edge_cover & 4'($urandom_range(0, 15));
    for (int t = 0; t < 4; t++) begin
      logic [13:0] a;
      logic [13:0] b;
      a = pick_code();
      b = pick_code();
      q.min_code[14*t +: 14] = (a < b) ? a : b;
      q.max_code[14*t +: 14] = (a < b) ? b : a;
    end
    quad_serial++;
  endtask

  task automatic load_lanes(input quad_t q, input logic valid);
    q.lanes_cycle = cycle + 1;
    lanes_q <= q;
    lane_valid <= valid;
    lane_last <= q.last;
    lane_qx <= q.qx;
    lane_qy <= q.qy;
    lane_id <= q.id;
    lane_cull_class <= q.cull_class;
    lane_cover <= q.edge_cover;
    lane_full <= q.full;
    lane_min_code <= q.min_code;
    lane_max_code <= q.max_code;
  endtask

  // The issued quad is the one that the lanes register loads next, so the
  // random quad is drawn a cycle ahead
  quad_t      random_next;
  logic       random_drawn = 1'b0;

  assign issue_qx = directed_pending ? directed_q.qx : random_next.qx;
  assign issue_qy = directed_pending ? directed_q.qy : random_next.qy;

  always @(posedge clk) begin
    if (!random_drawn) begin
      random_quad(random_next);
      random_drawn = 1'b1;
    end
    if (!reset_n) begin
      lane_valid <= 1'b0;
      directed_pending = 1'b0;
    end else if (!stall) begin
      if (directed_pending) begin
        load_lanes(directed_q, 1'b1);
        directed_pending = 1'b0;
      end else if (random_lanes) begin
        load_lanes(random_next, $urandom_range(1, 100) <= lookup_rate);
        random_quad(random_next);
      end else begin
        lane_valid <= 1'b0;
      end
    end
  end

  // Updates and tile_ready change at the falling edge
  always @(negedge clk) begin
    logic [8:0] qx;
    logic [8:0] qy;
    if (random_sent) begin
      upd_valid = 1'b0;
      random_sent = 1'b0;
    end
    if (random_updates) begin
      if (reset_n && credits > 0 && $urandom_range(1, update_rate) == 1) begin
        logic [1:0] opcode;
        random_sent = 1'b1;
        pick_quad(qx, qy);
        opcode = ($urandom_range(0, 9) == 0) ? 2'(2 + $urandom_range(0, 1)) : 2'($urandom_range(0, 5) == 0);
        if ($urandom_range(0, 15) == 0) qx = qx ^ 9'd1;
        send_update(opcode, qx, qy, 2'($urandom_range(0, 3)), pick_code(), pick_code());
      end
    end
    if (ready_rate < 100) tile_ready = ($urandom_range(1, 100) <= ready_rate);
  end

  // A directed lookup, loaded at the next edge without a stall
  task automatic directed_lookup(input logic [8:0] qx, input logic [8:0] qy, input logic [3:0] edge_cover,
                                 input logic [1:0] cull_class, input logic [13:0] tile_min,
                                 input logic [13:0] tile_max);
    quad_t q;
    random_quad(q);
    q.qx = qx;
    q.qy = qy;
    q.edge_cover = edge_cover;
    q.full = edge_cover;
    q.last = 1'b1;
    q.cull_class = cull_class;
    q.min_code = {4{tile_min}};
    q.max_code = {4{tile_max}};
    directed_q = q;
    directed_pending = 1'b1;
  endtask

  task automatic wait_directed();
    while (directed_pending) @(negedge clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_idle();
    int limit;
    limit = 0;
    while (!(idle && !clear_busy && expected.size() == 0 && credits == 8) && limit < 5000) begin
      @(posedge clk);
      limit++;
    end
    if (limit == 5000) fail("block did not drain");
  endtask

  task automatic core_reset();
    wait_cycles(4);
    @(negedge clk);
    reset_n = 1'b0;
    lane_valid = 1'b0;
    upd_valid = 1'b0;
    wait_cycles(4);
    @(negedge clk);
    reset_n = 1'b1;
    credit_return_start = -1;
  endtask

  // Post-reset clear, then eight credits one a cycle
  task automatic check_post_reset();
    int start;
    int got;
    start = cycle;
    while (clear_busy) begin
      if (upd_credit) fail("credit during the post-reset clear");
      @(posedge clk);
    end
    if (cycle - start < 256) fail($sformatf("post-reset clear took %0d cycles", cycle - start));
    got = 0;
    repeat (12) begin
      @(posedge clk);
      if (upd_credit) got++;
    end
    if (got != 8 || credits != 8) fail($sformatf("%0d credits after the post-reset clear", got));
  endtask

  task automatic lookup_at(input logic [8:0] qx, input logic [8:0] qy);
    @(negedge clk);
    directed_lookup(qx, qy, 4'hF, 2'($urandom_range(1, 2)), pick_code(), 14'd16383);
    wait_directed();
  endtask

  // A lookup that culls tiles 1 and 2 when the clear case's updates hit
  task automatic probe(input logic [8:0] qx, input logic [8:0] qy);
    @(negedge clk);
    directed_lookup(qx, qy, 4'hF, 2'd1, 14'd13000, 14'd16383);
    wait_directed();
  endtask

  task automatic stop_traffic();
    random_lanes = 1'b0;
    random_updates = 1'b0;
    @(negedge clk);
    upd_valid = 1'b0;
    clear_request = 1'b0;
    tile_ready = 1'b1;
    ready_rate = 100;
    wait_idle();
  endtask

  initial begin
    #2000000;
    $display("FAIL: time limit at cycle %0d", cycle);
    $finish;
  end

  initial begin
    logic [8:0] qx;
    logic [8:0] qy;
    logic [8:0] qx2;
    logic [8:0] qy2;

    core_reset();
    check_post_reset();

    // Latency without contention
    $display("case: latency");
    latency_check = 1'b1;
    random_lanes = 1'b1;
    lookup_rate = 100;
    wait_cycles(300);
    stop_traffic();
    latency_check = 1'b0;
    if (stalled_lookups != 0) fail("stall without a cause");

    // Visibility: update, then a lookup planned to reach its bank 3 to 8
    // cycles after acceptance; from 4 on it must see the new value
    $display("case: visibility");
    for (int gap = 3; gap <= 8; gap++) begin
      for (int n = 0; n < 4; n++) begin
        pick_quad(qx, qy);
        @(negedge clk);
        send_update(2'd0, qx, qy, 2'(n), 14'd9000, 14'd9100);
        repeat (gap - 3) begin
          @(negedge clk);
          upd_valid = 1'b0;
        end
        directed_lookup(qx, qy, 4'hF, 2'd1, 14'd9200, 14'd9300);
        @(negedge clk);
        upd_valid = 1'b0;
        wait_directed();
        wait_idle();
      end
    end

    // Back-to-back updates to one word, every tile, then a probe
    $display("case: back-to-back updates");
    for (int n = 0; n < 24; n++) begin
      pick_quad(qx, qy);
      for (int t = 0; t < 4; t++) begin
        @(negedge clk);
        send_update(2'd0, qx, qy, 2'(t), 14'(1000 * t + n), 14'(1000 * t + n + 500));
      end
      if (n % 4 == 3) begin
        @(negedge clk);
        send_update(2'd1, qx, qy, 2'd0, 14'd0, 14'd0);
      end
      if (n % 4 == 2) begin
        @(negedge clk);
        send_update(2'd0, qx, qy ^ 9'd128, 2'd0, 14'd7, 14'd8);
      end
      @(negedge clk);
      upd_valid = 1'b0;
      wait_cycles(10);
      lookup_at(qx, qy);
      lookup_at(qx, qy ^ 9'd128);
      wait_idle();
    end

    // Clear moved across every cycle of two updates' path to their writes.
    // The first words of banks 0 and 1 are filled first, since they are swept
    // first: a sweep write lost to an update, or a late write-back, leaves a
    // valid word that the probes then hit.
    $display("case: clear against updates");
    for (int offset = -2; offset <= 12; offset++) begin
      for (int w = 0; w < 8; w++) begin
        quad_of(8 * (w % 4) + w / 4, 0, qx, qy);
        @(negedge clk);
        send_update(2'd0, qx, qy, 2'd1, 14'd12000, 14'd12001);
        @(negedge clk);
        upd_valid = 1'b0;
      end
      wait_idle();
      quad_of(8 * ((offset + 2) % 4), 0, qx, qy);
      quad_of(8 * ((offset + 3) % 4) + 1, 0, qx2, qy2);
      @(negedge clk);
      send_update(2'd0, qx, qy, 2'd2, 14'd12002, 14'd12003);
      @(negedge clk);
      send_update(2'd0, qx2, qy2, 2'd2, 14'd12004, 14'd12005);
      for (int k = 1; k <= 14; k++) begin
        @(negedge clk);
        upd_valid = 1'b0;
        clear_request = (k == offset + 2);
      end
      @(negedge clk);
      clear_request = 1'b0;
      wait_idle();
      for (int w = 0; w < 8; w++) begin
        quad_of(8 * (w % 4) + w / 4, 0, qx, qy);
        probe(qx, qy);
      end
      wait_idle();
    end

    // A lookup held in transport through a clear, with an update to its
    // word accepted during the clear: when the clear ends the lookup must
    // wait for the update, which was accepted long before
    $display("case: lookup held through a clear");
    for (int n = 0; n < 8; n++) begin
      quad_of(8 * (n % 4) + n / 4, 0, qx, qy);
      @(negedge clk);
      clear_request = 1'b1;
      directed_lookup(qx, qy, 4'hF, 2'd1, 14'd13000, 14'd16383);
      @(negedge clk);
      clear_request = 1'b0;
      repeat (20 + 60 * n) @(negedge clk);
      send_update(2'd0, qx, qy, 2'd1, 14'd12000, 14'd12001);
      @(negedge clk);
      upd_valid = 1'b0;
      wait_idle();
    end

    // Update burst aimed at lookups held in transport, with the port blocked
    $display("case: held lookups under an update burst");
    for (int n = 0; n < 40; n++) begin
      pick_quad(qx, qy);
      @(negedge clk);
      tile_ready = 1'b0;
      for (int k = 0; k < 10; k++) begin
        if (credits > 0 && k < 8) send_update(2'd0, qx ^ 9'(4 * (k % 2)), qy, 2'(k % 4), pick_code(), pick_code());
        else upd_valid = 1'b0;
        if (!directed_pending) directed_lookup(qx ^ 9'(4 * (k % 3)), qy, 4'hF, 2'(1 + k % 2), pick_code(), 14'd16383);
        @(negedge clk);
      end
      upd_valid = 1'b0;
      wait_directed();
      wait_cycles(20);
      @(negedge clk);
      tile_ready = 1'b1;
      wait_idle();
    end

    // Random traffic, with clears, blocked ports and a core reset
    $display("case: random traffic");
    for (int phase = 0; phase < 12; phase++) begin
      lookup_rate = (phase % 3 == 0) ? 100 : 70;
      update_rate = (phase % 4 == 1) ? 1 : 4;
      ready_rate = (phase % 3 == 2) ? 40 : 100;
      wide_addresses = (phase == 7) ? 1 : 0;
      random_lanes = 1'b1;
      random_updates = 1'b1;
      debug_phase = phase;
      repeat (2000) begin
        @(negedge clk);
        clear_request = ($urandom_range(0, 999) == 0);
        if (ready_rate == 100) tile_ready = ($urandom_range(0, 99) != 0);
      end
      @(negedge clk);
      clear_request = 1'b0;
      if (phase % 4 == 3) begin
        tile_ready = 1'b0;
        ready_rate = 100;
        repeat (20) @(negedge clk);
        tile_ready = 1'b1;
      end
      if (phase == 5) begin
        stop_traffic();
        core_reset();
        check_post_reset();
      end
    end
    stop_traffic();
    wait_cycles(4);

    if (seen_accepted != sent) fail($sformatf("UPD_ACCEPTED pulses %0d for %0d updates", seen_accepted, sent));
    if (seen_dropped != sent_dropped) fail($sformatf("UPD_DROPPED pulses %0d for %0d", seen_dropped, sent_dropped));
    if (beats_counted != beats_seen) fail($sformatf("BEATS_OUT pulses %0d for %0d beats", beats_counted, beats_seen));
    if (stall_counted != stall_cycles) fail("STALL_CYCLES pulses differ from stall cycles");
    $display("lookups %0d (%0d stalled), beats %0d, updates %0d (%0d dropped), latency %0d to %0d cycles",
             lookups, stalled_lookups, beats_seen, sent, sent_dropped, latency_min, latency_max);
    if (errors == 0) $display("PASS");
    else $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
