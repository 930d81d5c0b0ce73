// Test sequences of the Macoma-RAST testbench, included in its module

  task automatic wait_done(triangle t, int limit = 20000);
    int waited;
    waited = 0;
    while (!t.done) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not finished after %0d cycles", t.text(), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_packet_held(triangle t);
    int waited;
    waited = 0;
    while (!(expect_packets.size() > 0 && expect_packets[0] == t && coef_held)) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("packet of %s never shown", t.text()));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycle(stamp_t target);
    while (edge_count < target) @(posedge clk);
  endtask

  // Read back the configuration after a reset or a cut-off write, which may
  // have taken either value
  task automatic resync_config(logic [31:0] scissor_x_written, bit allow_written);
    logic [31:0] data;
    bit error;
    apb_read(REG_SCISSOR_X, data, error);
    if (error) fail("SCISSOR_X read ended with PSLVERR after reset");
    else if (data == 32'h1fff_0000) begin
      cfg.x_min = 0;
      cfg.x_max = 8191;
    end else if (allow_written && data == {3'd0, scissor_x_written[28:16], 3'd0, scissor_x_written[12:0]}) begin
      cfg.x_min = data[12:0];
      cfg.x_max = data[28:16];
    end else begin
      fail($sformatf("SCISSOR_X reads %h after reset, neither the reset value nor %h", data, scissor_x_written));
      cfg.x_min = data[12:0];
      cfg.x_max = data[28:16];
    end
  endtask

  function automatic logic [11:0] random_state();
    return make_state($urandom_range(7), $urandom_range(99) < 85, $urandom_range(99) < 85,
                      ($urandom_range(99) < 70) ? 0 : $urandom_range(3), $urandom_range(1), $urandom_range(15));
  endfunction

  // Mostly one family of depth functions, so that a pass stays open for a
  // while before a stray function closes it
  function automatic logic [11:0] pass_state(int family);
    int pick;
    int func;
    pick = $urandom_range(99);
    if (pick < 90) func = family ? ((pick % 2) ? GREATER : GEQUAL) : ((pick % 2) ? LESS : LEQUAL);
    else if (pick < 98) func = (pick % 2) ? NEVER_FUNC : EQUAL;
    else func = $urandom_range(7);
    return make_state(func, $urandom_range(99) < 85, $urandom_range(99) < 85,
                      ($urandom_range(99) < 70) ? 0 : $urandom_range(3), $urandom_range(1), $urandom_range(15));
  endfunction

  // A CLEAR whose outcome the bench knows: none can be running
  function automatic bit clear_free();
    return clear_over || cycle >= clear_done_from + 330;
  endfunction

  // --------------------------------------------------------------------
  // Sustained workload: boxes of 64 to 256 pixels over 2048 x 2048, an
  // update every fourth cycle

  task automatic test_workload();
    logic [11:0] state;
    triangle last;
    real rate;
    stamp_t span;
    state = make_state(LESS, 1, 1, 0, 0);
    upd_spacing = 4;
    for (int i = 0; i < 2400; i++) begin
      int qy;
      int qx;
      qy = $urandom_range(127);
      qx = owned_qx($urandom_range(127), qy & ~1, 0);
      queue_update(monotone_update(qx, qy & ~1, $urandom_range(3)));
    end
    for (int i = 0; i < 640; i++) begin
      int w;
      int h;
      w = $urandom_range(64, 256);
      h = $urandom_range(64, 256);
      last = box_triangle($urandom_range(2048 - w), $urandom_range(2048 - h), w, h, state);
    end
    wait_done(last, 40000);
    upd_queue.delete();
    upd_not_before.delete();
    span = last_beat_cycle - first_packet_cycle + 1;
    rate = real'(counts.quads_walked) / real'(span);
    $display("workload: %0d triangles, %0d quads walked in %0d cycles, %0d updates, %0d tiles culled",
             counts.tri_in, counts.quads_walked, span, counts.upd_accepted, counts.culled);
    $display("FIGURE quads_per_cycle %0.4f", rate);
    if (rate < 0.85) note($sformatf("throughput %0.4f quads a cycle is below 0.85", rate));
  endtask

  // --------------------------------------------------------------------
  // Quad latency of isolated triangles, without contention

  // Setup takes a triangle every second cycle. One-quad triangles with both
  // output ports ready never fill the coefficient buffer, so with tri_valid
  // held high triangle k is taken at most 2 k cycles after the first. The
  // first two go back to back into the empty input buffer, and on one phase
  // of the setup rhythm the third waits a cycle longer, so the bound is tight.
  task automatic setup_rate();
    triangle burst[48];
    wait_drained();
    foreach (burst[i]) burst[i] = quad_triangle(4 * (i % 16), 4 * (i / 16) + 32, 1000, 2000, 3000,
                                                make_state(LESS, 1, 1, 0, 0));
    wait_done(burst[47]);
    foreach (burst[i]) begin
      if (burst[i].accept_cycle > burst[0].accept_cycle + 2 * i) begin
        fail($sformatf("setup rate: triangle %0d of a held stream taken %0d cycles after the first, expected at most %0d",
                       i, burst[i].accept_cycle - burst[0].accept_cycle, 2 * i));
        break;
      end
    end
    wait_drained();
  endtask

  task automatic test_latency();
    logic [11:0] state;
    triangle t;
    int surviving;

    setup_rate();

    // R3: a row of sixteen owned quads of which only the second survives culling
    state = make_state(LESS, 1, 1, 0, 0);
    for (int qx = 0; qx < 64; qx += 4) begin
      if (qx != 4) begin
        for (int tile = 0; tile < 4; tile++) queue_update(make_update(0, qx, 0, tile, 0, 100));
      end
    end
    wait_drained();
    write_ok(REG_COUNTER_CLEAR, 1);
    max_latency = 0;
    latency_beats = 0;

    t = send_triangle(0, 0, 24'h800000, 16 * 1024, 0, 24'h800000, 0, 16 * 32, 24'h800000, state);
    wait_done(t);
    if (t.quads.size() != 16 || t.beats.size() != 2 || t.beat_quad[0] != 1 || beat_cover(t.beats[1]) != 0) begin
      fail($sformatf("sliver: %0d quads and %0d beats, expected 16 quads, a beat of quad 1 and an empty last beat",
                     t.quads.size(), t.beats.size()));
    end
    cycles(12);

    // diagonal needles, whose last quad gives an empty beat
    t = send_triangle(16 * 2, 16 * 2, 1000, 16 * 250, 16 * 240, 5000, 16 * 240, 16 * 250, 9000, state);
    wait_done(t);
    cycles(12);
    t = send_triangle(16 * 600, 16 * 40, 24'hffffff, 16 * 300, 16 * 300, 0, 16 * 602, 16 * 41, 12345, state);
    wait_done(t);
    cycles(12);

    // assorted sizes and states, one at a time
    for (int i = 0; i < 60; i++) begin
      int w;
      int h;
      w = $urandom_range(1, (i % 3 == 0) ? 300 : 64);
      h = $urandom_range(1, (i % 3 == 1) ? 300 : 64);
      t = box_triangle($urandom_range(2000 - w), $urandom_range(2000 - h), w, h, random_state() & 12'hf9f);
      wait_done(t);
      cycles($urandom_range(10, 14));
    end
    wait_drained();
    check_counters(1);
    $display("latency: %0d beats, largest latency %0d cycles", latency_beats, max_latency);
    $display("FIGURE quad_latency_cycles %0d", max_latency);
    if (max_latency > 7) fail($sformatf("quad latency %0d cycles exceeds 7", max_latency));
    else if (max_latency != 6) note($sformatf("quad latency %0d cycles, the interface gives 6", max_latency));
  endtask

  // --------------------------------------------------------------------
  // R14, R15: update, then a lookup of that word 0 to 8 cycles later

  // An update that waits in the queue behind updates to another bank must
  // be seen by a lookup 7 cycles after it is accepted. A bank takes an update
  // every second cycle, so seven updates to bank 1 ahead of it keep it queued
  // until about 8 cycles after its acceptance, and bank 0 sees no conflict,
  // so only the hazard can hold the lookup. A ninth update a round moves the
  // waiting one to the next queue entry.
  task automatic queued_visibility();
    clear_cache();
    for (int round = 0; round < 8; round++) begin
      for (int tile = 0; tile < 4; tile++) queue_update(make_update(0, 64, 4 * round, tile, 0, 9000));
    end
    wait_drained();
    for (int round = 0; round < 8; round++) begin
      triangle t;
      stamp_t accept;
      t = quad_triangle(64, 4 * round, 24'h800000, 24'h800000, 24'h800000, make_state(LESS, 1, 1, 0, 0));
      wait_packet_held(t);
      accept = edge_count + 12;
      for (int i = 0; i < 7; i++) begin
        queue_update(make_update(0, 4 + 32 * (i % 4), 4 * (i / 4), i % 4, 0, 16383), accept - 7 + i);
      end
      queue_update(make_update(0, 64, 4 * round, 0, 0, 8000), accept);
      coef_ready_at = accept + 2;
      wait_done(t);
      coef_ready_at = -1;
      if (last_update_cycle != accept) fail($sformatf("update sent at %0d, planned %0d", last_update_cycle, accept));
      if (t.beats[0][34]) fail($sformatf("round %0d: lookup at acceptance + %0d missed an update queued behind bank 1",
                                         round, t.packet_cycle + 5 - accept));
      queue_update(make_update(0, 4, 8, 0, 0, 16383));
      wait_drained();
    end
  endtask

  task automatic test_visibility();
    int functions[4] = '{LESS, LEQUAL, GREATER, GEQUAL};
    int trial;
    bit saw_new[int];
    bit saw_old[int];
    int figure;
    trial = 0;
    coef_ready_percent = 0;
    for (int f = 0; f < 4; f++) begin
      // GREATER would close a pass that LESS opened
      if (f == 2) clear_cache();
      for (int kind = 0; kind < 2; kind++) begin
        for (int d = 0; d <= 8; d++) begin
          int qx;
          int qy;
          int func;
          triangle t;
          stamp_t accept;
          stamp_t transfer;
          int seen_d;
          bit culled;
          logic [63:0] u;
          func = functions[f];
          qx = 4 * (trial % 32);
          qy = 4 * (trial / 32);
          trial++;

          // kind 1 starts from a word that hits and does not cull
          if (kind == 1) begin
            for (int tile = 0; tile < 4; tile++) begin
              if (func == LESS || func == LEQUAL) queue_update(make_update(0, qx, qy, tile, 0, 9000));
              else queue_update(make_update(0, qx, qy, tile, 7000, 16383));
            end
            wait_drained();
          end
          if (func == LESS || func == LEQUAL) u = make_update(0, qx, qy, 0, 0, 8000);
          else u = make_update(0, qx, qy, 0, 8400, 16383);

          t = quad_triangle(qx, qy, 24'h800000, 24'h800000, 24'h800000, make_state(func, 1, 1, 0, 0));
          wait_packet_held(t);
          accept = edge_count + 12;
          queue_update(u, accept);
          coef_ready_at = accept + d - 5;
          wait_done(t);
          coef_ready_at = -1;
          transfer = t.packet_cycle;
          if (last_update_cycle != accept) fail($sformatf("update sent at %0d, planned %0d", last_update_cycle, accept));
          seen_d = int'(transfer + 5 - last_update_cycle);
          culled = !t.beats[t.beats.size() - 1][34];
          if (culled) saw_new[seen_d] = 1;
          else saw_old[seen_d] = 1;
          cycles(4);
        end
      end
    end
    queued_visibility();
    coef_ready_percent = 100;
    figure = 0;
    foreach (saw_old[d]) begin
      if (d + 1 > figure) figure = d + 1;
    end
    foreach (saw_new[d]) $display("visibility: lookup at acceptance + %0d saw the update", d);
    foreach (saw_old[d]) $display("visibility: lookup at acceptance + %0d saw the word before it", d);
    $display("FIGURE update_visibility_cycles %0d", figure);
    if (figure > 6) fail($sformatf("update visibility %0d cycles exceeds 6", figure));
  endtask

  // --------------------------------------------------------------------
  // R2, R10: update bursts, stalls under updates, the whole cache once

  task automatic probe_depths(int qx, int qy);
    int codes[6] = '{300, 5500, 6500, 7500, 8500, 12500};
    triangle t;
    foreach (codes[i]) begin
      t = quad_triangle(qx, qy, codes[i] * 1024 + 512, codes[i] * 1024 + 512, codes[i] * 1024 + 512,
                        make_state(LESS, 1, 1, 0, 0));
    end
    // the minimum shows in the near hint, since GREATER would close the pass
    t = quad_triangle(qx, qy, 600 * 1024, 600 * 1024, 600 * 1024, make_state(LESS, 1, 1, 0, 0));
  endtask

  task automatic walk_row_triangle(int rows, output triangle t);
    t = send_triangle(0, 0, 24'h400000, 16 * 1024, 0, 24'h400000, 0, 16 * 16 * rows * 2, 24'h400000,
                      make_state(LESS, 1, 1, 0, 0));
  endtask

  task automatic test_updates();
    triangle t;
    int quads;
    int probe_codes[4] = '{2500 * 1024 + 512, 3500 * 1024 + 512, 5500 * 1024 + 512, 9500 * 1024 + 512};

    // back-to-back updates to one word, in eight banks and then in one bank
    upd_spacing = 1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int b = 0; b < 8; b++) begin
        int qx;
        int qy;
        qx = (pass == 0) ? 4 * b : 32 * b;
        qy = 8 + 2 * pass;
        qx = owned_qx(qx, qy, 0);
        for (int i = 0; i < 8; i++) begin
          queue_update(make_update(0, qx, qy, i % 4, 100 * i, 12000 - 1000 * i, $urandom_range(16383)));
        end
      end
      wait_drained();
      for (int b = 0; b < 8; b++) begin
        int qx;
        int qy;
        qx = (pass == 0) ? 4 * b : 32 * b;
        qy = 8 + 2 * pass;
        probe_depths(owned_qx(qx, qy, 0), qy);
      end
      wait_drained();
    end

    // write, invalidate and write again, back to back
    for (int b = 0; b < 8; b++) begin
      int qx;
      qx = owned_qx(4 * b, 12, 0);
      queue_update(make_update(0, qx, 12, 0, 0, 4000));
      queue_update(make_update(0, qx, 12, 1, 0, 3000));
      queue_update(make_update(1, qx, 12, b % 4, 0, 0));
      queue_update(make_update(0, qx, 12, 2, 0, 6000));
      queue_update(make_update(0, qx, 12, 3, 0, 5000));
      wait_drained();
      probe_depths(qx, 12);
    end
    wait_drained();

    // bursts aimed at the quads the walker is about to look up (R2)
    bounds_reset();
    for (int burst = 0; burst < 6; burst++) begin
      walk_row_triangle(2, t);
      while (t.packet_cycle == NEVER) @(posedge clk);
      quads = t.quads.size();
      for (int i = 0; i < 24; i++) begin
        int k;
        quad_t q;
        k = (4 + 3 * burst + i / 3) % quads;
        q = t.quads[k];
        if (i % 3 == 2) queue_update(monotone_update(q.qx, q.qy, i % 4), t.packet_cycle + 2 + k - 1 + i / 8);
        else queue_update(monotone_update(owned_qx(q.qx + 4 * (i % 5) + 32, q.qy, 0), q.qy, i % 4),
                          t.packet_cycle + 2 + k - 2 + i / 8);
      end
      tile_ready_percent = (burst % 2) ? 60 : 100;
      wait_done(t);
      wait_drained();
    end
    tile_ready_percent = 100;

    // tile_ready low for 20 cycles under steady updates
    for (int pass = 0; pass < 3; pass++) begin
      walk_row_triangle(4, t);
      while (t.packet_cycle == NEVER) @(posedge clk);
      for (int i = 0; i < 48; i++) begin
        quad_t q;
        q = t.quads[(6 + i) % t.quads.size()];
        queue_update(monotone_update(q.qx, q.qy, i % 4), t.packet_cycle + 4 + 2 * pass);
      end
      wait_cycle(t.packet_cycle + 10 + 3 * pass);
      tile_ready_percent = 0;
      cycles(20);
      tile_ready_percent = 100;
      wait_done(t);
      wait_drained();
    end

    // back-to-back updates to two words of one bank whose index or tag
    // differs in one bit, in both orders
    for (int round = 0; round < 4; round++) begin
      clear_cache();
      for (int b = 0; b < ((round % 2) ? 4 : 8); b++) begin
        int lqx;
        int lqy;
        int lqx2;
        int lqy2;
        int qa;
        int ya;
        int qb;
        int yb;
        lqx = b;
        lqy = 0;
        lqx2 = lqx;
        lqy2 = lqy;
        if (round % 2 == 0) begin
          if (b < 2) lqx2 = lqx ^ (8 << b);
          else lqy2 = lqy ^ (1 << (b - 2));
        end else begin
          if (b < 2) lqx2 = lqx ^ (32 << b);
          else lqy2 = lqy ^ (64 << (b - 2));
        end
        ya = 2 * lqy;
        yb = 2 * lqy2;
        qa = owned_qx(4 * lqx, ya, 0);
        qb = owned_qx(4 * lqx2, yb, 0);
        // earlier contents that a wrong forward from the other word would lose
        queue_update(make_update(0, qa, ya, 2, 0, 2000));
        queue_update(make_update(0, qb, yb, 1, 0, 3000));
        wait_drained();
        if (round < 2) begin
          queue_update(make_update(0, qa, ya, 0, 0, 5000));
          queue_update(make_update(0, qb, yb, 0, 0, 9000));
        end else begin
          queue_update(make_update(0, qb, yb, 0, 0, 9000));
          queue_update(make_update(0, qa, ya, 0, 0, 5000));
        end
        wait_drained();
        foreach (probe_codes[i]) begin
          t = quad_triangle(qa, ya, probe_codes[i], probe_codes[i], probe_codes[i], make_state(LESS, 1, 1, 0, 0));
          t = quad_triangle(qb, yb, probe_codes[i], probe_codes[i], probe_codes[i], make_state(LESS, 1, 1, 0, 0));
        end
        wait_drained();
      end
    end

    // updates held in the queue by a clear must be seen by lookups that
    // follow the clear, before the queue has drained
    bounds_reset();
    clear_cache();
    coef_ready_percent = 0;
    t = send_triangle(0, 16 * 16 * 40, 8000 * 1024, 16 * 1024, 16 * 16 * 40, 8000 * 1024, 0, 16 * 16 * 40 + 16 * 32,
                      8000 * 1024, make_state(LESS, 1, 1, 0, 0));
    wait_packet_held(t);
    write_ok(REG_CLEAR, 1);
    for (int k = 7; k >= 0; k--) queue_update(make_update(0, 4 * k, 40, 0, 0, 7000));
    while (upd_queue.size() > 0) @(posedge clk);
    coef_ready_percent = 100;
    wait_done(t);
    wait_drained();

    // a second walk of the same rows sees every final value
    walk_row_triangle(4, t);
    wait_done(t);
    wait_drained();

    // R10: every owned quad of 2048 x 2048 once, then one walk over all of them
    set_scissor(0, 2047, 0, 2047);
    clear_cache();
    for (int qy = 0; qy < 128; qy++) begin
      for (int qx = 0; qx < 128; qx++) begin
        if (owned(qx, qy, 0)) queue_update(make_update(0, qx, qy, 0, 16000, 16383));
      end
    end
    wait_drained();
    hit_beats = 0;
    t = send_triangle(0, 0, 24'h100000, 16 * 4200, 0, 24'h100000, 0, 16 * 4200, 24'h100000,
                      make_state(LESS, 1, 1, 0, 0));
    wait_done(t, 40000);
    begin
      int near_hits;
      near_hits = 0;
      foreach (t.beats[i]) begin
        if (t.beats[i][42]) near_hits++;
      end
      if (t.quads.size() != 2048 || near_hits != 2048) begin
        fail($sformatf("2048 x 2048 walk: %0d quads, %0d beats with the near hint of a hit, expected 2048 each",
                       t.quads.size(), near_hits));
      end
      $display("updates: 2048 x 2048 walk gave %0d hits in %0d quads", near_hits, t.quads.size());
    end
    set_scissor(0, 8191, 0, 8191);
  endtask

  // --------------------------------------------------------------------
  // R6: extreme depths under every depth function, a pass for each family

  // Variant v lives in quad (4 v, 16), and quad (40, 16) stays fresh
  task automatic depth_words();
    int mins[9] = '{0, 0, 1, 0, 0, 1, 16382, 16383, 16382};
    int maxs[9] = '{0, 1, 1, 16382, 16383, 16383, 16383, 16383, 16382};
    wait_drained();
    clear_cache();
    for (int v = 0; v < 9; v++) begin
      for (int tile = 0; tile < 4; tile++) queue_update(make_update(0, 4 * v, 16, tile, mins[v], maxs[v]));
    end
    wait_drained();
  endtask

  function automatic int depth_family(int func);
    if (func == LESS || func == LEQUAL) return 0;
    if (func == GREATER || func == GEQUAL) return 1;
    if (func == NOTEQUAL || func == ALWAYS) return 2;
    return 3;
  endfunction

  task automatic test_depth();
    int depths[5] = '{0, 24'h3ff, 24'hfffc00, 24'hfffc01, 24'hffffff};
    triangle t;

    // NEVER and EQUAL leave the pass open and go with the LESS family
    for (int family = 0; family < 3; family++) begin
      depth_words();
      for (int d = 0; d < 5; d++) begin
        for (int func = 0; func < 8; func++) begin
          if (depth_family(func) != family && !(family == 0 && depth_family(func) == 3)) continue;
          for (int v = 0; v <= 10; v++) begin
            int z;
            bit depth_test;
            bit hiz_test;
            z = depths[d];
            depth_test = (v != 10) || (func % 2 == 0);
            hiz_test = (v != 10) || (func % 2 == 1);
            t = quad_triangle((v == 9) ? 40 : (v == 10) ? 0 : 4 * v, 16, z, z, z,
                              make_state(func, depth_test, hiz_test, 0, 0));
          end
        end
      end
    end
    wait_drained();

    // sloped planes against words one code either side of each tile's bounds
    for (int n = 0; n < 96; n++) begin
      int qx;
      int qy;
      int func;
      triangle probe;
      // the GREATER half starts a new pass
      if (n == 48) begin
        wait_drained();
        clear_cache();
      end
      qx = 4 * (n % 32);
      qy = 40 + 4 * (n / 32);
      func = (n < 48) ? LESS : GREATER;
      // normal, thin in x and thin in y, the thin ones with saturated gradients
      case (n % 3)
        0: probe = new_triangle(256 * qx + $urandom_range(15), 256 * qy + $urandom_range(15), $urandom_range(24'hffffff),
                                256 * qx + 512 + $urandom_range(200), 256 * qy, $urandom_range(24'hffffff),
                                256 * qx, 256 * qy + 512 + $urandom_range(200), $urandom_range(24'hffffff),
                                make_state(func, 1, 1, 0, 0));
        1: probe = new_triangle(256 * qx + 60, 256 * qy, $urandom_range(24'hffffff),
                                256 * qx + 60 + $urandom_range(1, 40), 256 * qy + 300, $urandom_range(24'hffffff),
                                256 * qx + 60, 256 * qy + 600, $urandom_range(24'hffffff), make_state(func, 1, 1, 0, 0));
        default: probe = new_triangle(256 * qx, 256 * qy + 60, $urandom_range(24'hffffff),
                                      256 * qx + 300, 256 * qy + 60 + $urandom_range(1, 40), $urandom_range(24'hffffff),
                                      256 * qx + 600, 256 * qy + 60, $urandom_range(24'hffffff), make_state(func, 1, 1, 0, 0));
      endcase
      probe.evaluate(cfg, PASS_CLEARED);
      if (probe.quads.size() == 0) continue;
      for (int tile = 0; tile < 4; tile++) begin
        int tmin;
        int tmax;
        int cmin;
        int cmax;
        tmin = probe.quads[0].min_codes[14*tile +: 14];
        tmax = probe.quads[0].max_codes[14*tile +: 14];
        if (func == LESS) begin
          cmax = ($urandom_range(1) && tmin > 0) ? tmin - 1 : tmin;
          cmin = ($urandom_range(1) && tmax < 16383) ? tmax + 1 : tmax;
        end else begin
          cmin = ($urandom_range(1) && tmax < 16383) ? tmax + 1 : tmax;
          cmax = ($urandom_range(1) && tmin > 0) ? tmin - 1 : tmin;
        end
        queue_update(make_update(0, probe.quads[0].qx, probe.quads[0].qy, tile, cmin, cmax));
      end
      wait_drained();
      tri_queue.push_back(probe);
    end
    wait_drained();

    // sloped planes clamped to the vertex range, NOTEQUAL last
    for (int family = 0; family < 3; family++) begin
      if (family < 2) depth_words();
      for (int i = 0; i < 60; i++) begin
        int v;
        int func;
        v = i % 10;
        func = 1 + (i % 6);
        if (depth_family(func) == 3 && family == 0 || depth_family(func) == family) begin
          t = quad_triangle((v >= 9) ? 40 : 4 * v, 16, depths[i % 5], depths[(i / 5) % 5], depths[(i + 2) % 5],
                            make_state(func, 1, 1, 0, 0));
        end
      end
    end
    wait_drained();

    // the same with culling switched off
    write_ok(REG_CONTROL, 0);
    for (int v = 0; v < 10; v++) begin
      t = quad_triangle((v >= 9) ? 40 : 4 * v, 16, 24'hffffff, 24'hffffff, 24'hffffff, make_state(LESS, 1, 1, 0, 0));
      t = quad_triangle((v >= 9) ? 40 : 4 * v, 16, 0, 0, 0, make_state(GREATER, 1, 1, 0, 0));
    end
    wait_drained();
    write_ok(REG_CONTROL, 1);

    pass_directions();
    saturated_bounds();
    boundary_bounds();
    margin_bounds();
    step_bounds();
  endtask

  // Pass direction on one quad whose tiles all hold codes 10000 to 10000.
  // Under LESS 12000 is culled and 5000 is not, under GREATER 7000 is culled.
  localparam int DIRECTION_QX = 8;
  localparam int DIRECTION_QY = 28;

  // Steps of the pass direction test: a probe {0, func, code, culled,
  // depth_test, hiz_test}, or a reopening clear {1 CLEAR, 2 CLUSTER_ID,
  // 3 core reset}, or a CONTROL write {4, hiz_enable}
  localparam int DIRECTION_STEPS = 30;

  task automatic pass_directions();
    int steps[DIRECTION_STEPS][6] = '{
      // A LESS then B GREATER: B turns culling off and is drawn
      '{1, 0, 0, 0, 0, 0},
      '{0, LESS, 5000, 0, 1, 1},
      '{0, GREATER, 7000, 0, 1, 1},
      '{0, GREATER, 7000, 0, 1, 1},
      '{0, LESS, 12000, 0, 1, 1},
      // the first GREATER culls, a LESS after it turns the pass off
      '{1, 0, 0, 0, 0, 0},
      '{0, GREATER, 7000, 1, 1, 1},
      '{0, LESS, 12000, 0, 1, 1},
      '{0, GREATER, 7000, 0, 1, 1},
      // ALWAYS turns it off, and NOTEQUAL after a CLUSTER_ID write
      '{1, 0, 0, 0, 0, 0},
      '{0, LESS, 12000, 1, 1, 1},
      '{0, ALWAYS, 12000, 0, 1, 1},
      '{0, LESS, 12000, 0, 1, 1},
      '{2, 0, 0, 0, 0, 0},
      '{0, GREATER, 7000, 1, 1, 1},
      '{0, NOTEQUAL, 7000, 0, 1, 1},
      '{0, GREATER, 7000, 0, 1, 1},
      // NEVER, EQUAL and a cleared depth_test leave it alone, a cleared
      // hiz_test does not keep a triangle from turning it off
      '{1, 0, 0, 0, 0, 0},
      '{0, LESS, 12000, 1, 1, 1},
      '{0, NEVER_FUNC, 7000, 0, 1, 1},
      '{0, EQUAL, 7000, 0, 1, 1},
      '{0, GREATER, 7000, 0, 0, 1},
      '{0, LESS, 12000, 1, 1, 1},
      '{0, GREATER, 7000, 0, 1, 0},
      '{0, LESS, 12000, 0, 1, 1},
      // a core reset reopens it, and GREATER under hiz_enable 0 still closes it
      '{3, 0, 0, 0, 0, 0},
      '{0, LESS, 12000, 1, 1, 1},
      '{4, 0, 0, 0, 0, 0},
      '{0, GREATER, 7000, 0, 1, 1},
      '{4, 1, 0, 0, 0, 0}
    };
    triangle t;
    wait_drained();
    for (int i = 0; i < DIRECTION_STEPS; i++) begin
      case (steps[i][0])
        0: begin
          t = quad_triangle(DIRECTION_QX, DIRECTION_QY, steps[i][2] * 1024 + 512, steps[i][2] * 1024 + 512,
                            steps[i][2] * 1024 + 512, make_state(steps[i][1], steps[i][4], steps[i][5], 0, 0));
          wait_done(t);
          if (t.beats.size() != 1 || (beat_cover(t.beats[0]) == 0) != steps[i][3]) begin
            fail($sformatf("pass direction step %0d: %s expected %s", i, t.text(), steps[i][3] ? "culled" : "drawn"));
          end
        end
        4: write_ok(REG_CONTROL, steps[i][1]);
        default: begin
          if (steps[i][0] == 1) clear_cache();
          else if (steps[i][0] == 2) set_cluster(0);
          else begin
            core_reset(32);
            after_core_reset();
          end
          for (int tile = 0; tile < 4; tile++) queue_update(make_update(0, DIRECTION_QX, DIRECTION_QY, tile, 10000, 10000));
          wait_drained();
        end
      endcase
    end
    // one more probe after hiz_enable is back: the pass stayed off
    t = quad_triangle(DIRECTION_QX, DIRECTION_QY, 12000 * 1024, 12000 * 1024, 12000 * 1024, make_state(LESS, 1, 1, 0, 0));
    wait_done(t);
    if (beat_cover(t.beats[0]) == 0) fail("pass direction: LESS culled after GREATER with hiz_enable 0");
    clear_cache();
  endtask

  // Thin triangles whose gradient saturates take the whole vertex range on
  // every tile. Pixels near the low vertex lie at 4M, in front of a cached
  // maximum of 8M, in tiles that the clamped plane puts at the far end.
  task automatic saturated_words(int zmin, int zmax);
    for (int qy = 0; qy < 15; qy++) begin
      for (int qx = 0; qx < 15; qx++) begin
        if (owned(qx, qy, 0)) begin
          for (int tile = 0; tile < 4; tile++) queue_update(make_update(0, qx, qy, tile, zmin, zmax));
        end
      end
    end
    wait_drained();
  endtask

  task automatic saturated_probe(triangle t, int qx, int qy, logic [3:0] visible, string what);
    bit found;
    wait_done(t);
    if (!t.saturated) fail($sformatf("%s: the gradients of %s do not saturate", what, t.text()));
    found = 0;
    foreach (t.beats[i]) begin
      if (t.beats[i][8:0] == qx && t.beats[i][17:9] == qy) begin
        found = 1;
        if ((beat_cover(t.beats[i]) & visible) != visible) begin
          fail($sformatf("%s: beat %s culls a tile with visible pixels (%b)", what, beat_text(t.beats[i]), visible));
        end
      end
    end
    if (!found) fail($sformatf("%s: no beat for quad (%0d, %0d)", what, qx, qy));
  endtask

  task automatic saturated_bounds();
    triangle t;
    wait_drained();
    clear_cache();
    saturated_words(0, 8000000 >> 10);
    // dz/dy saturates, then the same transposed so that dz/dx does
    t = send_triangle(16 * 28, 16 * 13, 16000000, 16 * 228, 16 * 113, 16000000, 16 * 128, 16 * 64, 0,
                      make_state(LESS, 1, 1, 0, 0));
    saturated_probe(t, 8, 4, 4'b0011, "dz/dy saturated under LESS");
    t = send_triangle(16 * 13, 16 * 28, 16000000, 16 * 113, 16 * 228, 16000000, 16 * 64, 16 * 128, 0,
                      make_state(LESS, 1, 1, 0, 0));
    saturated_probe(t, 4, 8, 4'b0101, "dz/dx saturated under LESS");

    // GREATER against a cached minimum of 8M, pixels at 12M
    clear_cache();
    saturated_words(8000000 >> 10, 16383);
    t = send_triangle(16 * 28, 16 * 13, 0, 16 * 228, 16 * 113, 0, 16 * 128, 16 * 64, 16000000,
                      make_state(GREATER, 1, 1, 0, 0));
    saturated_probe(t, 8, 4, 4'b0011, "dz/dy saturated under GREATER");
    wait_drained();
    clear_cache();
  endtask

  // Tile bounds on code boundaries. A covered tile whose least or greatest
  // corner depth lies inside the vertex range and within four units of a code
  // boundary gets a word one code away from that bound, so that a bound that
  // moves across the boundary changes the beat. The minimum shows through
  // culling, and the maximum through the near hint of a tile that culling
  // keeps.
  function automatic int boundary_word(triangle t, output logic [13:0] mins[4], output logic [13:0] maxs[4]);
    int probed;
    probed = 0;
    for (int tile = 0; tile < 4; tile++) begin
      int tx;
      int ty;
      wide_t least;
      wide_t greatest;
      int low;
      int high;
      tx = 2 * t.quads[0].qx + (tile & 1);
      ty = 2 * t.quads[0].qy + (tile >> 1);
      for (int c = 0; c < 4; c++) begin
        wide_t d;
        d = t.depth_at(128 * tx + ((c & 1) ? 120 : 8), 128 * ty + ((c >> 1) ? 120 : 8));
        if (c == 0 || d < least) least = d;
        if (c == 0 || d > greatest) greatest = d;
      end
      low = int'(least[9:0]);
      high = int'(greatest[9:0]);
      mins[tile] = 0;
      maxs[tile] = 14'h3fff;
      if (!t.quads[0].edge_cover[tile]) continue;
      if (least >= t.z_lo + 4 && least <= t.z_hi - 4 && (low < 4 || low >= 1020)) begin
        maxs[tile] = (low < 4) ? least[23:10] - 1 : least[23:10];
        probed++;
      end else if (greatest >= t.z_lo + 4 && greatest <= t.z_hi - 4 && (high < 4 || high >= 1020)) begin
        mins[tile] = (high < 4) ? greatest[23:10] : greatest[23:10] + 1;
        probed++;
      end
    end
    return probed;
  endfunction

  task automatic boundary_bounds();
    int probes;
    int tiles;
    wait_drained();
    clear_cache();
    probes = 0;
    tiles = 0;
    for (int batch = 0; batch < 8; batch++) begin
      triangle chosen[$];
      for (int k = 0; k < 64; k++) begin
        int qx;
        int qy;
        qy = 2 * (k / 8) + 20;
        qx = owned_qx(4 * (k % 8), qy, 0);
        for (int tries = 0; tries < 2000; tries++) begin
          triangle probe;
          logic [13:0] mins[4];
          logic [13:0] maxs[4];
          int probed;
          probe = new_triangle(256 * qx + $urandom_range(255), 256 * qy + $urandom_range(255), $urandom_range(24'hffffff),
                               256 * qx + $urandom_range(255), 256 * qy + $urandom_range(255), $urandom_range(24'hffffff),
                               256 * qx + $urandom_range(255), 256 * qy + $urandom_range(255), $urandom_range(24'hffffff),
                               make_state(LESS, 1, 1, 0, 0));
          probe.evaluate(cfg, PASS_CLEARED);
          if (probe.drop != DROP_NONE || probe.saturated || probe.quads.size() != 1) continue;
          probed = boundary_word(probe, mins, maxs);
          if (probed == 0) continue;
          for (int tile = 0; tile < 4; tile++) queue_update(make_update(0, qx, qy, tile, mins[tile], maxs[tile]));
          chosen.push_back(probe);
          tiles += probed;
          break;
        end
      end
      wait_drained();
      foreach (chosen[i]) tri_queue.push_back(chosen[i]);
      probes += chosen.size();
      wait_drained();
    end
    $display("depth: %0d probes with %0d tile bounds on a code boundary", probes, tiles);
    clear_cache();
  endtask

  // Tile bounds past the vertex depth range. Each triangle has an inside
  // sample whose plane depth (Zq >>> 12) lies outside the vertex range, in a
  // tile whose cached bound admits that depth under the triangle's function,
  // so the tile must stay covered. Clamping to the vertex range itself moves
  // the bound across a code boundary and culls the tile. The last three move
  // every depth by one or two, off the code boundary.
  localparam int MARGIN_CASES = 8;

  // {depth_func, x0, y0, z0, x1, y1, z1, x2, y2, z2, qx, qy, tile, cached
  // code, pixel x, pixel y, sample depth, dzdx, dzdy, tile code}
  int margin_case[MARGIN_CASES][20] = '{
    '{LEQUAL, 3090, 3100, 7092224, 5491, 2414, 7092224, 5239, 5350, 8625038,
      18, 10, 0, 6925, 295, 164, 7092223, 626337, 2192181, 6925},
    '{LESS, 2368, 4720, 11226112, 54995, 4767, 11226112, 1858, 6471, 12907890,
      114, 18, 2, 10962, 1827, 296, 11226110, -3513, 3933051, 10962},
    '{LEQUAL, 2368, 4720, 11226112, 54995, 4767, 11226112, 1858, 6471, 12907890,
      114, 18, 2, 10962, 1827, 296, 11226110, -3513, 3933051, 10962},
    '{GREATER, 848, 3792, 4677631, 44396, 4265, 4677631, 296, 6270, 4611993,
      132, 16, 1, 4568, 2124, 259, 4677634, 1176, -108234, 4568},
    '{GEQUAL, 848, 3792, 4677631, 44396, 4265, 4677631, 296, 6270, 4611993,
      132, 16, 1, 4568, 2124, 259, 4677634, 1176, -108234, 4568},
    '{LEQUAL, 2368, 4720, 11226113, 54995, 4767, 11226113, 1858, 6471, 12907891,
      114, 18, 2, 10962, 1827, 296, 11226111, -3513, 3933051, 10962},
    '{GREATER, 848, 3792, 4677630, 44396, 4265, 4677630, 296, 6270, 4611992,
      132, 16, 1, 4568, 2124, 259, 4677633, 1176, -108234, 4568},
    '{GEQUAL, 848, 3792, 4677629, 44396, 4265, 4677629, 296, 6270, 4611991,
      132, 16, 1, 4568, 2124, 259, 4677632, 1176, -108234, 4568}
  };

  task automatic margin_bounds();
    for (int i = 0; i < MARGIN_CASES; i++) begin
      int c[20];
      int func;
      int qx;
      int qy;
      int tile;
      int sx;
      int sy;
      int k;
      bit less_family;
      bit admitted;
      bit found;
      int allowed;
      triangle t;
      c = margin_case[i];
      func = c[0];
      qx = c[10];
      qy = c[11];
      tile = c[12];
      sx = 16 * c[14] + 8;
      sy = 16 * c[15] + 8;
      less_family = (func == LESS || func == LEQUAL);

      // The first case starts from the clear after a core reset, the others
      // from a CLEAR. Either one opens the pass and empties the cache.
      wait_drained();
      if (i == 0) begin
        core_reset(32);
        after_core_reset();
      end else begin
        clear_cache();
      end
      queue_update(make_update(0, qx, qy, tile, c[13], c[13]));
      wait_drained();

      t = send_triangle(c[1], c[2], c[3], c[4], c[5], c[6], c[7], c[8], c[9], make_state(func, 1, 1, 0, 0));
      wait_done(t);

      // The case itself, as the contract gives it
      if ($signed(t.packet[191:160]) != c[17] || $signed(t.packet[223:192]) != c[18]
          || t.packet[237:224] != t.z_lo[23:10] || t.drop != DROP_NONE || t.saturated) begin
        fail($sformatf("margin case %0d: %s no longer has dzdx %0d and dzdy %0d", i, t.text(), c[17], c[18]));
      end
      for (int e = 0; e < 3; e++) begin
        if (!t.passes(e, sx, sy)) fail($sformatf("margin case %0d: sample (%0d, %0d) fails edge %0d", i, sx, sy, e));
      end
      if (t.depth_at(sx, sy) != c[16]) begin
        fail($sformatf("margin case %0d: depth %0d at (%0d, %0d), expected %0d", i, t.depth_at(sx, sy), sx, sy, c[16]));
      end
      if (less_family ? (c[16] >= t.z_lo) : (c[16] <= t.z_hi)) begin
        fail($sformatf("margin case %0d: sample depth %0d inside the vertex range", i, c[16]));
      end
      allowed = less_family ? 1024 * c[13] + 1023 : 1024 * c[13];
      case (func)
        LESS: admitted = c[16] < allowed;
        LEQUAL: admitted = c[16] <= allowed;
        GREATER: admitted = c[16] > allowed;
        default: admitted = c[16] >= allowed;
      endcase
      if (!admitted) fail($sformatf("margin case %0d: depth %0d does not pass against code %0d", i, c[16], c[13]));
      if (less_family ? (t.z_lo[23:10] <= c[13]) : (t.z_hi[23:10] >= c[13])) begin
        fail($sformatf("margin case %0d: the vertex range alone would not cull against code %0d", i, c[13]));
      end

      // Tile code in the model
      k = -1;
      foreach (t.quads[j]) begin
        if (t.quads[j].qx == qx && t.quads[j].qy == qy) k = j;
      end
      if (k < 0) begin
        fail($sformatf("margin case %0d: quad (%0d, %0d) is not walked", i, qx, qy));
      end else if ((less_family ? t.quads[k].min_codes[14*tile +: 14] : t.quads[k].max_codes[14*tile +: 14]) != c[19]) begin
        fail($sformatf("margin case %0d: model tile code %0d, expected %0d", i,
                       less_family ? t.quads[k].min_codes[14*tile +: 14] : t.quads[k].max_codes[14*tile +: 14], c[19]));
      end

      // The block's beat keeps the tile
      found = 0;
      foreach (t.beats[j]) begin
        if (t.beats[j][8:0] == qx && t.beats[j][17:9] == qy) begin
          logic [3:0] kept;
          found = 1;
          kept = beat_cover(t.beats[j]);
          if (!kept[tile]) begin
            fail($sformatf("margin case %0d: beat %s culls tile %0d, whose sample (%0d, %0d) at depth %0d passes against code %0d",
                           i, beat_text(t.beats[j]), tile, sx, sy, c[16], c[13]));
          end
        end
      end
      if (!found) fail($sformatf("margin case %0d: no beat for quad (%0d, %0d) of %s", i, qx, qy, t.text()));
    end
    wait_drained();
    clear_cache();
  endtask

  // Clamp steps decided by one vertex. The three vertex depths of each
  // triangle share one code, and only the greatest (or least) of them widens
  // the clamp into the next code up (or down), so setup must pick exactly that
  // vertex. Each of setup's four compares meets that vertex in both orders
  // against a middle depth 100 to 500 away, chosen so that a fault in bit 7, 8
  // or 9 of either operand flips the compare. The rows alternate between codes
  // 5000 and 11383, whose bits are complements, so that a fault in a code bit
  // flips some compare as well. A tiny triangle in tile 0 of its quad puts the
  // plane far past both ends of the vertex range at the tile corners, so the
  // tile takes the clamp codes.
  // The tile's cached code is one past the vertex code, which culls the tile
  // unless its bound steps.
  localparam int STEP_CASES = 24;

  // {depth_func, z0, z1, z2, cached code}
  int step_case[STEP_CASES][5] = '{
    // maximum, z0 above z1
    '{GREATER, 5120900, 5120800, 5120300, 5001},
    '{GREATER, 11657092, 11656892, 11656492, 11384},
    '{GREATER, 5120900, 5120500, 5120300, 5001},
    // maximum, z1 above z0
    '{GREATER, 11656992, 11657092, 11656492, 11384},
    '{GREATER, 5120700, 5120900, 5120300, 5001},
    '{GREATER, 11656692, 11657092, 11656492, 11384},
    // maximum, z0 above z2
    '{GREATER, 5120900, 5120300, 5120800, 5001},
    '{GREATER, 11657092, 11656492, 11656892, 11384},
    '{GREATER, 5120900, 5120300, 5120500, 5001},
    // maximum, z2 above z0 and z1
    '{GREATER, 11656992, 11656492, 11657092, 11384},
    '{GREATER, 5120700, 5120300, 5120900, 5001},
    '{GREATER, 11656692, 11656492, 11657092, 11384},
    // minimum, z0 below z1
    '{LESS, 5120100, 5120200, 5121000, 4999},
    '{LESS, 11656292, 11656492, 11657192, 11382},
    '{LESS, 5120100, 5120600, 5121000, 4999},
    // minimum, z1 below z0
    '{LESS, 11656392, 11656292, 11657192, 11382},
    '{LESS, 5120300, 5120100, 5121000, 4999},
    '{LESS, 11656792, 11656292, 11657192, 11382},
    // minimum, z0 below z2
    '{LESS, 5120100, 5121000, 5120200, 4999},
    '{LESS, 11656292, 11657192, 11656492, 11382},
    '{LESS, 5120100, 5121000, 5120600, 4999},
    // minimum, z2 below z0 and z1
    '{LESS, 11656392, 11657192, 11656292, 11382},
    '{LESS, 5120300, 5121000, 5120100, 4999},
    '{LESS, 11656792, 11657192, 11656292, 11382}
  };

  task automatic step_bounds();
    // the GREATER half, then the LESS half, each in its own pass
    for (int half = 0; half < 2; half++) begin
      triangle sent[$];
      int quad_x[12];
      int quad_y[12];
      wait_drained();
      clear_cache();
      for (int j = 0; j < 12; j++) begin
        quad_y[j] = 24 + 2 * j;
        quad_x[j] = owned_qx(20, quad_y[j], 0);
        queue_update(make_update(0, quad_x[j], quad_y[j], 0, step_case[12 * half + j][4], step_case[12 * half + j][4]));
      end
      wait_drained();

      // right triangle of 2 x 2 pixels around a sample near the middle of tile 0
      for (int j = 0; j < 12; j++) begin
        int c[5];
        int x;
        int y;
        c = step_case[12 * half + j];
        x = 256 * quad_x[j] + 56;
        y = 256 * quad_y[j] + 56;
        sent.push_back(send_triangle(x - 16, y - 16, c[1], x + 16, y - 16, c[2], x, y + 16, c[3],
                                     make_state(c[0], 1, 1, 0, 0)));
      end
      wait_drained();

      foreach (sent[j]) begin
        int i;
        int cached;
        bit upward;
        wide_t middle;
        wide_t bound;
        int code;
        int tile_code;
        bit found;
        triangle t;
        i = 12 * half + j;
        t = sent[j];
        cached = step_case[i][4];
        upward = (step_case[i][0] == GREATER);
        code = int'(t.z_lo[23:10]);

        // The case itself, as the contract gives it
        if (t.drop != DROP_NONE || t.saturated || t.z_hi[23:10] != code) begin
          fail($sformatf("step case %0d: %s is dropped, saturated or spans two codes", i, t.text()));
        end
        middle = t.z[0] + t.z[1] + t.z[2] - t.z_lo - t.z_hi;
        bound = upward ? t.z_hi : t.z_lo;
        if (bound[9:7] != (upward ? 3'd7 : 3'd0) || middle[9:7] == (upward ? 3'd7 : 3'd0)) begin
          fail($sformatf("step case %0d: bits 9:7 of %0d and %0d do not step only the %s", i, bound, middle,
                         upward ? "maximum" : "minimum"));
        end
        if (cached != (upward ? code + 1 : code - 1)) begin
          fail($sformatf("step case %0d: cached code %0d is not next to vertex code %0d", i, cached, code));
        end

        // Tile code in the model
        if (t.quads.size() != 1 || t.quads[0].qx != quad_x[j] || t.quads[0].qy != quad_y[j] || !t.quads[0].edge_cover[0]) begin
          fail($sformatf("step case %0d: %s does not cover tile 0 of quad (%0d, %0d) alone", i, t.text(), quad_x[j], quad_y[j]));
        end else begin
          tile_code = upward ? t.quads[0].max_codes[13:0] : t.quads[0].min_codes[13:0];
          if (tile_code != cached) fail($sformatf("step case %0d: model tile code %0d, expected %0d", i, tile_code, cached));
        end

        // The block's beat keeps the tile
        found = 0;
        foreach (t.beats[k]) begin
          if (t.beats[k][8:0] == quad_x[j] && t.beats[k][17:9] == quad_y[j]) begin
            logic [3:0] kept;
            found = 1;
            kept = beat_cover(t.beats[k]);
            if (!kept[0]) begin
              fail($sformatf("step case %0d: beat %s culls tile 0, whose %s code %0d meets cached code %0d", i,
                             beat_text(t.beats[k]), upward ? "maximum" : "minimum", cached, cached));
            end
          end
        end
        if (!found) fail($sformatf("step case %0d: no beat for quad (%0d, %0d) of %s", i, quad_x[j], quad_y[j], t.text()));
      end
    end
    wait_drained();
    clear_cache();
  endtask

  // --------------------------------------------------------------------
  // Setup corners: top-left ties, drops, guard band, gradients, scissor,
  // every cluster

  function automatic int lattice(int tile);
    return 128 * tile + ($urandom_range(1) ? 8 : 120);
  endfunction

  // Gradients whose exact product N R lies within 512 of a rounding
  // boundary, so that its lowest bits decide the rounding. Tiny triangles
  // around one sample keep the step small, and the depths of vertices 1
  // and 2 are searched for with the vertices fixed.
  function automatic bit near_tie(wide_t normal, wide_t reciprocal, int n);
    wide_t step;
    wide_t rest;
    step = wide_t'(1) <<< (n + 11);
    rest = (normal * reciprocal + (wide_t'(1) <<< (n + 10))) & (step - 1);
    return rest < 512 || rest >= step - 512;
  endfunction

  task automatic rounding_ties();
    int ties;
    triangle t;
    ties = 0;
    for (int i = 0; i < 240; i++) begin
      int qx;
      int qy;
      int sx;
      int sy;
      int x[3];
      int y[3];
      int z[3];
      triangle shape;
      wide_t a;
      int n;
      bit found;
      qy = 2 * $urandom_range(60);
      qx = owned_qx(4 * $urandom_range(60), qy, 0);
      sx = 16 * (16 * qx + $urandom_range(1, 14)) + 8;
      sy = 16 * (16 * qy + $urandom_range(1, 14)) + 8;
      x[0] = sx - $urandom_range(12);
      x[1] = sx + $urandom_range(12);
      x[2] = sx + $urandom_range(24) - 12;
      y[0] = sy + $urandom_range(24) - 12;
      y[1] = sy - $urandom_range(12);
      y[2] = sy + $urandom_range(12);
      shape = new_triangle(x[0], y[0], 0, x[1], y[1], 0, x[2], y[2], 0, 12'h000);
      shape.evaluate(cfg, PASS_CLEARED);
      if (shape.drop != DROP_NONE) continue;
      a = (shape.area2 < 0) ? -shape.area2 : shape.area2;
      n = 0;
      while ((wide_t'(1) <<< n) <= a) n++;

      // depths in canonical order, vertex 0 first
      found = 0;
      for (int k = 0; k < 20000 && !found; k++) begin
        wide_t du;
        wide_t dv;
        wide_t nx;
        wide_t ny;
        z[0] = $urandom_range(24'hfeffff, 24'h010000);
        du = $urandom_range(8192) - 4096;
        dv = $urandom_range(8192) - 4096;
        nx = du * (shape.y[2] - shape.y[0]) - dv * (shape.y[1] - shape.y[0]);
        ny = (shape.x[1] - shape.x[0]) * dv - (shape.x[2] - shape.x[0]) * du;
        if (near_tie(nx, shape.reciprocal, n) || near_tie(ny, shape.reciprocal, n)) begin
          found = 1;
          z[1] = z[0] + int'((shape.area2 < 0) ? dv : du);
          z[2] = z[0] + int'((shape.area2 < 0) ? du : dv);
        end
      end
      if (!found) continue;
      ties++;
      t = send_triangle(x[0], y[0], z[0], x[1], y[1], z[1], x[2], y[2], z[2],
                        make_state($urandom_range(7), 0, $urandom_range(1), 0, $urandom_range(1), $urandom_range(15)));
    end
    wait_drained();
    $display("edges: %0d triangles with a gradient within 512 of a rounding boundary", ties);
  endtask

  task automatic test_edges();
    triangle t;
    logic [11:0] state;

    // top-left ties: vertices on tile sample corners, both windings
    for (int i = 0; i < 120; i++) begin
      int ox;
      int oy;
      ox = 8 * $urandom_range(60);
      oy = 8 * $urandom_range(60);
      t = send_triangle(lattice(ox + $urandom_range(4)), lattice(oy + $urandom_range(4)), random_z(),
                        lattice(ox + $urandom_range(4)), lattice(oy + $urandom_range(4)), random_z(),
                        lattice(ox + $urandom_range(4)), lattice(oy + $urandom_range(4)), random_z(),
                        make_state($urandom_range(7), 1, 1, 0, 0, $urandom_range(15)));
    end

    // axis-aligned right triangles in every orientation, legs on sample lines
    for (int corner = 0; corner < 4; corner++) begin
      for (int winding = 0; winding < 2; winding++) begin
        for (int size = 1; size <= 3; size++) begin
          int cx;
          int cy;
          int sx;
          int sy;
          cx = 128 * (20 + 8 * corner) + 8;
          cy = 128 * (10 + 8 * size) + 120;
          sx = (corner & 1) ? -128 * 2 * size : 128 * 2 * size;
          sy = (corner & 2) ? -128 * 2 * size : 128 * 2 * size;
          if (winding) t = send_triangle(cx, cy, 1000, cx + sx, cy, 2000, cx, cy + sy, 3000, 12'h000);
          else t = send_triangle(cx, cy, 1000, cx, cy + sy, 3000, cx + sx, cy, 2000, 12'h000);
        end
      end
    end

    // 45-degree edges through sample corners
    for (int i = 0; i < 16; i++) begin
      int b;
      b = 128 * (4 * i) + 8;
      t = send_triangle(b, 2048 + 8, 500, b + 112 * 3, 2048 + 8 + 112 * 3, 600, b - 112 * 2, 2048 + 8 + 112 * 2, 700,
                        make_state(LEQUAL, 1, 1, 0, i % 2));
    end

    // degenerate
    t = send_triangle(100, 100, 0, 100, 100, 0, 100, 100, 0, 12'h000);
    t = send_triangle(100, 100, 0, 900, 100, 0, 500, 100, 0, 12'h000);
    t = send_triangle(100, 100, 0, 900, 900, 7, 500, 500, 9, 12'h000);
    t = send_triangle(100, 100, 0, 100, 100, 0, 900, 900, 0, 12'h000);
    t = send_triangle(-131072, -131072, 0, 131070, 131070, 0, 0, 0, 0, 12'h000);

    // face culling, every mode and winding
    for (int mode = 0; mode < 4; mode++) begin
      for (int negative = 0; negative < 2; negative++) begin
        t = send_triangle(3000, 3000, 4000, 5000, 3100, 5000, 3500, 5200, 6000, make_state(LESS, 1, 1, mode, negative));
        t = send_triangle(3000, 3000, 4000, 3500, 5200, 6000, 5000, 3100, 5000, make_state(LESS, 1, 1, mode, negative));
      end
    end

    // tiny triangles, with and without a sample inside
    for (int i = 0; i < 40; i++) begin
      int x;
      int y;
      x = 16 * $urandom_range(64, 900) + $urandom_range(15);
      y = 16 * $urandom_range(64, 900) + $urandom_range(15);
      t = send_triangle(x, y, random_z(), x + $urandom_range(12), y + $urandom_range(3), random_z(),
                        x + $urandom_range(3), y + $urandom_range(12), random_z(), random_state());
    end

    // saturating gradients
    for (int i = 0; i < 8; i++) begin
      int x;
      int y;
      int high;
      x = 16 * 64 * (i + 1) + 8;
      y = 16 * 32;
      high = (i % 2) ? 0 : 24'hffffff;
      if (i < 4) t = send_triangle(x, y, 24'hffffff - high, x + 1 + i, y + 16 * 50, high, x, y + 16 * 100, 24'hffffff - high, 12'h009);
      else t = send_triangle(y, x, 24'hffffff - high, y + 16 * 50, x + 1 + i, high, y + 16 * 100, x, 24'hffffff - high, 12'h009);
    end
    wait_drained();

    rounding_ties();

    // power-of-two areas
    for (int i = 4; i <= 9; i++) begin
      for (int j = 4; j <= 9; j += 5) begin
        t = send_triangle(4096, 4096, 100, 4096 + (1 << i), 4096, 70000, 4096, 4096 + (1 << j), 3000000, 12'h019);
        t = send_triangle(8192, 4096, 1 << 20, 8192 + (1 << j), 4096 + (1 << i), 0, 8192 - (1 << i), 4096 + (1 << j),
                          24'hfff000, 12'h01b);
      end
    end

    // full-range operands through the setup multipliers, in a small scissor
    set_scissor(1000, 1063, 1000, 1063);
    for (int i = 0; i < 1500; i++) begin
      int v[6];
      for (int j = 0; j < 6; j++) begin
        case ($urandom_range(3))
          0: v[j] = $urandom_range(262143) - 131072;
          1: v[j] = 16 * 1032 + $urandom_range(1 << $urandom_range(4, 17)) - (1 << $urandom_range(3, 16));
          default: v[j] = 16 * 1032 + $urandom_range(4000) - 2000;
        endcase
        if (v[j] > 131071) v[j] = 131071;
        if (v[j] < -131072) v[j] = -131072;
      end
      t = send_triangle(v[0], v[1], $urandom_range(24'hffffff), v[2], v[3], $urandom_range(24'hffffff), v[4], v[5],
                        $urandom_range(24'hffffff), make_state($urandom_range(7), $urandom_range(1), $urandom_range(1), 0,
                                                               $urandom_range(1), $urandom_range(15)));
    end
    wait_drained();

    // huge guard-band triangles inside a small scissor
    set_scissor(512, 767, 256, 511);
    t = send_triangle(-131072, -131072, 0, 131071, -131072, 24'hffffff, -131072, 131071, 24'h800000, 12'h019);
    t = send_triangle(131071, 131071, 12, -131072, 131071, 24'hfffff0, 131071, -131072, 24'h7fffff, 12'h01c);
    t = send_triangle(-131072, 8000, 1 << 23, 131071, 8100, 1 << 22, 12000, 131071, 1 << 21, 12'h019);
    t = send_triangle(-100000, -131072, 500, 130000, 120000, 600, -131072, 131071, 24'hffffff, 12'h01e);
    t = send_triangle(9000, 5000, 0, 9001, 131071, 24'hffffff, 8999, -131072, 0, 12'h019);
    wait_drained();

    // scissor windows, empty ones too
    for (int w = 0; w < 6; w++) begin
      int x0;
      int y0;
      x0 = $urandom_range(700);
      y0 = $urandom_range(700);
      if (w == 5) set_scissor(400, 300, 0, 8191);
      else set_scissor(x0, x0 + $urandom_range(200), y0, y0 + $urandom_range(200));
      for (int i = 0; i < 10; i++) begin
        int bw;
        int bh;
        bw = $urandom_range(1, 200);
        bh = $urandom_range(1, 200);
        t = box_triangle($urandom_range(900), $urandom_range(900), bw, bh, random_state());
      end
      wait_drained();
    end
    set_scissor(0, 8191, 0, 8191);

    // every cluster ID, with owned, foreign and reserved updates
    for (int cid = 1; cid <= 8; cid++) begin
      set_cluster(cid % 8);
      for (int i = 0; i < 24; i++) begin
        int qx;
        int qy;
        qx = $urandom_range(40);
        qy = $urandom_range(20);
        if (i % 4 == 3) queue_update(make_update(2 + (i % 2), qx, qy, 0, 0, 0));
        else queue_update(make_update(0, qx, qy, i % 4, 0, 3000 + $urandom_range(1000)));
      end
      wait_drained();
      for (int i = 0; i < 16; i++) begin
        int bw;
        int bh;
        bw = $urandom_range(8, 200);
        bh = $urandom_range(8, 200);
        t = box_triangle($urandom_range(500), $urandom_range(250), bw, bh, make_state(LESS, 1, 1, 0, 0, i));
      end
      wait_drained();
      check_counters();
    end
  endtask

  // --------------------------------------------------------------------
  // Registers, counters, PSLVERR, cluster ID while busy (R7), clear
  // against updates (R5)

  task automatic test_apb();
    logic [31:0] data;
    logic [31:0] status;
    bit error;
    triangle t;
    triangle first;
    logic [11:0] unmapped[12] = '{12'h01c, 12'h024, 12'h028, 12'h02c, 12'h030, 12'h03c, 12'h060, 12'h07c,
                                  12'h080, 12'h400, 12'h800, 12'hffc};

    // reset values
    check_config();
    expect_read(REG_CLEAR, 0, "CLEAR");
    expect_read(REG_STATUS, 32'h2, "STATUS");
    expect_read(REG_COUNTER_CLEAR, 0, "COUNTER_CLEAR");
    check_counters();

    // masks, byte-lane bits of the address ignored
    write_ok(REG_CONTROL, 32'hffff_fffe);
    check_config();
    write_ok(REG_CONTROL, 32'hffff_ffff);
    expect_read(REG_CONTROL | 12'h003, 32'h1, "CONTROL at offset 3");
    write_ok(REG_SCISSOR_X, 32'hffff_ffff);
    write_ok(REG_SCISSOR_Y | 12'h002, 32'ha5a5_a5a5);
    check_config();
    set_scissor(0, 8191, 0, 8191);
    write_ok(REG_CLEAR, 32'hffff_fffe);
    read_status(status);
    if (status[0]) fail("a CLEAR write of 0 to bit 0 started a clear");
    set_cluster(32'hffff_fffd & 7);
    check_config();
    write_ok(REG_CLUSTER_ID, 32'hffff_fffd);
    read_status(status);
    wait_clear_done();
    check_config();
    set_cluster(0);

    // unmapped addresses read 0 with PSLVERR, writes change nothing
    foreach (unmapped[i]) begin
      expect_error(0, unmapped[i], 0);
      expect_error(1, unmapped[i], 32'hffff_ffff);
    end
    check_config();

    // read-only registers ignore writes
    write_ok(REG_ID, 0);
    write_ok(REG_STATUS, 32'hffff_ffff);
    write_ok(REG_TRI_IN, 32'h1234);
    write_ok(REG_UPD_DROPPED, 32'h1234);
    check_config();
    check_counters();

    // traffic for the counters: drops, culling, foreign and reserved updates
    for (int i = 0; i < 40; i++) begin
      int qy;
      qy = 2 * $urandom_range(30);
      queue_update(monotone_update(owned_qx($urandom_range(60), qy, 0), qy, $urandom_range(3)));
    end
    for (int i = 0; i < 8; i++) queue_update(make_update(0, 1 + 4 * i, 0, 0, 0, 0));
    for (int i = 0; i < 4; i++) queue_update(make_update(2 + (i % 2), 0, 0, 0, 0, 0));
    for (int i = 0; i < 60; i++) begin
      int w;
      int h;
      w = $urandom_range(1, 120);
      h = $urandom_range(1, 120);
      t = box_triangle($urandom_range(900), $urandom_range(900), w, h, random_state());
    end
    wait_drained();
    check_counters();
    write_ok(REG_COUNTER_CLEAR, 0);
    check_counters();
    write_ok(REG_COUNTER_CLEAR, 1);
    check_counters(1);

    // hiz_enable, with triangles queued across the writes, in a fresh pass
    clear_cache();
    for (int tile = 0; tile < 4; tile++) queue_update(make_update(0, 8, 20, tile, 0, 50));
    wait_drained();
    for (int i = 0; i < 3; i++) t = quad_triangle(8, 20, 24'h400000, 24'h400000, 24'h400000, make_state(LESS, 1, 1, 0, 0));
    write_ok(REG_CONTROL, 0);
    for (int i = 0; i < 3; i++) t = quad_triangle(8, 20, 24'h400000, 24'h400000, 24'h400000, make_state(LESS, 1, 1, 0, 0));
    write_ok(REG_CONTROL, 1);
    for (int i = 0; i < 3; i++) t = quad_triangle(8, 20, 24'h400000, 24'h400000, 24'h400000, make_state(LESS, 1, 1, 0, 0));
    wait_drained();

    // R7: CLUSTER_ID refused while busy, taken when idle, then a clear
    coef_ready_percent = 0;
    first = quad_triangle(8, 20, 24'h400000, 24'h400000, 24'h400000, make_state(LESS, 1, 1, 0, 0));
    t = quad_triangle(12, 20, 24'h400000, 24'h400000, 24'h400000, make_state(LESS, 1, 1, 0, 0));
    wait_packet_held(first);
    while (tri_queue.size() > 0 || tri_holding) @(posedge clk);
    read_status(status);
    if (status[1]) fail("STATUS idle with a packet waiting at the coefficient port");
    apb_write(REG_CLUSTER_ID, 3, error);
    if (!error) fail("CLUSTER_ID write accepted while the block was busy");
    expect_read(REG_CLUSTER_ID, 0, "CLUSTER_ID after a refused write");
    coef_ready_percent = 100;
    wait_idle();
    apb_write(REG_CLUSTER_ID, 3, error);
    if (error) fail("CLUSTER_ID write refused while idle");
    read_status(status);
    wait_clear_done();
    expect_read(REG_CLUSTER_ID, 3, "CLUSTER_ID");
    for (int i = 0; i < 12; i++) begin
      t = box_triangle($urandom_range(400), $urandom_range(400), $urandom_range(16, 120), $urandom_range(16, 120),
                       make_state(LESS, 1, 1, 0, 0));
      queue_update(make_update(0, $urandom_range(30), $urandom_range(30), $urandom_range(3), 0, 2000));
    end
    wait_drained();
    set_cluster(0);
    t = quad_triangle(8, 20, 24'h400000, 24'h400000, 24'h400000, make_state(LESS, 1, 1, 0, 0));
    wait_drained();

    // a CLEAR write while a clear runs has no further effect, and a clear
    // makes the block busy for CLUSTER_ID
    begin
      stamp_t first;
      triangle closing[2];
      write_ok(REG_CLEAR, 1);
      first = apb_start_cycle;
      apb_write(REG_CLUSTER_ID, 2, error);
      if (!error) fail("CLUSTER_ID write accepted while a clear ran");

      // LESS then GREATER turn the new pass off. The input buffer takes both
      // while the clear holds the rest, between the accesses, so neither may
      // fall on the old side of a clear.
      closing[0] = quad_triangle(16, 24, 24'h400000, 24'h400000, 24'h400000, make_state(LESS, 1, 1, 0, 0));
      closing[1] = quad_triangle(20, 24, 24'h400000, 24'h400000, 24'h400000, make_state(GREATER, 1, 1, 0, 0));
      while (!closing[1].evaluated) @(posedge clk);
      read_status(status);
      if (!status[0]) fail("clear over before the second CLEAR write, which then tests nothing");
      wait_cycle(first + 100);
      write_ok(REG_CLEAR, 1);
      expect_read(REG_CLEAR, 1, "CLEAR while a clear runs");
      wait_cycle(first + 330);
      read_status(status);
      wait_clear_done();
      expect_read(REG_CLUSTER_ID, 0, "CLUSTER_ID after a refused write");

      // The pass stays off, so a LESS probe at code 12000 over cached
      // maxima of 10000 is drawn; a reopened pass would cull it.
      wait_drained();
      for (int tile = 0; tile < 4; tile++) queue_update(make_update(0, 16, 20, tile, 10000, 10000));
      wait_drained();
      t = quad_triangle(16, 20, 12000 * 1024, 12000 * 1024, 12000 * 1024, make_state(LESS, 1, 1, 0, 0));
      wait_done(t);
      if (t.beats.size() != 1 || beat_cover(t.beats[0]) != 4'b1111) begin
        fail($sformatf("a CLEAR write during a clear reopened the pass direction: %s culled", t.text()));
      end
    end

    // R5: the clear request moved across an update's read and write. Each
    // bank gets an update at its own offset from the start of the CLEAR
    // access, and a triangle then probes every word.
    bounds_reset();
    for (int base_offset = -30; base_offset <= 30; base_offset += 6) begin
      stamp_t start;
      stamp_t clear_start;
      for (int b = 0; b < 8; b++) queue_update(make_update(0, 4 * b, 24, 0, 0, 100));
      wait_drained();
      @(negedge apb_pclk);
      start = cycle + 40;
      for (int b = 0; b < 8; b++) queue_update(make_update(0, 4 * b, 24, 1, 0, 200), start + base_offset + b);
      while (cycle + 6 < start) @(negedge apb_pclk);
      write_ok(REG_CLEAR, 1);
      clear_start = apb_start_cycle;
      wait_clear_done();
      wait_drained();
      t = send_triangle(0, 16 * 24 * 16, 300 * 1024, 16 * 1024, 16 * 24 * 16, 300 * 1024, 0, 16 * 24 * 16 + 16 * 32,
                        300 * 1024, make_state(LESS, 1, 1, 0, 0));
      wait_done(t);
      $display("apb: updates at %0d..%0d cycles from the start of the CLEAR access", start + base_offset - clear_start,
               start + base_offset + 7 - clear_start);
      clear_cache();
    end

    queued_update_clear();
  endtask

  // Eight updates of code 5000 to words of bank 0, held in the queue by the
  // sweep of a first clear. A second CLEAR access is aimed so that its clear
  // starts just as that sweep ends, while bank 0 still drains one update every
  // second cycle, so the last update can still be queued when the second clear
  // starts. That shows as its credit coming only after the access. None of
  // them may then land after the second sweep, so probes at code 8000 are
  // drawn whole. The second write goes out without the model, since it may
  // meet the end of the first clear, and a STATUS read settles whether it
  // started a clear before the model takes it in.
  function automatic int queued_qx(int i);
    return 32 * (i / 4);
  endfunction

  function automatic int queued_qy(int i);
    return 4 * (i % 4);
  endfunction

  task automatic queued_update_clear();
    int held;
    held = 0;
    for (int attempt = 0; attempt < 4; attempt++) begin
      int first_update;
      stamp_t first_start;
      stamp_t second_start;
      stamp_t second_end;
      logic [31:0] data;
      bit error;
      bit completed;
      bit cleared;
      bit queued;
      triangle probes[8];
      wait_drained();
      clear_cache();
      first_update = updates_since_reset;
      write_ok(REG_CLEAR, 1);
      first_start = apb_start_cycle;
      for (int i = 0; i < 8; i++) queue_update(make_update(0, queued_qx(i), queued_qy(i), i % 4, 0, 5000));
      while (cycle + 8 < first_start + 258 + 3 * attempt) @(negedge apb_pclk);
      apb_access(1, REG_CLEAR, 1, data, error, completed);
      second_start = apb_start_cycle;
      second_end = cycle;
      queued = (credits_since_reset < 8 + first_update + 8) && (last_update_cycle < second_start);
      while (cycle < first_start + 320) @(posedge clk);
      apb_read(REG_STATUS, data, error);
      cleared = data[0];
      if (cleared) begin
        int serial;
        serial = cache.add_clear(second_start - 1);
        cache.end_clear(serial, 1, second_end + 1, second_end + 1);
        passes = PASS_CLEARED;
        clear_run_from = second_start;
        clear_done_from = second_start;
        clear_access_end = second_end;
        clear_over = 0;
        if (queued) held++;
      end
      if (trace) note($sformatf("queued update clear: first PSEL at %0d, second at %0d, %0d credits of %0d by its end, %s",
                                first_start, second_start, credits_since_reset - 8, first_update + 8,
                                cleared ? "cleared" : "no effect"));
      wait_clear_done();
      for (int i = 0; i < 8; i++) begin
        probes[i] = quad_triangle(queued_qx(i), queued_qy(i), 8000 * 1024 + 512, 8000 * 1024 + 512, 8000 * 1024 + 512,
                                  make_state(LESS, 1, 1, 0, 0));
      end
      for (int i = 0; i < 8; i++) begin
        wait_done(probes[i]);
        if (cleared && (probes[i].beats.size() != 1 || beat_cover(probes[i].beats[0]) != 4'b1111)) begin
          fail($sformatf("update accepted before the CLEAR access landed after the sweep: probe %s", probes[i].text()));
        end
      end
    end
    $display("apb: %0d of 4 clears started with an update from before the access still queued", held);
    if (held == 0) fail("no clear started while an update accepted before its access was still queued");
    clear_cache();
  endtask

  // --------------------------------------------------------------------
  // Resets alone and together, at their minimum lengths, across APB
  // transfers

  task automatic start_traffic(int count);
    for (int i = 0; i < count; i++) begin
      int w;
      int h;
      w = $urandom_range(1, 100);
      h = $urandom_range(1, 100);
      void'(box_triangle($urandom_range(600), $urandom_range(600), w, h, random_state()));
    end
    for (int i = 0; i < count; i++) begin
      int qy;
      qy = 2 * $urandom_range(30);
      queue_update(monotone_update(owned_qx($urandom_range(40), qy, 0), qy, $urandom_range(3)));
    end
  endtask

  task automatic random_ports();
    tri_valid_percent = $urandom_range(30, 100);
    coef_ready_percent = $urandom_range(30, 100);
    tile_ready_percent = $urandom_range(30, 100);
    upd_percent = $urandom_range(20, 100);
  endtask

  task automatic ports_ready();
    tri_valid_percent = 100;
    coef_ready_percent = 100;
    tile_ready_percent = 100;
    upd_percent = 100;
  endtask

  task automatic after_core_reset();
    logic [31:0] data;
    bit error;
    // an access in the first cycle after the reset ends
    apb_read(REG_ID, data, error);
    if (!error && data != ID_VALUE) fail($sformatf("ID read just after reset gave %h", data));
    wait_core_ready();
    bounds_reset();
  endtask

  // Exactly eight credits after each core reset, with the reset landing in
  // the clear, in each cycle of the eight initial credits, on a full update
  // queue and on a clear that owes credits
  task automatic credit_resets();
    for (int offset = 0; offset <= 8; offset++) begin
      core_reset(32);
      while (core_in_reset) @(posedge clk);
      if (offset == 0) cycles(150);
      else while (credits_since_reset < offset) @(posedge clk);
    end
    core_reset(32);
    after_core_reset();

    for (int round = 0; round < 2; round++) begin
      wait_drained();
      for (int i = 0; i < 8; i++) queue_update(make_update(0, queued_qx(i), queued_qy(i), 0, 0, 9000));
      while (upd_queue.size() > 0) @(posedge clk);
      if (round == 1) write_ok(REG_CLEAR, 1);
      core_reset(32);
      after_core_reset();
      cycles(48);
      if (credits_since_reset != 8) fail($sformatf("%0d credits after a core reset, not eight", credits_since_reset));
    end

    // the eight come back one for one
    for (int i = 0; i < 8; i++) queue_update(make_update(0, queued_qx(i), queued_qy(i), 1, 0, 9000));
    wait_drained();
    if (credits_since_reset != 16) fail($sformatf("%0d credits after eight updates, not sixteen", credits_since_reset));
  endtask

  task automatic test_resets();
    logic [31:0] data;
    bit error;
    bit completed;
    triangle t;

    credit_resets();

    // core reset alone in mid-traffic, configuration back to reset values
    write_ok(REG_CONTROL, 0);
    set_scissor(10, 3000, 20, 3000);
    random_ports();
    start_traffic(80);
    cycles(300);
    core_reset(40);
    after_core_reset();
    check_config();
    check_counters();
    ports_ready();
    start_traffic(30);
    wait_drained();
    check_counters();

    // accesses wholly inside a long core reset end with PSLVERR
    fork
      begin
        @(posedge clk);
        #(0.41);
        rst_n = 1'b0;
        repeat (240) @(posedge clk);
        #(0.27);
        rst_n = 1'b1;
      end
      begin
        cycles(40);
        apb_access(1, REG_CONTROL, 0, data, error, completed);
        if (!error) fail("CONTROL write in core reset completed without PSLVERR");
        apb_access(0, REG_ID, 0, data, error, completed);
        if (!error) fail("ID read in core reset completed without PSLVERR");
        apb_access(1, REG_CLEAR, 1, data, error, completed);
        if (!error) fail("CLEAR write in core reset completed without PSLVERR");
      end
    join
    after_core_reset();
    check_config();

    // APB reset alone in mid-traffic leaves configuration and traffic alone
    write_ok(REG_CONTROL, 0);
    random_ports();
    start_traffic(80);
    cycles(150);
    fork
      apb_reset(6);
      begin
        pclk_cycles(2);
        apb_read(REG_TRI_IN, data, error);
      end
    join
    expect_read(REG_ID, ID_VALUE, "ID in the first cycle after the APB reset");
    check_config();
    wait_drained();
    check_counters();
    write_ok(REG_CONTROL, 1);

    // minimum lengths, alone and together, from traffic
    for (int pass = 0; pass < 3; pass++) begin
      random_ports();
      start_traffic(40);
      cycles($urandom_range(50, 250));
      if (pass == 0) core_reset(32, 0.11 * $urandom_range(8));
      else if (pass == 1) begin
        apb_reset(4, 0.3 * $urandom_range(15));
        expect_read(REG_ID, ID_VALUE, "ID after a 4-cycle APB reset");
        wait_drained();
        check_counters();
        continue;
      end else begin
        fork
          core_reset(32, 0.13 * $urandom_range(7));
          begin
            cycles($urandom_range(10));
            apb_reset(4, 0.4 * $urandom_range(12));
          end
        join
      end
      after_core_reset();
      check_config();
      check_counters();
      ports_ready();
      start_traffic(10);
      wait_drained();
    end
    ports_ready();

    // a core reset at each core cycle of an APB write
    for (int offset = 0; offset < 26; offset++) begin
      stamp_t start;
      fork
        write_ok_or_reset(REG_SCISSOR_X, 32'h0123_0045);
        begin
          @(negedge apb_pclk);
          start = cycle;
          wait_cycle(start + offset);
          #(0.2);
          rst_n = 1'b0;
          repeat (32) @(posedge clk);
          #(0.27);
          rst_n = 1'b1;
        end
      join
      wait_core_ready();
      resync_config(32'h0123_0045, 1);
      t = quad_triangle(4 * (offset % 16), 2, 1000, 2000, 3000, make_state(LESS, 1, 1, 0, 0));
      wait_done(t);
    end
    set_scissor(0, 8191, 0, 8191);

    // test mode puts the raw reset pins in place of the synchronized ones
    wait_drained();
    test_mode = 1'b1;
    expect_read(REG_ID, ID_VALUE, "ID in test mode");
    apb_reset(4);
    expect_read(REG_ID, ID_VALUE, "ID after an APB reset in test mode");
    core_reset(32);
    after_core_reset();
    t = quad_triangle(8, 2, 1000, 2000, 3000, make_state(LESS, 1, 1, 0, 0));
    wait_done(t);
    wait_drained();
    test_mode = 1'b0;

    // an APB reset at each APB cycle of a write
    for (int offset = 0; offset < 12; offset++) begin
      fork
        write_ok_or_reset(REG_SCISSOR_X, 32'h0200_0003);
        begin
          @(negedge apb_pclk);
          repeat (offset / 2) @(posedge apb_pclk);
          #(0.6 + 2.5 * (offset % 2));
          apb_presetn = 1'b0;
          repeat (4) @(posedge apb_pclk);
          #(1.1);
          apb_presetn = 1'b1;
        end
      join
      resync_config(32'h0200_0003, 1);
      expect_read(REG_ID, ID_VALUE, "ID after an APB reset in a write");
      t = quad_triangle(4 * offset, 4, 1000, 2000, 3000, make_state(LESS, 1, 1, 0, 0));
      wait_done(t);
    end
    set_scissor(0, 8191, 0, 8191);
    wait_drained();
  endtask

  // A write that a reset may cut off or refuse
  task automatic write_ok_or_reset(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit completed;
    tri_pause = 1;
    apb_access(1, address, data, unused, error, completed);
    tri_pause = 0;
  endtask

  // R11: a core reset at each cycle of a triangle's life
  task automatic test_reset_triangle();
    triangle t;
    stamp_t span;
    logic [11:0] state;
    state = make_state(LESS, 1, 1, 0, 0);
    t = send_triangle(16 * 40, 16 * 40, 1000, 16 * 140, 16 * 44, 5000, 16 * 42, 16 * 100, 9000, state);
    wait_done(t);
    span = last_beat_cycle - t.accept_cycle + 2;
    $display("reset_triangle: %0d quads, %0d beats, %0d cycles from acceptance to the last beat", t.quads.size(),
             t.beats.size(), span);
    for (int offset = 0; offset <= span; offset++) begin
      triangle probe;
      t = send_triangle(16 * 40, 16 * 40, 1000, 16 * 140, 16 * 44, 5000, 16 * 42, 16 * 100, 9000, state);
      for (int i = 0; i < 4; i++) queue_update(make_update(0, 40 + 4 * i, 2 + 2 * (i % 2), i, 0, 100 + i));
      while (!t.evaluated) @(posedge clk);
      wait_cycle(t.accept_cycle + offset);
      #(0.23);
      rst_n = 1'b0;
      repeat (32) @(posedge clk);
      #(0.31);
      rst_n = 1'b1;
      wait_core_ready();
      probe = send_triangle(16 * 40, 16 * 40, 1000, 16 * 140, 16 * 44, 5000, 16 * 42, 16 * 100, 9000, state);
      wait_done(probe);
    end
    wait_drained();
  endtask

  // --------------------------------------------------------------------
  // R16: stalls against the two-cycle setup rhythm; R4: coef_ready held low

  task automatic test_stalls();
    logic [31:0] stalls;
    bit error;
    triangle t;

    // Every walked quad sits in bank 0, and the updates go to other words of
    // bank 0 every second cycle, on either phase of the setup rhythm.
    for (int phase = 0; phase < 3; phase++) begin
      triangle first;
      write_ok(REG_COUNTER_CLEAR, 1);
      upd_spacing = (phase == 2) ? 1 : 2;
      for (int i = 0; i < 160; i++) begin
        t = quad_triangle(32 * (i % 4), 4 * ((i / 4) % 8), 1000 * i, 2000, 3000, make_state(LESS, 1, 1, 0, 0));
        if (i == 0) first = t;
      end
      while (!first.evaluated) @(posedge clk);
      for (int i = 0; i < 200; i++) begin
        queue_update(monotone_update(32 * (i % 4), 4 * ((i / 4) % 8) + 32, i % 4),
                     first.accept_cycle + phase % 2 + upd_spacing * i);
      end
      wait_drained();
      apb_read(REG_STALL_CYCLES, stalls, error);
      $display("stalls: pass %0d, %0d stall cycles", phase, stalls);
      if (stalls < 20) fail($sformatf("only %0d stall cycles while updates met every lookup's bank", stalls));
      check_counters();
    end

    // updates every cycle into the banks being walked, with random output readiness
    upd_spacing = 1;
    for (int i = 0; i < 300; i++) begin
      int qy;
      qy = 2 * ((i / 16) % 4);
      t = quad_triangle(owned_qx(4 * (i % 16), qy, 0), qy, $urandom_range(24'hffffff), 2000, 3000,
                        make_state(LESS, 1, 1, 0, 0));
      queue_update(monotone_update(owned_qx(4 * ((i + 2) % 16), qy, 0), qy, i % 4));
    end
    tile_ready_percent = 70;
    wait_drained();
    tile_ready_percent = 100;

    // coef_ready low for 30 cycles with tile_ready high
    for (int pass = 0; pass < 4; pass++) begin
      triangle first;
      coef_ready_percent = 0;
      for (int i = 0; i <= pass; i++) begin
        t = box_triangle($urandom_range(600), $urandom_range(600), $urandom_range(64, 100), $urandom_range(64, 100),
                         make_state(LESS, 1, 1, 0, 0));
        if (i == 0) first = t;
      end
      wait_packet_held(first);
      cycles(30);
      coef_ready_percent = 100;
      wait_drained();
    end

    // the triangle input takes two triangles while a clear holds the rest
    begin
      int taken_before;
      wait_drained();
      write_ok(REG_CLEAR, 1);
      taken_before = counts.tri_in;
      for (int i = 0; i < 4; i++) t = quad_triangle(4 * i, 6 * 4, 1000, 2000, 3000, make_state(LESS, 1, 1, 0, 0));
      cycles(60);
      if (counts.tri_in - taken_before < 2) fail($sformatf("%0d triangles taken while a clear ran, expected 2 or more",
                                                     counts.tri_in - taken_before));
      wait_clear_done();
      wait_drained();
    end

    // the output FIFO full for long stretches
    for (int i = 0; i < 20; i++) t = box_triangle($urandom_range(600), $urandom_range(600), 64, 64, 12'h000);
    tile_ready_percent = 10;
    cycles(400);
    tile_ready_percent = 100;
    wait_drained();

    stalled_configuration();
  endtask

  // Triangles that wait in the input buffer while tile_ready is low keep the
  // scissor and hiz_enable of the cycle they were accepted in. The culled
  // probe sits on quad (4, 4), whose word holds code 50, and the scissored
  // one at pixels 600 to 700, outside the narrow scissor.
  task automatic stalled_configuration();
    wait_drained();
    clear_cache();
    for (int tile = 0; tile < 4; tile++) queue_update(make_update(0, 4, 4, tile, 0, 50));
    wait_drained();
    for (int round = 0; round < 2; round++) begin
      triangle walk;
      triangle culled_probe;
      triangle box_probe;
      triangle culled_after;
      triangle box_after;
      stamp_t writes_from;
      bit wide;
      wide = (round == 0);
      if (wide) begin
        set_scissor(0, 8191, 0, 8191);
        write_ok(REG_CONTROL, 1);
      end else begin
        set_scissor(0, 511, 0, 511);
        write_ok(REG_CONTROL, 0);
      end

      // a long walk fills the output, and the stall then holds setup
      tile_ready_percent = 0;
      walk = send_triangle(16 * 256, 0, 24'h200000, 16 * 1024, 0, 24'h200000, 16 * 256, 16 * 768, 24'h200000,
                           make_state(LESS, 1, 1, 0, 0));
      while (walk.packet_cycle == NEVER) @(posedge clk);
      cycles(60);
      culled_probe = quad_triangle(4, 4, 24'h400000, 24'h400000, 24'h400000, make_state(LESS, 1, 1, 0, 0));
      box_probe = send_triangle(16 * 600, 16 * 600, 1000, 16 * 700, 16 * 610, 2000, 16 * 610, 16 * 700, 3000,
                                make_state(LESS, 1, 1, 0, 0));
      while (tri_queue.size() > 0 || tri_holding) @(posedge clk);
      writes_from = cycle;
      if (wide) begin
        set_scissor(0, 511, 0, 511);
        write_ok(REG_CONTROL, 0);
      end else begin
        set_scissor(0, 8191, 0, 8191);
        write_ok(REG_CONTROL, 1);
      end
      if (culled_probe.packet_cycle != NEVER || box_probe.packet_cycle != NEVER) begin
        fail("stalled configuration: a probe sent its packet before the writes, so nothing waited");
      end
      culled_after = quad_triangle(4, 4, 24'h400000, 24'h400000, 24'h400000, make_state(LESS, 1, 1, 0, 0));
      box_after = send_triangle(16 * 600, 16 * 600, 1000, 16 * 700, 16 * 610, 2000, 16 * 610, 16 * 700, 3000,
                                make_state(LESS, 1, 1, 0, 0));
      tile_ready_percent = 100;
      wait_drained();

      // accepted before the writes: the old values
      if (culled_probe.accept_cycle >= writes_from || (beat_cover(culled_probe.beats[0]) == 0) != wide) begin
        fail($sformatf("stalled configuration, round %0d: %s took hiz_enable from after its acceptance", round,
                       culled_probe.text()));
      end
      if (wide ? (box_probe.drop != DROP_NONE || box_probe.beats.size() == 0) : (box_probe.drop != DROP_BOX)) begin
        fail($sformatf("stalled configuration, round %0d: %s took the scissor from after its acceptance", round,
                       box_probe.text()));
      end

      // accepted after them: the new values
      if ((beat_cover(culled_after.beats[0]) == 0) == wide || (box_after.drop == DROP_NONE) == wide) begin
        fail($sformatf("stalled configuration, round %0d: triangles after the writes kept the old values", round));
      end
    end
    set_scissor(0, 8191, 0, 8191);
    write_ok(REG_CONTROL, 1);
  endtask

  // --------------------------------------------------------------------
  // R1: random valid and ready on every port, random updates and APB

  bit random_apb_running = 0;
  bit apb_quiet = 0;

  function automatic bit certainly_busy(stamp_t start);
    foreach (expect_packets[i]) begin
      if (expect_packets[i].accept_cycle < start) return 1;
    end
    foreach (raster_store[i]) begin
      if (raster_store[i].accept_cycle < start) return 1;
    end
    return 0;
  endfunction

  function automatic void check_counter(logic [11:0] address, logic [31:0] value, counts_t earlier, counts_t later,
                                        stamp_t start);
    logic [31:0] low;
    logic [31:0] high;
    case (address)
      REG_TRI_IN: begin low = earlier.tri_in; high = later.tri_in; end
      REG_TRI_DROPPED: begin low = earlier.dropped_settled; high = later.tri_dropped; end
      REG_QUADS_WALKED: begin low = earlier.quads_resolved; high = later.quads_walked; end
      REG_BEATS_OUT: begin low = earlier.beats_out; high = later.beats_out; end
      REG_TILES_CULLED: begin low = earlier.culled; high = later.culled + later.culled_open; end
      REG_UPD_ACCEPTED: begin low = earlier.upd_accepted; high = later.upd_accepted; end
      REG_UPD_DROPPED: begin low = earlier.upd_dropped; high = later.upd_dropped; end
      default: begin low = 0; high = cycle - later.since; end
    endcase
    if (value < low || value > high) fail($sformatf("counter %h reads %0d, outside %0d..%0d", address, value, low, high));
  endfunction

  task automatic random_apb();
    logic [11:0] counters[8] = '{REG_TRI_IN, REG_TRI_DROPPED, REG_QUADS_WALKED, REG_BEATS_OUT, REG_TILES_CULLED,
                                 REG_UPD_ACCEPTED, REG_UPD_DROPPED, REG_STALL_CYCLES};
    while (random_apb_running) begin
      logic [31:0] data;
      bit error;
      stamp_t start;
      counts_t earlier;
      int choice;
      pclk_cycles($urandom_range(1, 20));
      if (apb_quiet || !rst_n || !apb_presetn) continue;
      choice = $urandom_range(99);
      start = cycle;
      earlier = count_history[(cycle - 16) & 63];
      if (choice < 40) begin
        logic [11:0] address;
        address = counters[$urandom_range(7)];
        apb_read(address, data, error);
        if (core_reset_near(start, cycle)) continue;
        if (error) fail($sformatf("counter read at %h ended with PSLVERR", address));
        else if (start - 16 >= counts.since) check_counter(address, data, earlier, counts, start);
      end else if (choice < 55) begin
        apb_read(REG_STATUS, data, error);
        if (core_reset_near(start, cycle)) continue;
        if (error) fail("STATUS read ended with PSLVERR");
        else if (data[1] && certainly_busy(start)) fail("STATUS idle while a triangle was inside");
        else check_status(data, start, cycle);
      end else if (choice < 65) begin
        check_config();
      end else if (choice < 70) begin
        expect_error($urandom_range(1), 12'h060 + 4 * $urandom_range(900), $urandom());
      end else if (choice < 78) begin
        write_ok(REG_CONTROL, $urandom_range(99) < 80);
      end else if (choice < 86) begin
        int x0;
        int y0;
        x0 = $urandom_range(200);
        y0 = $urandom_range(200);
        set_scissor(x0, x0 + $urandom_range(300, 1200), y0, y0 + $urandom_range(300, 1200));
      end else if (choice < 92) begin
        if (clear_free()) write_ok(REG_CLEAR, 1);
      end else if (coef_held && coef_ready_at < 0) begin
        // hold the packet at the port so that the block is busy throughout
        coef_ready_at = 0;
        apb_write(REG_CLUSTER_ID, 5, error);
        if (!error) fail("CLUSTER_ID write accepted with a packet waiting at the coefficient port");
        coef_ready_at = -1;
      end
    end
  endtask

  task automatic test_random();
    triangle t;
    int phases;
    phases = 12;
    random_apb_running = 1;
    fork
      random_apb();
    join_none
    for (int phase = 0; phase < phases; phase++) begin
      random_ports();
      if (phase % 4 == 3) tile_ready_percent = 5;
      upd_spacing = $urandom_range(1, 4);
      // each phase opens a new pass, in mid-traffic
      while (apb_busy) @(posedge clk);
      if (clear_free()) write_ok(REG_CLEAR, 1);
      for (int i = 0; i < 60; i++) begin
        int w;
        int h;
        int kind;
        kind = $urandom_range(99);
        w = (kind < 70) ? $urandom_range(16, 96) : (kind < 85) ? $urandom_range(1, 16) : $urandom_range(1, 300);
        h = (kind < 70) ? $urandom_range(16, 96) : (kind < 85) ? $urandom_range(1, 16) : $urandom_range(1, 300);
        if (kind < 4) t = send_triangle(16 * 100, 16 * 100, 0, 16 * 200, 16 * 200, 0, 16 * 300, 16 * 300, 0,
                                        pass_state(phase % 2));
        else t = box_triangle($urandom_range(600 - w), $urandom_range(600 - h), w, h, pass_state(phase % 2));
      end
      for (int i = 0; i < 160; i++) begin
        int qx;
        int qy;
        int kind;
        kind = $urandom_range(99);
        qx = $urandom_range(38);
        qy = $urandom_range(38);
        if (kind < 5) queue_update(make_update(2 + $urandom_range(1), qx, qy, 0, 0, 0, $urandom()));
        else if (kind < 10) queue_update(make_update(1, owned_qx(qx, qy & ~1, 0), qy & ~1, $urandom_range(3), 0, 0));
        else if (kind < 15) queue_update(monotone_update(qx, qy, $urandom_range(3)));
        else queue_update(monotone_update(owned_qx(qx, qy & ~1, 0), qy & ~1, $urandom_range(3)));
      end
      if (phase == phases / 2 || phase == phases / 3) begin
        cycles($urandom_range(200, 600));
        apb_quiet = 1;
        while (apb_busy) @(posedge clk);
        if (phase == phases / 2) begin
          core_reset(32 + $urandom_range(20), 0.1 * $urandom_range(8));
          after_core_reset();
        end else begin
          apb_reset(4 + $urandom_range(4), 0.3 * $urandom_range(15));
        end
        apb_quiet = 0;
      end
      t = tri_queue.size() > 0 ? tri_queue[tri_queue.size() - 1] : t;
      wait_done(t, 30000);
    end
    random_apb_running = 0;
    while (apb_busy) @(posedge clk);
    ports_ready();
    wait_drained();
    set_scissor(0, 8191, 0, 8191);
  endtask
