`timescale 1ns/1ps
// Self-checking top-level testbench of Macoma-RAST
module macoma_rast_tb;
  import macoma_model::*;

  // Ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tri_valid = 1'b0;
  wire          tri_ready;
  logic [207:0] tri_data = '0;
  wire          coef_valid;
  logic         coef_ready = 1'b0;
  wire  [255:0] coef_data;
  wire          tile_valid;
  logic         tile_ready = 1'b0;
  wire  [63:0]  tile_data;
  logic         upd_valid = 1'b0;
  logic [63:0]  upd_data = '0;
  wire          upd_credit;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  macoma_rast dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .tri_valid   (tri_valid),
    .tri_ready   (tri_ready),
    .tri_data    (tri_data),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_data   (coef_data),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_data   (tile_data),
    .upd_valid   (upd_valid),
    .upd_data    (upd_data),
    .upd_credit  (upd_credit),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Register map
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CONTROL       = 12'h004;
  localparam logic [11:0] REG_CLUSTER_ID    = 12'h008;
  localparam logic [11:0] REG_CLEAR         = 12'h00C;
  localparam logic [11:0] REG_STATUS        = 12'h010;
  localparam logic [11:0] REG_SCISSOR_X     = 12'h014;
  localparam logic [11:0] REG_SCISSOR_Y     = 12'h018;
  localparam logic [11:0] REG_COUNTER_CLEAR = 12'h020;
  localparam logic [11:0] REG_TRI_IN        = 12'h040;
  localparam logic [11:0] REG_TRI_DROPPED   = 12'h044;
  localparam logic [11:0] REG_QUADS_WALKED  = 12'h048;
  localparam logic [11:0] REG_BEATS_OUT     = 12'h04C;
  localparam logic [11:0] REG_TILES_CULLED  = 12'h050;
  localparam logic [11:0] REG_UPD_ACCEPTED  = 12'h054;
  localparam logic [11:0] REG_UPD_DROPPED   = 12'h058;
  localparam logic [11:0] REG_STALL_CYCLES  = 12'h05C;
  localparam logic [31:0] ID_VALUE          = 32'h5241_5354;

  localparam int NEVER_FUNC = 0;
  localparam int LESS       = 1;
  localparam int EQUAL      = 2;
  localparam int LEQUAL     = 3;
  localparam int GREATER    = 4;
  localparam int NOTEQUAL   = 5;
  localparam int GEQUAL     = 6;
  localparam int ALWAYS     = 7;

  // Counters as the model sees them
  typedef struct packed {
    logic [31:0] tri_in;
    logic [31:0] tri_dropped;
    logic [31:0] dropped_settled;
    logic [31:0] quads_walked;
    logic [31:0] quads_resolved;
    logic [31:0] beats_out;
    logic [31:0] culled;
    logic [31:0] culled_open;
    logic [31:0] upd_accepted;
    logic [31:0] upd_dropped;
    logic [63:0] since;
  } counts_t;

  // Run control
  string   test_name = "";
  int      seed = 1;
  int      errors = 0;
  int      max_cycles = 200000;
  bit      trace = 0;
  stamp_t  edge_count = 0;
  stamp_t  cycle = 0;
  stamp_t  pclk_edges = 0;
  real     period_ns = 0.941176;

  // Clocks
  initial begin
    int total_ps;
    int high_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      #((total_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // The APB clock starts at a phase that no core edge repeats
  initial begin
    #1.913;
    forever begin
      apb_pclk = 1'b1;
      #2.5;
      apb_pclk = 1'b0;
      #2.5;
    end
  end

  always @(posedge clk) edge_count <= edge_count + 1;
  always @(posedge apb_pclk) pclk_edges <= pclk_edges + 1;

  // Reset edges
  stamp_t core_fall_edge = 0;
  stamp_t core_rise_edge = 0;
  stamp_t apb_fall_edge = 0;
  always @(negedge rst_n) core_fall_edge = edge_count;
  always @(posedge rst_n) core_rise_edge = edge_count;
  always @(negedge apb_presetn) apb_fall_edge = pclk_edges;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 40) $display("ERROR further errors not shown");
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", cycle, message);
  endfunction

  // Model state
  cache_model   cache = new();
  config_t      cfg = reset_config();
  counts_t      counts = '0;
  counts_t      count_history[64];
  triangle      tri_queue[$];
  triangle      tri_current = null;
  // A null test of tri_current in engine_step is miscompiled by Verilator
  // 5.046, so tri_holding stands for it
  bit           tri_holding = 0;
  bit           tri_pending = 0;
  logic [207:0] tri_pending_data = '0;
  // Pass directions assuming the clear of an open access has not happened
  // yet (passes) and assuming it has (passes_cleared)
  logic [3:0]   passes = PASS_CLEARED;
  logic [3:0]   passes_cleared = '0;
  bit           pass_clearing = 0;
  triangle      expect_packets[$];
  triangle      raster_store[$];
  int           next_id = 1;
  int           next_serial = 0;

  // Drivers
  bit           tri_pause = 0;
  bit           tri_taken = 0;
  int           tri_valid_percent = 100;
  int           coef_ready_percent = 100;
  int           tile_ready_percent = 100;
  stamp_t       coef_ready_at = -1;
  logic [63:0]  upd_queue[$];
  stamp_t       upd_not_before[$];
  int           upd_spacing = 1;
  int           upd_percent = 100;
  bit           upd_pause = 0;
  stamp_t       upd_last_sent = -100;

  // Credit and reset bookkeeping
  int           credits = 0;
  int           credits_since_reset = 0;
  int           updates_since_reset = 0;
  stamp_t       last_credit_cycle = 0;
  stamp_t       initial_credits_cycle = 0;
  stamp_t       last_update_cycle = -1;
  logic [63:0]  last_update_word = '0;
  bit           core_in_reset = 1;
  stamp_t       core_release_cycle = 0;
  int           core_resets = 0;

  // Port state
  bit           coef_held = 0;
  logic [255:0] coef_held_data = '0;
  bit           tile_held = 0;
  logic [63:0]  tile_held_data = '0;
  stamp_t       tile_shown = 0;

  // Figures
  int           max_latency = 0;
  int           latency_beats = 0;
  stamp_t       first_packet_cycle = -1;
  stamp_t       last_beat_cycle = -1;
  int           figure_quads = 0;
  stamp_t       last_progress = 0;
  // A clear shows in STATUS until at least clear_run_from + 255 and is over
  // by clear_done_from + 320
  stamp_t       clear_run_from = -1000;
  stamp_t       clear_done_from = -1000;
  // STATUS or a credit has shown the last clear over
  stamp_t       clear_access_end = -1000;
  bit           clear_over = 0;
  int           hit_beats = 0;

  function automatic int popcount4(logic [3:0] v);
    return v[0] + v[1] + v[2] + v[3];
  endfunction

  function automatic logic [3:0] beat_cover(logic [63:0] b);
    return b[37:34];
  endfunction

  // Fine rasterizer and backend reset on the core reset
  function automatic void flush_core();
    foreach (expect_packets[i]) expect_packets[i].done = 1;
    foreach (raster_store[i]) raster_store[i].done = 1;
    expect_packets.delete();
    raster_store.delete();
    cache.reset();
    passes = PASS_CLEARED;
    passes_cleared = '0;
    pass_clearing = 0;
    clear_over = 0;
    cfg = reset_config();
    counts = '0;
    counts.since = cycle;
    credits = 0;
    credits_since_reset = 0;
    updates_since_reset = 0;
    coef_held = 0;
    tile_held = 0;
  endfunction

  // A clearing access resets the pass direction at a point that the bench
  // does not see, so both courses are kept until it completes
  function automatic void pass_clear_begin();
    pass_clearing = 1;
    passes_cleared = '0;
  endfunction

  function automatic void pass_clear_end(bit cleared, bit certain);
    if (!pass_clearing) return;
    pass_clearing = 0;
    if (cleared && certain) passes = passes_cleared | PASS_CLEARED;
    else if (cleared) passes = passes | passes_cleared | PASS_CLEARED;
    passes_cleared = '0;
  endfunction

  // Triangle accepted at the triangle port
  function automatic void accept_triangle(triangle t);
    logic [3:0] after;
    t.serial = next_serial++;
    t.accept_cycle = cycle;
    passes = pass_step(passes, t.state);
    after = passes;
    if (pass_clearing) begin
      passes_cleared = pass_step(passes_cleared | PASS_CLEARED, t.state);
      after = after | passes_cleared;
    end
    t.evaluate(cfg, after);
    t.dropped_before = counts.tri_dropped;
    if (trace) $display("TRACE %0d accepted %s: drop %0d, %0d quads", cycle, t.text(), t.drop, t.quads.size());
    counts.tri_in++;
    if (t.drop != DROP_NONE) begin
      counts.tri_dropped++;
      t.done = 1;
    end else begin
      expect_packets.push_back(t);
      counts.quads_walked += t.quads.size();
      foreach (t.quads[k]) counts.culled_open += popcount4(t.quads[k].edge_cover);
    end
  endfunction

  function automatic string packet_difference(logic [255:0] seen, logic [255:0] expected);
    string s;
    s = "";
    if (seen[15:0] != expected[15:0]) s = {s, $sformatf(" id %h/%h", seen[15:0], expected[15:0])};
    if (seen[27:16] != expected[27:16]) s = {s, $sformatf(" state %h/%h", seen[27:16], expected[27:16])};
    if (seen[135:28] != expected[135:28]) s = {s, $sformatf(" vertices %h/%h", seen[135:28], expected[135:28])};
    if (seen[159:136] != expected[159:136]) s = {s, $sformatf(" z0 %h/%h", seen[159:136], expected[159:136])};
    if (seen[191:160] != expected[191:160]) s = {s, $sformatf(" dzdx %h/%h", seen[191:160], expected[191:160])};
    if (seen[223:192] != expected[223:192]) s = {s, $sformatf(" dzdy %h/%h", seen[223:192], expected[223:192])};
    if (seen[251:224] != expected[251:224]) s = {s, $sformatf(" zcodes %h/%h", seen[251:224], expected[251:224])};
    if (seen[252] != expected[252]) s = {s, $sformatf(" front %b/%b", seen[252], expected[252])};
    if (seen[255:253] != expected[255:253]) s = {s, $sformatf(" top_left %b/%b", seen[255:253], expected[255:253])};
    return s;
  endfunction

  function automatic void accept_packet(logic [255:0] data);
    triangle t;
    if (expect_packets.size() == 0) begin
      fail($sformatf("coefficient packet with no triangle outstanding: id %0d", data[15:0]));
      return;
    end
    t = expect_packets.pop_front();
    if (data != t.packet) begin
      fail($sformatf("packet of %s differs (seen/expected):%s", t.text(), packet_difference(data, t.packet)));
    end
    t.packet_cycle = cycle;
    if (first_packet_cycle < 0) first_packet_cycle = cycle;
    if (t.dropped_before > counts.dropped_settled) counts.dropped_settled = t.dropped_before;
    raster_store.push_back(t);
  endfunction

  // Whether walked quad k of t may give no beat, for a lookup before hi
  function automatic bit may_be_empty(triangle t, int k, stamp_t hi);
    quad_t q;
    q = t.quads[k];
    if (k == t.quads.size() - 1) return 0;
    if (q.edge_cover == 0) return 1;
    cache.lookup(word_index(q.qx, q.qy), t.packet_cycle + 5 + k, hi);
    foreach (cache.result[v]) begin
      for (int c = 0; c <= t.cull_optional; c++) begin
        logic [64:0] e;
        e = t.expected_beat(k, cache.result[v], c == 0);
        if (!e[64]) return 1;
      end
    end
    return 0;
  endfunction

  function automatic void accept_beat(logic [63:0] data, stamp_t shown);
    triangle t;
    int found;
    int k;
    stamp_t lo;
    stamp_t hi;
    bit matched;
    string expected;
    int latency;

    counts.beats_out++;
    last_beat_cycle = cycle;
    if (data[63:47] != 0) fail($sformatf("tile beat reserved bits set: %s", beat_text(data)));
    if (raster_store.size() == 0) begin
      bit early;
      early = 0;
      foreach (expect_packets[i]) begin
        if (expect_packets[i].id == data[33:18]) early = 1;
      end
      if (early) fail($sformatf("tile beat before its packet: %s", beat_text(data)));
      else fail($sformatf("tile beat with no open packet: %s", beat_text(data)));
      return;
    end
    t = raster_store[0];
    if (data[33:18] != t.id) begin
      fail($sformatf("tile beat %s, expected a beat of %s (quad %0d of %0d)", beat_text(data), t.text(),
                     t.next_quad, t.quads.size()));
      return;
    end
    found = -1;
    for (int j = t.next_quad; j < t.quads.size(); j++) begin
      if (t.quads[j].qx == data[8:0] && t.quads[j].qy == data[17:9]) begin
        found = j;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("tile beat %s is not a later walked quad of %s", beat_text(data), t.text()));
      return;
    end
    hi = shown - 3;
    for (int j = t.next_quad; j < found; j++) begin
      if (!may_be_empty(t, j, hi)) begin
        logic [64:0] e;
        cache.lookup(word_index(t.quads[j].qx, t.quads[j].qy), t.packet_cycle + 5 + j, hi);
        e = t.expected_beat(j, cache.result[0]);
        fail($sformatf("missing beat for quad %0d of %s: expected %s", j, t.text(), beat_text(e[63:0])));
      end
      counts.culled += popcount4(t.quads[j].edge_cover);
      counts.culled_open -= popcount4(t.quads[j].edge_cover);
      counts.quads_resolved++;
    end
    k = found;
    lo = t.packet_cycle + 5 + k;
    if (shown < t.packet_cycle + 8 + k) begin
      fail($sformatf("beat %s shown at %0d, before the issue of its quad (%0d) plus 6", beat_text(data), shown,
                     t.packet_cycle + 2 + k));
    end
    cache.lookup(word_index(t.quads[k].qx, t.quads[k].qy), lo, hi);
    matched = 0;
    expected = "";
    foreach (cache.result[v]) begin
      for (int c = 0; c <= t.cull_optional; c++) begin
        logic [64:0] e;
        e = t.expected_beat(k, cache.result[v], c == 0);
        if (e[64] && e[63:0] == data) matched = 1;
        expected = {expected, " [", beat_text(e[63:0]), e[64] ? "" : " no beat", "]"};
        if (cache.result[v].valid && cache.result[v].tag == word_tag(t.quads[k].qx, t.quads[k].qy)) begin
          if (e[64] && e[63:0] == data) hit_beats++;
        end
      end
    end
    if (!matched) begin
      fail($sformatf("quad %0d of %s: beat %s, expected one of%s (lookup window %0d..%0d)", k, t.text(),
                     beat_text(data), expected, lo, hi));
      if (trace) begin
        foreach (cache.pending[i]) begin
          $display("TRACE pending %s word %0d tile %0d op %0d %0d..%0d seq %0d time %0d..%0d order %0d",
                   cache.pending[i].is_clear ? "clear" : "update", cache.pending[i].word, cache.pending[i].tile,
                   cache.pending[i].opcode, cache.pending[i].zmin, cache.pending[i].zmax,
                   cache.pending[i].sequence_number, cache.pending[i].time_lo, cache.pending[i].time_hi,
                   cache.pending[i].order_hi);
        end
      end
    end
    counts.culled += popcount4(t.quads[k].edge_cover & ~beat_cover(data));
    counts.culled_open -= popcount4(t.quads[k].edge_cover);
    counts.quads_resolved++;
    latency = int'(shown - (t.packet_cycle + 2 + k));
    if (latency > max_latency) max_latency = latency;
    latency_beats++;
    t.beats.push_back(data);
    t.beat_shown.push_back(shown);
    t.beat_quad.push_back(k);
    t.next_quad = k + 1;
    if (data[46]) begin
      if (k != t.quads.size() - 1) fail($sformatf("last set on quad %0d of %0d of %s", k, t.quads.size(), t.text()));
      t.done = 1;
      void'(raster_store.pop_front());
    end else if (k == t.quads.size() - 1) begin
      fail($sformatf("final quad of %s came without last", t.text()));
      t.done = 1;
      void'(raster_store.pop_front());
    end
  endfunction

  function automatic void accept_update(logic [63:0] data);
    int qx;
    int qy;
    counts.upd_accepted++;
    last_update_cycle = cycle;
    last_update_word = data;
    qx = data[10:2];
    qy = data[19:11];
    if (data[1:0] >= 2 || !owned(qx, qy, cfg.cluster_id)) begin
      counts.upd_dropped++;
    end else begin
      cache.add_update(word_index(qx, qy), word_tag(qx, qy), data[1:0], data[21:20], data[35:22], data[49:36],
                       cycle, updates_since_reset);
    end
    updates_since_reset++;
  endfunction

  function automatic void accept_credit();
    credits_since_reset++;
    credits++;
    cache.credit_seen(cycle);
    // no credit leaves while a clear runs
    if (cycle > clear_access_end + 2) clear_over = 1;
    if (credits > 8) fail($sformatf("render backend holds %0d credits, more than the eight of the queue", credits));
    if (credits_since_reset > 8 + updates_since_reset) begin
      fail($sformatf("credit %0d returned with only %0d updates sent since reset", credits_since_reset,
                     updates_since_reset));
    end
    if (credits_since_reset == 1 && cycle < core_release_cycle + 256) begin
      fail($sformatf("first credit %0d cycles after reset, before a 256-cycle clear", cycle - core_release_cycle));
    end
    if (credits_since_reset > 1 && credits_since_reset <= 8 && cycle != last_credit_cycle + 1) begin
      fail($sformatf("initial credit %0d came %0d cycles after the one before", credits_since_reset,
                     cycle - last_credit_cycle));
    end
    if (credits_since_reset == 8) initial_credits_cycle = cycle;
    last_credit_cycle = cycle;
  endfunction

  function automatic stamp_t fold_horizon();
    stamp_t h;
    h = cycle + 5;
    if (raster_store.size() > 0) begin
      stamp_t lo;
      lo = raster_store[0].packet_cycle + 5 + raster_store[0].next_quad;
      if (lo < h) h = lo;
    end
    return h;
  endfunction

  function automatic bit outstanding();
    return tri_queue.size() > 0 || tri_holding || expect_packets.size() > 0 || raster_store.size() > 0
           || upd_queue.size() > 0;
  endfunction

  // One step of every driver and monitor, in the middle of the low phase,
  // for the rising edge that follows
  function automatic void engine_step();
    bit tri_now;
    bit coef_now;
    bit tile_now;
    bit upd_now;
    bit credit_now;
    bit source_free;

    cycle = edge_count + 1;

    // Retire the triangle taken at the last edge
    if (tri_taken) begin
      tri_holding = 0;
      tri_current = null;
      tri_valid = 1'b0;
      tri_taken = 0;
    end

    // Reset
    if (!rst_n) begin
      if (!core_in_reset) begin
        core_in_reset = 1;
        core_resets++;
        flush_core();
      end
      // two synchronizer stages, the units' local reset registers and the port
      // registers: the ports are low from the sixth edge
      if (cycle >= core_fall_edge + 6) begin
        if (tri_ready === 1'b1) fail($sformatf("tri_ready high at edge %0d after rst_n fell", cycle - core_fall_edge));
        if (coef_valid === 1'b1) fail($sformatf("coef_valid high at edge %0d after rst_n fell", cycle - core_fall_edge));
        if (tile_valid === 1'b1) fail($sformatf("tile_valid high at edge %0d after rst_n fell", cycle - core_fall_edge));
        if (upd_credit === 1'b1) fail($sformatf("upd_credit high at edge %0d after rst_n fell", cycle - core_fall_edge));
      end
      upd_valid = 1'b0;
      source_free = !tri_holding && !tri_pause && (tri_queue.size() > 0);
      if (source_free) begin
        tri_holding = 1;
        tri_current = tri_queue.pop_front();
        tri_valid = 1'b1;
        tri_data = tri_current.word;
      end
      coef_ready = ($urandom_range(99) < 50);
      tile_ready = ($urandom_range(99) < 50);
      if (tri_valid && tri_ready === 1'b1) begin
        tri_taken = 1;
        tri_current.done = 1;
      end
      tri_pending = tri_valid && !tri_taken;
      tri_pending_data = tri_data;
      coef_held = 0;
      tile_held = 0;
      last_progress = cycle;
      return;
    end
    if (core_in_reset) begin
      core_in_reset = 0;
      core_release_cycle = core_rise_edge + 1;
      clear_run_from = core_release_cycle;
      clear_done_from = core_release_cycle;
      flush_core();
    end

    // Triangle source
    source_free = !tri_holding && !tri_pause && (tri_queue.size() > 0);
    if (source_free) source_free = ($urandom_range(99) < tri_valid_percent);
    if (source_free) begin
      tri_holding = 1;
      tri_current = tri_queue.pop_front();
      tri_valid = 1'b1;
      tri_data = tri_current.word;
    end

    // Fine rasterizer readiness
    if (coef_ready_at >= 0) coef_ready = (cycle == coef_ready_at);
    else coef_ready = ($urandom_range(99) < coef_ready_percent);
    tile_ready = ($urandom_range(99) < tile_ready_percent);

    // Render backend
    upd_valid = 1'b0;
    if (!upd_pause && upd_queue.size() > 0 && credits > 0 && credits_since_reset >= 8
        && cycle >= initial_credits_cycle + 16 && cycle >= upd_last_sent + upd_spacing && cycle >= upd_not_before[0] && $urandom_range(99) < upd_percent) begin
      upd_valid = 1'b1;
      upd_data = upd_queue.pop_front();
      void'(upd_not_before.pop_front());
      credits--;
      upd_last_sent = cycle;
    end

    // the bench keeps the handshake rules on its own sending port too
    if (tri_pending && (!tri_valid || tri_data !== tri_pending_data)) fail("bench changed a triangle before its transfer");
    tri_now = tri_valid && (tri_ready === 1'b1);
    tri_pending = tri_valid && !tri_now;
    tri_pending_data = tri_data;
    coef_now = (coef_valid === 1'b1) && coef_ready;
    tile_now = (tile_valid === 1'b1) && tile_ready;
    upd_now = upd_valid;
    credit_now = (upd_credit === 1'b1);

    if ($isunknown({tri_ready, coef_valid, tile_valid, upd_credit})) fail("control output unknown after reset");
    if (tile_data[63:47] !== 17'd0) fail($sformatf("tile_data reserved bits %h, always 0", tile_data[63:47]));

    // Sending ports hold valid and data until the transfer
    if (coef_held && (coef_valid !== 1'b1 || coef_data !== coef_held_data)) begin
      fail("coefficient port dropped valid or changed data before the transfer");
    end
    if (tile_held && (tile_valid !== 1'b1 || tile_data !== tile_held_data)) begin
      fail("tile port dropped valid or changed data before the transfer");
    end
    if (tile_valid === 1'b1 && !tile_held) tile_shown = cycle;
    coef_held = (coef_valid === 1'b1) && !coef_now;
    coef_held_data = coef_data;
    tile_held = (tile_valid === 1'b1) && !tile_now;
    tile_held_data = tile_data;

    if (trace && (tri_now || coef_now || tile_now || upd_now || credit_now)) begin
      $display("TRACE %0d%s%s%s%s%s", cycle, tri_now ? $sformatf(" tri %0d", tri_data[195:180]) : "",
               coef_now ? $sformatf(" packet %0d", coef_data[15:0]) : "",
               tile_now ? $sformatf(" beat %s", beat_text(tile_data)) : "",
               upd_now ? $sformatf(" update %h", upd_data) : "", credit_now ? " credit" : "");
    end
    if (tri_now) begin
      tri_taken = 1;
      accept_triangle(tri_current);
      last_progress = cycle;
    end
    if (coef_now) begin
      accept_packet(coef_data);
      last_progress = cycle;
    end
    if (tile_now) begin
      accept_beat(tile_data, tile_shown);
      last_progress = cycle;
    end
    if (upd_now) begin
      accept_update(upd_data);
      last_progress = cycle;
    end
    if (credit_now) begin
      accept_credit();
      last_progress = cycle;
    end

    cache.fold(fold_horizon());
    count_history[cycle[5:0]] = counts;

    if (outstanding() && cycle > last_progress + 5000) begin
      fail("no transfer on any port for 5000 cycles with work outstanding");
      finish_run();
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run longer than %0d cycles", max_cycles));
      finish_run();
    end
  endfunction

  always @(negedge clk) engine_step();

  // APB side of the reset contract
  always @(negedge apb_pclk) begin
    if (!apb_presetn && pclk_edges + 1 >= apb_fall_edge + 4) begin
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0) fail("apb_pready or apb_pslverr high in APB reset");
    end
  end

  function automatic void finish_run();
    $display("summary: %0d cycles, %0d core resets; since the last: %0d triangles in, %0d dropped, %0d quads, %0d beats, %0d tiles culled, %0d updates, %0d dropped",
             cycle, core_resets, counts.tri_in, counts.tri_dropped, counts.quads_walked, counts.beats_out, counts.culled,
             counts.upd_accepted, counts.upd_dropped);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endfunction

  // --------------------------------------------------------------------
  // APB master

  bit          apb_busy = 0;
  stamp_t      apb_start_cycle = 0;
  stamp_t      apb_end_cycle = 0;
  // a clearing write opens its clear in the model as PSEL rises
  bit          access_clears = 0;
  int          access_clear_serial = -1;
  // only what was seen before PSEL tells whether a clear still ran
  bit          access_clear_over = 0;

  // Every test's accesses run in one process, which keeps the access code
  // out of each call site of the tests' single coroutine and so keeps the
  // build short.
  bit          apb_request = 0;
  bit          request_model = 0;
  bit          request_write = 0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [31:0] reply_data = '0;
  bit          reply_error = 0;
  bit          reply_completed = 0;

  task automatic apb_call(input bit model, input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output bit completed);
    while (apb_busy) @(negedge apb_pclk);
    apb_busy = 1;
    request_model = model;
    request_write = write;
    request_address = address;
    request_data = data;
    apb_request = 1;
    wait (!apb_request);
    read_data = reply_data;
    error = reply_error;
    completed = reply_completed;
    apb_busy = 0;
  endtask

  // One access. Returns completed = 0 when an APB reset cut it off.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output bit completed);
    apb_call(0, write, address, data, read_data, error, completed);
  endtask

  // Writes with their effect on the model
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit completed;
    apb_call(1, 1, address, data, unused, error, completed);
  endtask

  initial begin
    forever begin
      wait (apb_request);
      if (request_model) apb_write_model(request_address, request_data, reply_error);
      else apb_cycle(request_write, request_address, request_data, reply_data, reply_error, reply_completed);
      apb_request = 0;
    end
  end

  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data, output bit error, output bit completed);
    int waited;
    @(negedge apb_pclk);
    while (!apb_presetn) @(negedge apb_pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_start_cycle = cycle;
    access_clear_serial = -1;
    access_clear_over = clear_over;
    if (access_clears && rst_n) begin
      access_clear_serial = cache.add_clear(cycle - 1);
      pass_clear_begin();
    end
    access_clears = 0;
    read_data = '0;
    error = 0;
    completed = 0;
    @(negedge apb_pclk);
    if (apb_presetn) begin
      apb_penable = 1'b1;
      waited = 0;
      forever begin
        if (!apb_presetn) break;
        if (apb_pready === 1'b1) begin
          read_data = apb_prdata;
          error = (apb_pslverr === 1'b1);
          completed = 1;
          if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
            fail($sformatf("APB completion at %h with unknown pslverr or prdata", address));
          end
          @(posedge apb_pclk);
          break;
        end
        @(negedge apb_pclk);
        waited++;
        if (waited > 200) begin
          fail($sformatf("APB access to %h did not complete in 200 cycles", address));
          finish_run();
        end
      end
    end
    apb_end_cycle = cycle;
    if (trace) $display("TRACE %0d apb %s %h data %h -> %h%s%s (from %0d)", cycle, write ? "write" : "read", address,
                        data, read_data, error ? " PSLVERR" : "", completed ? "" : " cut off", apb_start_cycle);
    @(negedge apb_pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  // Whether a core reset touched the window of an access
  function automatic bit core_reset_near(stamp_t start, stamp_t finish);
    if (!rst_n) return 1;
    if (core_fall_edge + 1 <= finish + 2 && core_rise_edge + 8 >= start) return 1;
    return 0;
  endfunction

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    apb_access(0, address, 32'd0, data, error, completed);
  endtask

  // A configuration write keeps triangles off the port during the access
  task automatic apb_write_model(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit completed;
    bit clears;
    bit config_write;
    int serial;
    stamp_t start;
    logic [11:0] word_address;

    word_address = {address[11:2], 2'b00};
    config_write = (word_address == REG_CONTROL || word_address == REG_SCISSOR_X || word_address == REG_SCISSOR_Y
                    || word_address == REG_CLUSTER_ID);
    clears = (word_address == REG_CLUSTER_ID) || (word_address == REG_CLEAR && data[0]);
    if (config_write) begin
      tri_pause = 1;
      while (tri_holding) @(posedge clk);
    end
    start = cycle;
    access_clears = clears;
    apb_cycle(1, address, data, unused, error, completed);
    serial = access_clear_serial;
    if (core_reset_near(start, cycle)) begin
      // the register returns to its reset value, or takes the write; tests read it back
      if (serial >= 0) cache.end_clear(serial, 0, cycle, cycle);
      pass_clear_end(0, 1);
    end else if (completed && !error) begin
      case (word_address)
        REG_CONTROL: cfg.hiz_enable = data[0];
        REG_SCISSOR_X: begin
          cfg.x_min = data[12:0];
          cfg.x_max = data[28:16];
        end
        REG_SCISSOR_Y: begin
          cfg.y_min = data[12:0];
          cfg.y_max = data[28:16];
        end
        REG_CLUSTER_ID: cfg.cluster_id = data[2:0];
        REG_COUNTER_CLEAR: begin
          if (data[0]) begin
            counts = '0;
            counts.since = cycle;
          end
        end
        default: ;
      endcase
      if (serial >= 0) begin
        stamp_t order_hi;
        // Updates that arrive while the clear drains go before its sweep.
        // With every credit back the drain is over within a few cycles;
        // otherwise the first credit after the access marks its end.
        order_hi = NEVER;
        if (credits == 8) order_hi = (last_credit_cycle + 8 > cycle + 1) ? last_credit_cycle + 8 : cycle + 1;
        // a write while a clear certainly runs has no effect, and one that
        // may meet the end of a clear is taken as a clear of unknown start
        if (access_clear_over || start >= clear_done_from + 320) begin
          cache.end_clear(serial, 1, cycle + 1, order_hi);
          pass_clear_end(1, 1);
          clear_run_from = start;
          clear_done_from = start;
        end else if (cycle <= clear_run_from + 250) begin
          cache.end_clear(serial, 0, cycle, cycle);
          pass_clear_end(0, 1);
        end else begin
          cache.end_clear(serial, 1, cycle + 1, order_hi);
          pass_clear_end(1, 0);
          clear_run_from = -1000;
          clear_done_from = start;
        end
        clear_over = 0;
        clear_access_end = cycle;
      end
    end else begin
      if (serial >= 0) cache.end_clear(serial, 0, cycle, cycle);
      pass_clear_end(!completed, 0);
    end
    tri_pause = 0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("APB write of %h to %h ended with PSLVERR", data, address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("APB read of %s (%h) ended with PSLVERR", what, address));
    else if (data !== expected) fail($sformatf("APB read of %s (%h): %h, expected %h", what, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit completed;
    apb_access(write, address, data, read_data, error, completed);
    if (!error) fail($sformatf("APB %s at %h completed without PSLVERR", write ? "write" : "read", address));
    if (!write && read_data !== 32'd0) fail($sformatf("APB read at unmapped %h gave %h, not 0", address, read_data));
  endtask

  function automatic void check_status(logic [31:0] data, stamp_t start, stamp_t finish);
    if (!data[0] && start > clear_access_end + 2) clear_over = 1;
    if (finish <= clear_run_from + 255 && !data[0]) begin
      fail($sformatf("STATUS shows no clear %0d cycles after a clear was requested", finish - clear_run_from));
    end
    if (start >= clear_done_from + 320 && data[0]) begin
      fail($sformatf("STATUS shows a clear %0d cycles after the last was requested", start - clear_done_from));
    end
    if (data[1:0] == 2'b11) fail("STATUS shows idle while a clear runs");
    if (data[31:2] != 0) fail($sformatf("STATUS reserved bits set: %h", data));
  endfunction

  // Reads of STATUS and CLEAR that a clear must still show as running
  task automatic read_status(output logic [31:0] data);
    bit error;
    apb_read(REG_STATUS, data, error);
    if (error) begin
      fail("STATUS read ended with PSLVERR");
    end else begin
      check_status(data, apb_start_cycle, cycle);
    end
  endtask

  task automatic wait_clear_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 200) begin
        fail("clear did not finish");
        finish_run();
      end
    end while (status[0]);
  endtask

  task automatic clear_cache();
    write_ok(REG_CLEAR, 32'd1);
    wait_clear_done();
  endtask

  // --------------------------------------------------------------------
  // Resets and waiting

  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic pclk_cycles(int n);
    repeat (n) @(posedge apb_pclk);
  endtask

  // The clear after a core reset, then exactly eight credits
  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (core_in_reset || credits_since_reset < 8) begin
      @(posedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("only %0d credits %0d cycles after reset", credits_since_reset, waited));
        finish_run();
      end
    end
    // no update goes out for 16 cycles after the eighth credit, so a ninth fails in accept_credit
    cycles(16);
  endtask

  // Assert the core reset for length cycles, starting offset ns after a rising edge
  task automatic core_reset(int length, real offset = 0.31);
    @(posedge clk);
    #(offset);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(0.27);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(int length, real offset = 0.77);
    @(posedge apb_pclk);
    #(offset);
    apb_presetn = 1'b0;
    repeat (length) @(posedge apb_pclk);
    #(1.13);
    apb_presetn = 1'b1;
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    cycles(40);
    #(0.29);
    rst_n = 1'b1;
    #(3.3);
    apb_presetn = 1'b1;
    wait_core_ready();
  endtask

  task automatic wait_drained(int limit = 40000);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      waited++;
      if (outstanding() || upd_valid || credits != 8 || core_in_reset) quiet = 0;
      else quiet++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain: %0d queued, %0d packets and %0d triangles open, %0d updates, %0d credits",
                       tri_queue.size(), expect_packets.size(), raster_store.size(), upd_queue.size(), credits));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    wait_drained();
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 100) begin
        fail($sformatf("STATUS never idle after traffic drained (%h)", status));
        finish_run();
      end
    end while (status[1:0] != 2'b10);
  endtask

  // Register values as the model has them. Checks loop over one read, so
  // that the read is built once for each check.
  function automatic logic [31:0] model_register(logic [11:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CONTROL: return {31'd0, cfg.hiz_enable};
      REG_CLUSTER_ID: return {29'd0, cfg.cluster_id};
      REG_SCISSOR_X: return {3'd0, cfg.x_max, 3'd0, cfg.x_min};
      REG_SCISSOR_Y: return {3'd0, cfg.y_max, 3'd0, cfg.y_min};
      REG_TRI_IN: return counts.tri_in;
      REG_TRI_DROPPED: return counts.tri_dropped;
      REG_QUADS_WALKED: return counts.quads_walked;
      REG_BEATS_OUT: return counts.beats_out;
      REG_TILES_CULLED: return counts.culled;
      REG_UPD_ACCEPTED: return counts.upd_accepted;
      REG_UPD_DROPPED: return counts.upd_dropped;
      default: return 0;
    endcase
  endfunction

  // Exact counters once traffic has drained
  task automatic check_counters(bit stalls_zero = 0);
    logic [11:0] addresses[8] = '{REG_TRI_IN, REG_TRI_DROPPED, REG_QUADS_WALKED, REG_BEATS_OUT, REG_TILES_CULLED,
                                  REG_UPD_ACCEPTED, REG_UPD_DROPPED, REG_STALL_CYCLES};
    for (int i = 0; i < 8; i++) begin
      logic [31:0] data;
      bit error;
      apb_read(addresses[i], data, error);
      if (i == 7 && !stalls_zero) begin
        if (error || data > cycle - counts.since) fail($sformatf("STALL_CYCLES reads %0d after %0d cycles", data, cycle - counts.since));
      end else if (error) begin
        fail($sformatf("APB read of counter %h ended with PSLVERR", addresses[i]));
      end else if (data !== model_register(addresses[i])) begin
        fail($sformatf("APB read of counter %h: %h, expected %h", addresses[i], data, model_register(addresses[i])));
      end
    end
  endtask

  task automatic check_config();
    logic [11:0] addresses[5] = '{REG_ID, REG_CONTROL, REG_CLUSTER_ID, REG_SCISSOR_X, REG_SCISSOR_Y};
    for (int i = 0; i < 5; i++) expect_read(addresses[i], model_register(addresses[i]), "configuration");
  endtask

  task automatic set_scissor(int x_min, int x_max, int y_min, int y_max);
    write_ok(REG_SCISSOR_X, {3'd0, x_max[12:0], 3'd0, x_min[12:0]});
    write_ok(REG_SCISSOR_Y, {3'd0, y_max[12:0], 3'd0, y_min[12:0]});
  endtask

  task automatic set_cluster(int cid);
    wait_idle();
    write_ok(REG_CLUSTER_ID, cid);
    wait_clear_done();
  endtask

  task automatic end_of_test();
    wait_idle();
    check_counters();
    check_config();
    if (tri_queue.size() != 0 || raster_store.size() != 0) fail("traffic left at the end");
    finish_run();
  endtask

  // --------------------------------------------------------------------
  // Stimulus

  function automatic triangle new_triangle(int x0, int y0, int z0, int x1, int y1, int z1, int x2, int y2, int z2,
                                           logic [11:0] state);
    triangle t;
    logic [207:0] word;
    // a constructor argument that is a function call reaches Verilator 5.046 as zero
    word = make_triangle(x0, y0, z0, x1, y1, z1, x2, y2, z2, next_id, state);
    t = new(word);
    next_id = (next_id + 1) & 16'hffff;
    return t;
  endfunction

  function automatic triangle send_triangle(int x0, int y0, int z0, int x1, int y1, int z1, int x2, int y2, int z2,
                                            logic [11:0] state);
    triangle t;
    t = new_triangle(x0, y0, z0, x1, y1, z1, x2, y2, z2, state);
    tri_queue.push_back(t);
    return t;
  endfunction

  function automatic int random_z();
    case ($urandom_range(7))
      0: return 0;
      1: return 24'hffffff;
      2: return $urandom_range(1023);
      default: return $urandom_range(24'hffffff);
    endcase
  endfunction

  // Triangle whose bounding box is exactly w x h pixels at (ox, oy)
  function automatic triangle box_triangle(int ox, int oy, int w, int h, logic [11:0] state);
    int ax;
    int ay;
    int bx;
    int by;
    int cx;
    int cy;
    ax = 16 * ox;
    ay = 16 * oy;
    bx = 16 * (ox + w);
    by = 16 * oy + $urandom_range(16 * h * 9 / 10);
    cx = 16 * ox + $urandom_range(16 * w);
    cy = 16 * (oy + h);
    if ($urandom_range(1)) return send_triangle(ax, ay, random_z(), bx, by, random_z(), cx, cy, random_z(), state);
    return send_triangle(ax, ay, random_z(), cx, cy, random_z(), bx, by, random_z(), state);
  endfunction

  // Right triangle that covers the owned quad (qx, qy) and walks only it,
  // for cluster 0
  function automatic triangle quad_triangle(int qx, int qy, int z0, int z1, int z2, logic [11:0] state);
    int x;
    int y;
    x = 256 * qx;
    y = 256 * qy;
    return send_triangle(x, y, z0, x + 512, y, z1, x, y + 512, z2, state);
  endfunction

  // Backend bounds, so that every update moves the culling bound toward the test
  logic [13:0] bound_min[2048][4];
  logic [13:0] bound_max[2048][4];
  logic [3:0]  bound_tag[2048];
  bit          bound_valid[2048];

  function automatic void bounds_reset();
    for (int w = 0; w < 2048; w++) begin
      bound_valid[w] = 0;
      bound_tag[w] = 0;
      for (int t = 0; t < 4; t++) begin
        bound_min[w][t] = 0;
        bound_max[w][t] = 14'h3fff;
      end
    end
  endfunction

  function automatic logic [63:0] monotone_update(int qx, int qy, int tile);
    int w;
    int high;
    int low;
    int zmax;
    int zmin;
    w = word_index(qx, qy);
    if (!bound_valid[w] || bound_tag[w] != word_tag(qx, qy)) begin
      bound_valid[w] = 1;
      bound_tag[w] = word_tag(qx, qy);
      for (int t = 0; t < 4; t++) begin
        bound_min[w][t] = 0;
        bound_max[w][t] = 14'h3fff;
      end
    end
    high = bound_max[w][tile];
    low = bound_min[w][tile];
    if (high < low) high = low;
    zmax = high - $urandom_range((high - low) / 3);
    zmin = low + $urandom_range((zmax - low) / 3);
    bound_max[w][tile] = zmax;
    bound_min[w][tile] = zmin;
    return make_update(0, qx, qy, tile, zmin, zmax, $urandom_range(1) ? $urandom_range(16383) : 0);
  endfunction

  function automatic void queue_update(logic [63:0] u, stamp_t not_before = 0);
    upd_queue.push_back(u);
    upd_not_before.push_back(not_before);
  endfunction

  // Owned quad of cluster cid near (qx, qy)
  function automatic int owned_qx(int qx, int qy, int cid);
    int base;
    base = qx & ~3;
    for (int i = 0; i < 4; i++) begin
      if (owned(base + i, qy, cid)) return base + i;
    end
    return base;
  endfunction

  // --------------------------------------------------------------------
  // Tests

  `include "macoma_rast_tests.svh"

  initial begin
    bounds_reset();
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    $display("test %s seed %0d clock %f ns", test_name, seed, period_ns);
    power_on();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "visibility": test_visibility();
      "updates": test_updates();
      "depth": test_depth();
      "edges": test_edges();
      "apb": test_apb();
      "resets": test_resets();
      "stalls": test_stalls();
      "random": test_random();
      "reset_triangle": test_reset_triangle();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    end_of_test();
  end

endmodule
