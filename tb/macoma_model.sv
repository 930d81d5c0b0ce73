// Bit-exact reference model of Macoma-RAST, from the Macoma-RAST interface
package macoma_model;

  typedef logic signed [127:0] wide_t;
  typedef logic signed [63:0]  stamp_t;

  localparam stamp_t NEVER = 64'sh3fff_ffff_ffff_ffff;

  localparam int DROP_NONE       = 0;
  localparam int DROP_DEGENERATE = 1;
  localparam int DROP_FACE       = 2;
  localparam int DROP_BOX        = 3;

  localparam int CULL_NONE    = 0;
  localparam int CULL_LESS    = 1;
  localparam int CULL_GREATER = 2;

  // Pass direction, kept as the set of values it may have
  localparam int PASS_OPEN = 0;
  localparam int PASS_DOWN = 1;
  localparam int PASS_UP   = 2;
  localparam int PASS_OFF  = 3;
  localparam logic [3:0] PASS_CLEARED = 4'b0001;

  typedef struct packed {
    logic        hiz_enable;
    logic [2:0]  cluster_id;
    logic [12:0] x_min;
    logic [12:0] x_max;
    logic [12:0] y_min;
    logic [12:0] y_max;
  } config_t;

  typedef struct packed {
    logic [8:0]  qx;
    logic [8:0]  qy;
    logic [3:0]  edge_cover;
    logic [3:0]  edge_full;
    logic [55:0] min_codes;
    logic [55:0] max_codes;
  } quad_t;

  typedef struct packed {
    logic        valid;
    logic [3:0]  tag;
    logic [55:0] mins;
    logic [55:0] maxs;
  } word_t;

  localparam word_t INVALID_WORD = '0;

  // Update or clear as the cache sees it. A clear's access runs from
  // time_lo to time_hi. Updates accepted up to time_lo go before its sweep,
  // those accepted after order_hi go after it, and those between may go
  // either way.
  typedef struct packed {
    logic        is_clear;
    logic        tentative;
    logic [31:0] serial;
    logic [10:0] word;
    logic [3:0]  tag;
    logic [1:0]  opcode;
    logic [1:0]  tile;
    logic [13:0] zmin;
    logic [13:0] zmax;
    stamp_t      time_lo;
    stamp_t      time_hi;
    stamp_t      order_hi;
    logic [31:0] sequence_number;
  } cache_event_t;

  function automatic config_t reset_config();
    config_t c;
    c.hiz_enable = 1'b1;
    c.cluster_id = 3'd0;
    c.x_min = 13'd0;
    c.x_max = 13'd8191;
    c.y_min = 13'd0;
    c.y_max = 13'd8191;
    return c;
  endfunction

  // Ownership and cache address map
  function automatic bit owned(int qx, int qy, logic [2:0] cid);
    logic [8:0] x;
    logic [8:0] y;
    logic [1:0] column;
    x = qx[8:0];
    y = qy[8:0];
    column = cid[1:0] + {y[1], 1'b0};
    return (y[0] == cid[2]) && (x[1:0] == column);
  endfunction

  function automatic int word_index(int qx, int qy);
    logic [6:0] lqx;
    logic [7:0] lqy;
    lqx = qx[8:2];
    lqy = qy[8:1];
    return {lqx[2:0], lqy[5:0], lqx[4:3]};
  endfunction

  function automatic logic [3:0] word_tag(int qx, int qy);
    logic [6:0] lqx;
    logic [7:0] lqy;
    lqx = qx[8:2];
    lqy = qy[8:1];
    return {lqy[7:6], lqx[6:5]};
  endfunction

  // Word fields
  function automatic logic [13:0] word_min(word_t w, int t);
    return w.mins[14*t +: 14];
  endfunction

  function automatic logic [13:0] word_max(word_t w, int t);
    return w.maxs[14*t +: 14];
  endfunction

  function automatic word_t apply_update(word_t w, logic [1:0] opcode, logic [3:0] tag, int tile,
                                         logic [13:0] zmin, logic [13:0] zmax);
    word_t r;
    bit hit;
    r = w;
    hit = w.valid && (w.tag == tag);
    if (opcode == 2'd0) begin
      if (!hit) begin
        r.valid = 1'b1;
        r.tag = tag;
        for (int t = 0; t < 4; t++) begin
          r.mins[14*t +: 14] = 14'd0;
          r.maxs[14*t +: 14] = 14'd16383;
        end
      end
      r.mins[14*tile +: 14] = zmin;
      r.maxs[14*tile +: 14] = zmax;
    end else if (opcode == 2'd1) begin
      if (hit) begin
        r = INVALID_WORD;
      end
    end
    if (!r.valid) begin
      r = INVALID_WORD;
    end
    return r;
  endfunction

  function automatic word_t apply_event(word_t w, cache_event_t e);
    if (e.is_clear) begin
      return INVALID_WORD;
    end
    return apply_update(w, e.opcode, e.tag, e.tile, e.zmin, e.zmax);
  endfunction

  // Pass direction after one more accepted triangle
  function automatic logic [3:0] pass_step(logic [3:0] prior, logic [11:0] state);
    logic [3:0] after;
    if (!state[3]) return prior;
    after = '0;
    case (state[2:0])
      3'd1, 3'd3: begin
        after[PASS_DOWN] = prior[PASS_OPEN] | prior[PASS_DOWN];
        after[PASS_OFF] = prior[PASS_UP] | prior[PASS_OFF];
      end
      3'd4, 3'd6: begin
        after[PASS_UP] = prior[PASS_OPEN] | prior[PASS_UP];
        after[PASS_OFF] = prior[PASS_DOWN] | prior[PASS_OFF];
      end
      3'd5, 3'd7: after[PASS_OFF] = (prior != 0);
      default: after = prior;
    endcase
    return after;
  endfunction

  // Field packing
  function automatic logic [11:0] make_state(int depth_func, bit depth_test, bit hiz_test, int cull_mode,
                                             bit front_negative, int reserved = 0);
    logic [11:0] s;
    s[2:0] = depth_func[2:0];
    s[3] = depth_test;
    s[4] = hiz_test;
    s[6:5] = cull_mode[1:0];
    s[7] = front_negative;
    s[11:8] = reserved[3:0];
    return s;
  endfunction

  function automatic logic [207:0] make_triangle(int x0, int y0, int z0, int x1, int y1, int z1,
                                                 int x2, int y2, int z2, int id, logic [11:0] state);
    logic [207:0] w;
    w[17:0] = x0[17:0];
    w[35:18] = y0[17:0];
    w[59:36] = z0[23:0];
    w[77:60] = x1[17:0];
    w[95:78] = y1[17:0];
    w[119:96] = z1[23:0];
    w[137:120] = x2[17:0];
    w[155:138] = y2[17:0];
    w[179:156] = z2[23:0];
    w[195:180] = id[15:0];
    w[207:196] = state;
    return w;
  endfunction

  function automatic logic [63:0] make_update(int opcode, int qx, int qy, int tile, int zmin, int zmax,
                                              int reserved = 0);
    logic [63:0] u;
    u = '0;
    u[1:0] = opcode[1:0];
    u[10:2] = qx[8:0];
    u[19:11] = qy[8:0];
    u[21:20] = tile[1:0];
    u[35:22] = zmin[13:0];
    u[49:36] = zmax[13:0];
    u[63:50] = reserved[13:0];
    return u;
  endfunction

  function automatic logic [63:0] make_beat(int qx, int qy, logic [15:0] id, logic [3:0] covered,
                                            logic [3:0] full, logic [3:0] near, bit last);
    logic [63:0] b;
    b = '0;
    b[8:0] = qx[8:0];
    b[17:9] = qy[8:0];
    b[33:18] = id;
    b[37:34] = covered;
    b[41:38] = full;
    b[45:42] = near;
    b[46] = last;
    return b;
  endfunction

  function automatic string beat_text(logic [63:0] b);
    return $sformatf("q(%0d,%0d) id %0d cover %b full %b near %b last %0d rsv %h", b[8:0], b[17:9], b[33:18],
                     b[37:34], b[41:38], b[45:42], b[46], b[63:47]);
  endfunction

  function automatic wide_t wmin3(wide_t a, wide_t b, wide_t c);
    wide_t m;
    m = a;
    if (b < m) m = b;
    if (c < m) m = c;
    return m;
  endfunction

  function automatic wide_t wmax3(wide_t a, wide_t b, wide_t c);
    wide_t m;
    m = a;
    if (b > m) m = b;
    if (c > m) m = c;
    return m;
  endfunction

  function automatic wide_t sat32(wide_t v);
    wide_t lo;
    wide_t hi;
    lo = -(wide_t'(1) <<< 31);
    hi = (wide_t'(1) <<< 31) - 1;
    if (v < lo) return lo;
    if (v > hi) return hi;
    return v;
  endfunction

  // One triangle through setup, walk and tile tests
  class triangle;
    logic [207:0] word;
    config_t      cfg;
    logic [15:0]  id;
    logic [11:0]  state;
    int           drop;
    int           cull;
    bit           cull_optional;
    bit           saturated;
    bit           front;
    logic [255:0] packet;
    quad_t        quads[$];

    wide_t        x[3];
    wide_t        y[3];
    wide_t        z[3];
    wide_t        area2;
    wide_t        edge_a[3];
    wide_t        edge_b[3];
    bit           top_left[3];
    wide_t        reciprocal;
    wide_t        dzdx;
    wide_t        dzdy;
    wide_t        z_lo;
    wide_t        z_hi;
    wide_t        clamp_lo;
    wide_t        clamp_hi;
    int           px_lo;
    int           px_hi;
    int           py_lo;
    int           py_hi;

    // scoreboard state
    int           serial;
    bit           evaluated;
    stamp_t       accept_cycle;
    stamp_t       packet_cycle;
    int           next_quad;
    int           dropped_before;
    bit           done;
    logic [63:0]  beats[$];
    stamp_t       beat_shown[$];
    int           beat_quad[$];

    function new(logic [207:0] w);
      word = w;
      id = w[195:180];
      state = w[207:196];
      evaluated = 0;
      done = 0;
      next_quad = 0;
      packet_cycle = NEVER;
    endfunction

    // passes holds the directions that the pass may have after this
    // triangle's own step
    function void evaluate(config_t c, logic [3:0] passes);
      wide_t t;
      wide_t one;
      wide_t nx;
      wide_t ny;
      wide_t xmin;
      wide_t xmax;
      wide_t ymin;
      wide_t ymax;
      wide_t a;
      int n;
      int cull_mode;
      int func;

      cfg = c;
      evaluated = 1;
      one = 1;
      for (int v = 0; v < 3; v++) begin
        x[v] = $signed(word[60*v +: 18]);
        y[v] = $signed(word[60*v + 18 +: 18]);
        z[v] = {104'd0, word[60*v + 36 +: 24]};
      end
      area2 = (x[1] - x[0]) * (y[2] - y[0]) - (x[2] - x[0]) * (y[1] - y[0]);
      front = (area2 > 0) != state[7];
      cull_mode = state[6:5];
      func = state[2:0];
      cull = CULL_NONE;
      cull_optional = 0;
      if (state[3] && state[4] && cfg.hiz_enable) begin
        if ((func == 1 || func == 3) && passes[PASS_DOWN]) begin
          cull = CULL_LESS;
          cull_optional = (passes & ~(4'b0001 << PASS_DOWN)) != 0;
        end
        if ((func == 4 || func == 6) && passes[PASS_UP]) begin
          cull = CULL_GREATER;
          cull_optional = (passes & ~(4'b0001 << PASS_UP)) != 0;
        end
      end
      quads.delete();
      packet = '0;

      drop = DROP_NONE;
      if (area2 == 0) begin
        drop = DROP_DEGENERATE;
        return;
      end
      if (cull_mode == 3 || (cull_mode == 1 && !front) || (cull_mode == 2 && front)) begin
        drop = DROP_FACE;
        return;
      end

      // canonical order
      if (area2 < 0) begin
        t = x[1]; x[1] = x[2]; x[2] = t;
        t = y[1]; y[1] = y[2]; y[2] = t;
        t = z[1]; z[1] = z[2]; z[2] = t;
        a = -area2;
      end else begin
        a = area2;
      end

      // bounding box against the scissor
      xmin = wmin3(x[0], x[1], x[2]);
      xmax = wmax3(x[0], x[1], x[2]);
      ymin = wmin3(y[0], y[1], y[2]);
      ymax = wmax3(y[0], y[1], y[2]);
      t = (xmin + 7) >>> 4;
      px_lo = int'(t);
      if (px_lo < int'(cfg.x_min)) px_lo = int'(cfg.x_min);
      t = (xmax - 8) >>> 4;
      px_hi = int'(t);
      if (px_hi > int'(cfg.x_max)) px_hi = int'(cfg.x_max);
      t = (ymin + 7) >>> 4;
      py_lo = int'(t);
      if (py_lo < int'(cfg.y_min)) py_lo = int'(cfg.y_min);
      t = (ymax - 8) >>> 4;
      py_hi = int'(t);
      if (py_hi > int'(cfg.y_max)) py_hi = int'(cfg.y_max);

      // edges
      for (int e = 0; e < 3; e++) begin
        int b;
        b = (e + 1) % 3;
        edge_a[e] = y[e] - y[b];
        edge_b[e] = x[b] - x[e];
        top_left[e] = (edge_a[e] > 0) || (edge_a[e] == 0 && edge_b[e] > 0);
      end

      // depth plane
      nx = (z[1] - z[0]) * (y[2] - y[0]) - (z[2] - z[0]) * (y[1] - y[0]);
      ny = (x[1] - x[0]) * (z[2] - z[0]) - (x[2] - x[0]) * (z[1] - z[0]);
      n = 0;
      while ((one <<< n) <= a) n++;
      reciprocal = ((one <<< (n + 24)) + a) / (a * 2);
      t = (nx * reciprocal + (one <<< (n + 10))) >>> (n + 11);
      dzdx = sat32(t);
      saturated = (t != dzdx);
      t = (ny * reciprocal + (one <<< (n + 10))) >>> (n + 11);
      dzdy = sat32(t);
      if (t != dzdy) saturated = 1;
      z_lo = wmin3(z[0], z[1], z[2]);
      z_hi = wmax3(z[0], z[1], z[2]);

      // Clamp range of the tile bounds. At a sample inside the triangle the
      // packet's plane can lie up to 65 outside the vertex range, so the range
      // is widened by 128. A saturated triangle keeps the vertex range.
      clamp_lo = z_lo;
      clamp_hi = z_hi;
      if (!saturated) begin
        clamp_lo = (z_lo < 128) ? 0 : z_lo - 128;
        clamp_hi = (z_hi > 24'hffffff - 128) ? 24'hffffff : z_hi + 128;
      end

      packet[15:0] = id;
      packet[27:16] = state;
      packet[45:28] = x[0][17:0];
      packet[63:46] = y[0][17:0];
      packet[81:64] = x[1][17:0];
      packet[99:82] = y[1][17:0];
      packet[117:100] = x[2][17:0];
      packet[135:118] = y[2][17:0];
      packet[159:136] = z[0][23:0];
      packet[191:160] = dzdx[31:0];
      packet[223:192] = dzdy[31:0];
      packet[237:224] = z_lo[23:10];
      packet[251:238] = z_hi[23:10];
      packet[252] = front;
      packet[253] = top_left[0];
      packet[254] = top_left[1];
      packet[255] = top_left[2];

      if (px_lo > px_hi || py_lo > py_hi) begin
        drop = DROP_BOX;
        return;
      end

      // walk
      for (int qy = py_lo >> 4; qy <= (py_hi >> 4); qy++) begin
        for (int qx = px_lo >> 4; qx <= (px_hi >> 4); qx++) begin
          if (owned(qx, qy, cfg.cluster_id)) begin
            quads.push_back(test_quad(qx, qy));
          end
        end
      end
      if (quads.size() == 0) begin
        drop = DROP_BOX;
      end
    endfunction

    function bit passes(int e, wide_t px, wide_t py);
      wide_t v;
      v = edge_a[e] * (px - x[e]) + edge_b[e] * (py - y[e]);
      return (v > 0) || (v == 0 && top_left[e]);
    endfunction

    function wide_t depth_at(wide_t px, wide_t py);
      wide_t q;
      q = z[0] * 4096 + dzdx * (px - x[0]) + dzdy * (py - y[0]);
      return q >>> 12;
    endfunction

    function quad_t test_quad(int qx, int qy);
      quad_t q;
      q.qx = qx[8:0];
      q.qy = qy[8:0];
      q.edge_cover = '0;
      q.edge_full = '0;
      q.min_codes = '0;
      q.max_codes = '0;
      for (int t = 0; t < 4; t++) begin
        int tx;
        int ty;
        bit covered;
        bit full;
        wide_t least;
        wide_t greatest;
        tx = 2 * qx + (t & 1);
        ty = 2 * qy + (t >> 1);
        covered = (tx >= (px_lo >> 3)) && (tx <= (px_hi >> 3)) && (ty >= (py_lo >> 3)) && (ty <= (py_hi >> 3));
        full = 1;
        for (int e = 0; e < 3; e++) begin
          wide_t rx;
          wide_t ry;
          wide_t ax;
          wide_t ay;
          rx = 128 * tx + ((edge_a[e] > 0) ? 120 : 8);
          ry = 128 * ty + ((edge_b[e] > 0) ? 120 : 8);
          ax = 128 * tx + ((edge_a[e] > 0) ? 8 : 120);
          ay = 128 * ty + ((edge_b[e] > 0) ? 8 : 120);
          if (!passes(e, rx, ry)) covered = 0;
          if (!passes(e, ax, ay)) full = 0;
        end
        q.edge_cover[t] = covered;
        q.edge_full[t] = covered && full;
        // a clamped gradient no longer bounds the plane
        least = z_lo;
        greatest = z_hi;
        for (int c = 0; c < 4 && !saturated; c++) begin
          wide_t d;
          d = depth_at(128 * tx + ((c & 1) ? 120 : 8), 128 * ty + ((c >> 1) ? 120 : 8));
          if (c == 0 || d < least) least = d;
          if (c == 0 || d > greatest) greatest = d;
        end
        if (least < clamp_lo) least = clamp_lo;
        if (least > clamp_hi) least = clamp_hi;
        if (greatest < clamp_lo) greatest = clamp_lo;
        if (greatest > clamp_hi) greatest = clamp_hi;
        q.min_codes[14*t +: 14] = least[23:10];
        q.max_codes[14*t +: 14] = greatest[23:10];
      end
      return q;
    endfunction

    // Beat expected for walked quad k against one version of its word, with
    // culling or, where the pass direction is open to both, without
    function logic [64:0] expected_beat(int k, word_t w, bit culling = 1);
      quad_t q;
      bit hit;
      logic [3:0] culled;
      logic [3:0] near;
      logic [3:0] covered;
      bit last;
      q = quads[k];
      hit = w.valid && (w.tag == word_tag(q.qx, q.qy));
      culled = '0;
      near = '0;
      if (hit && culling && cull != CULL_NONE) begin
        for (int t = 0; t < 4; t++) begin
          logic [13:0] tmin;
          logic [13:0] tmax;
          tmin = q.min_codes[14*t +: 14];
          tmax = q.max_codes[14*t +: 14];
          if (cull == CULL_LESS) begin
            culled[t] = tmin > word_max(w, t);
            near[t] = tmax < word_min(w, t);
          end else begin
            culled[t] = tmax < word_min(w, t);
            near[t] = tmin > word_max(w, t);
          end
        end
      end
      covered = q.edge_cover & ~culled;
      last = (k == quads.size() - 1);
      return {(covered != 0) || last, make_beat(q.qx, q.qy, id, covered, q.edge_full & covered, covered & near, last)};
    endfunction

    function string text();
      return $sformatf("triangle #%0d id %0d v0(%0d,%0d,%0d) v1(%0d,%0d,%0d) v2(%0d,%0d,%0d) state %h",
                       serial, id, $signed(word[17:0]), $signed(word[35:18]), word[59:36],
                       $signed(word[77:60]), $signed(word[95:78]), word[119:96],
                       $signed(word[137:120]), $signed(word[155:138]), word[179:156], state);
    endfunction
  endclass

  // HiZ cache as a set of possible word versions. Updates and clears that a
  // lookup may or may not see stay pending; older ones fold into the base.
  class cache_model;
    word_t        base[2048][$];
    cache_event_t pending[$];
    word_t        result[$];
    int unsigned  clear_serial;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (base[i]) begin
        base[i].delete();
        base[i].push_back(INVALID_WORD);
      end
      pending.delete();
    endfunction

    function void add_update(int word, logic [3:0] tag, logic [1:0] opcode, int tile, logic [13:0] zmin,
                             logic [13:0] zmax, stamp_t accepted, int sequence_number);
      cache_event_t e;
      e = '0;
      e.word = word[10:0];
      e.tag = tag;
      e.opcode = opcode;
      e.tile = tile[1:0];
      e.zmin = zmin;
      e.zmax = zmax;
      e.time_lo = accepted;
      e.time_hi = accepted;
      e.order_hi = accepted;
      e.sequence_number = sequence_number;
      pending.push_back(e);
    endfunction

    function int add_clear(stamp_t start);
      cache_event_t e;
      e = '0;
      clear_serial++;
      e.is_clear = 1;
      e.tentative = 1;
      e.serial = clear_serial;
      e.time_lo = start;
      e.time_hi = NEVER;
      e.order_hi = NEVER;
      pending.push_back(e);
      return clear_serial;
    endfunction

    // An order_hi of NEVER waits for the first credit after the access,
    // which the block returns only once the sweep is over
    function void end_clear(int serial, bit accepted, stamp_t finish, stamp_t order_hi);
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].is_clear && pending[i].serial == serial) begin
          if (accepted) begin
            pending[i].tentative = 0;
            pending[i].time_hi = finish;
            pending[i].order_hi = order_hi;
          end else begin
            pending.delete(i);
          end
          return;
        end
      end
    endfunction

    function void credit_seen(stamp_t now);
      foreach (pending[i]) begin
        if (pending[i].is_clear && !pending[i].tentative && pending[i].order_hi == NEVER
            && now > pending[i].time_hi + 1) begin
          pending[i].order_hi = now;
        end
      end
    endfunction

    function void add_unique(word_t w);
      foreach (result[i]) begin
        if (result[i] == w) return;
      end
      result.push_back(w);
    endfunction

    // Every version that a lookup of word w may see when it reaches the
    // banks in [lo, hi], from the given base candidates and events.
    function void versions_of(word_t bases[$], cache_event_t events[$], stamp_t lo, stamp_t hi);
      int updates[$];
      int clears[$];
      int low[$];
      int high[$];
      int position[$];
      int order[$];
      bit more;

      result.delete();
      foreach (events[i]) begin
        if (events[i].is_clear) clears.push_back(i);
        else updates.push_back(i);
      end
      foreach (clears[j]) begin
        int l;
        int h;
        l = 0;
        h = 0;
        foreach (updates[i]) begin
          if (events[updates[i]].time_hi <= events[clears[j]].time_lo) l++;
          if (events[updates[i]].time_hi <= events[clears[j]].order_hi) h++;
        end
        low.push_back(l);
        high.push_back(h);
        position.push_back(l);
      end

      more = 1;
      while (more) begin
        bit ordered;
        ordered = 1;
        for (int j = 1; j < position.size(); j++) begin
          if (position[j] < position[j-1]) ordered = 0;
        end
        if (ordered) begin
          order.delete();
          for (int i = 0; i <= updates.size(); i++) begin
            foreach (clears[j]) begin
              if (position[j] == i) order.push_back(clears[j]);
            end
            if (i < updates.size()) order.push_back(updates[i]);
          end
          for (int length = 0; length <= order.size(); length++) begin
            bit allowed;
            allowed = 1;
            for (int s = 0; s < length; s++) begin
              if (events[order[s]].time_lo > hi) allowed = 0;
            end
            for (int s = length; s < order.size(); s++) begin
              if (events[order[s]].time_hi + 6 <= lo) allowed = 0;
            end
            if (allowed) begin
              foreach (bases[b]) begin
                word_t w;
                w = bases[b];
                for (int s = 0; s < length; s++) w = apply_event(w, events[order[s]]);
                add_unique(w);
              end
            end
          end
        end
        more = 0;
        for (int j = 0; j < position.size(); j++) begin
          if (position[j] < high[j]) begin
            position[j]++;
            for (int k = 0; k < j; k++) position[k] = low[k];
            more = 1;
            break;
          end
        end
      end
    endfunction

    function void lookup(int word, stamp_t lo, stamp_t hi);
      cache_event_t events[$];
      foreach (pending[i]) begin
        if (pending[i].is_clear || pending[i].word == word[10:0]) events.push_back(pending[i]);
      end
      versions_of(base[word], events, lo, hi);
    endfunction

    // The newest version, as the render backend sees the word after its
    // last accepted update
    function word_t newest(int word);
      word_t w;
      w = base[word][base[word].size() - 1];
      foreach (pending[i]) begin
        if (pending[i].is_clear || pending[i].word == word[10:0]) w = apply_event(w, pending[i]);
      end
      return w;
    endfunction

    // Fold what every lookup from horizon on must see
    function void fold(stamp_t horizon);
      while (pending.size() > 0) begin
        cache_event_t e;
        int first_clear;
        e = pending[0];
        first_clear = -1;
        foreach (pending[i]) begin
          if (pending[i].is_clear) begin
            first_clear = i;
            break;
          end
        end
        if (!e.is_clear && (first_clear < 0 || e.time_hi <= pending[first_clear].time_lo)) begin
          if (e.time_hi + 6 > horizon) return;
          for (int b = 0; b < base[e.word].size(); b++) base[e.word][b] = apply_event(base[e.word][b], e);
          dedup(e.word);
          void'(pending.pop_front());
        end else begin
          if (!fold_group(horizon)) return;
        end
      end
    endfunction

    function void dedup(int word);
      result.delete();
      for (int b = 0; b < base[word].size(); b++) add_unique(base[word][b]);
      base[word] = result;
    endfunction

    // Fold the leading clears with the updates whose order against them is open
    function bit fold_group(stamp_t horizon);
      int last;
      stamp_t reach;
      cache_event_t group[$];
      bit touched[2048];

      reach = -1;
      last = -1;
      for (int i = 0; i < pending.size(); i++) begin
        if (pending[i].is_clear) begin
          if (reach >= 0 && pending[i].time_lo > reach) break;
          if (pending[i].tentative || pending[i].time_hi + 6 > horizon || pending[i].order_hi + 6 > horizon) return 0;
          if (pending[i].order_hi > reach) reach = pending[i].order_hi;
          last = i;
        end else if (reach < 0 || pending[i].time_hi <= reach) begin
          if (pending[i].time_hi + 6 > horizon) return 0;
          last = i;
        end else begin
          break;
        end
      end
      if (last < 0) return 0;

      // A later clear joins while an update of the group may have been
      // accepted after its access started
      begin
        bit grown;
        do begin
          grown = 0;
          for (int i = last + 1; i < pending.size() && !grown; i++) begin
            if (pending[i].is_clear) begin
              for (int j = 0; j <= last; j++) begin
                if (!pending[j].is_clear && pending[j].time_hi > pending[i].time_lo) grown = 1;
              end
              if (grown) begin
                if (pending[i].tentative || pending[i].time_hi + 6 > horizon || pending[i].order_hi + 6 > horizon) return 0;
                if (pending[i].order_hi > reach) reach = pending[i].order_hi;
                last = i;
                for (int k = i + 1; k < pending.size(); k++) begin
                  if (pending[k].is_clear || pending[k].time_hi > reach) break;
                  if (pending[k].time_hi + 6 > horizon) return 0;
                  last = k;
                end
              end
            end
          end
        end while (grown);
      end
      for (int i = 0; i <= last; i++) group.push_back(pending[i]);
      foreach (touched[w]) touched[w] = 0;
      foreach (group[i]) begin
        if (!group[i].is_clear) touched[group[i].word] = 1;
      end
      for (int w = 0; w < 2048; w++) begin
        if (touched[w]) begin
          cache_event_t events[$];
          foreach (group[i]) begin
            if (group[i].is_clear || group[i].word == w[10:0]) events.push_back(group[i]);
          end
          versions_of(base[w], events, NEVER, NEVER);
          base[w] = result;
        end else begin
          base[w].delete();
          base[w].push_back(INVALID_WORD);
        end
      end
      for (int i = 0; i <= last; i++) void'(pending.pop_front());
      return 1;
    endfunction
  endclass

endpackage
