// Unit bench for the APB bridge and the registers, both clocks at speed
`timescale 1ns/1fs

module tb_apb;

  localparam real CLK_HALF = 0.470588;
  localparam real PCLK_HALF = 2.5;
  localparam real CLK_PERIOD = 2.0 * CLK_HALF;
  localparam real PCLK_PERIOD = 2.0 * PCLK_HALF;
  localparam int CORE_RESET_MIN = 32;
  localparam int APB_RESET_MIN = 4;
  localparam int TIMEOUT_PCLK = 400;

  // Clocks and pins
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire  apb_pready;
  wire  apb_pslverr;

  int seed = 1;
  real clk_phase;
  real pclk_phase;

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    clk_phase = ($urandom % 1000) * CLK_PERIOD / 1000.0;
    pclk_phase = ($urandom % 1000) * PCLK_PERIOD / 1000.0;
    #(clk_phase);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #(0.001);
    #(pclk_phase);
    forever #(PCLK_HALF) apb_pclk = ~apb_pclk;
  end

  // Design under test
  wire core_reset_n;
  wire apb_reset_n;
  wire reg_request;
  wire reg_write;
  wire [11:0] reg_address;
  wire [31:0] reg_write_data;
  wire reg_done;
  wire [31:0] reg_read_data;
  wire reg_error;
  wire hiz_enable;
  wire [2:0] cluster_id;
  wire [12:0] scissor_x_min;
  wire [12:0] scissor_x_max;
  wire [12:0] scissor_y_min;
  wire [12:0] scissor_y_max;
  wire clear_request;
  logic clear_busy = 1'b0;
  logic idle_rest = 1'b1;
  logic count_tri_in = 1'b0;
  logic count_tri_dropped = 1'b0;
  logic count_quad_walked = 1'b0;
  logic count_beat_out = 1'b0;
  logic [2:0] count_tiles_culled = 3'd0;
  logic count_upd_accepted = 1'b0;
  logic count_upd_dropped = 1'b0;
  logic count_stall = 1'b0;

  macoma_reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (1'b0),
    .reset_n_out (core_reset_n)
  );

  macoma_reset_sync u_apb_reset (
    .clk         (apb_pclk),
    .reset_n_in  (apb_presetn),
    .test_mode   (1'b0),
    .reset_n_out (apb_reset_n)
  );

  macoma_apb_bridge u_bridge (
    .apb_pclk       (apb_pclk),
    .apb_reset_n    (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .reg_request    (reg_request),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_done       (reg_done),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error)
  );

  macoma_registers u_registers (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .reg_request        (reg_request),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .reg_done           (reg_done),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error),
    .hiz_enable         (hiz_enable),
    .cluster_id         (cluster_id),
    .scissor_x_min      (scissor_x_min),
    .scissor_x_max      (scissor_x_max),
    .scissor_y_min      (scissor_y_min),
    .scissor_y_max      (scissor_y_max),
    .clear_request      (clear_request),
    .clear_busy         (clear_busy),
    .idle               (idle_rest & ~clear_busy),
    .count_tri_in       (count_tri_in),
    .count_tri_dropped  (count_tri_dropped),
    .count_quad_walked  (count_quad_walked),
    .count_beat_out     (count_beat_out),
    .count_tiles_culled (count_tiles_culled),
    .count_upd_accepted (count_upd_accepted),
    .count_upd_dropped  (count_upd_dropped),
    .count_stall        (count_stall)
  );

  // Failure reporting
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Core environment: clear engine, idle and count activity
  int clear_left = 0;
  bit clear_after_reset = 1'b0;
  int count_density = 30;
  int clear_length_min = 10;
  int idle_percent = 80;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      clear_busy <= 1'b0;
      clear_left = 0;
      clear_after_reset = 1'b1;
    end else if (clear_left > 0) begin
      clear_left--;
      if (clear_left == 0) begin
        clear_busy <= 1'b0;
      end
    end else if (clear_after_reset | clear_request) begin
      clear_after_reset = 1'b0;
      clear_left = clear_length_min + $urandom % 70;
      clear_busy <= 1'b1;
    end
  end

  // The block judges a CLUSTER_ID write by the idle of the cycle before
  logic idle_before = 1'b0;

  always @(posedge clk) idle_before <= idle_rest & ~clear_busy;

  always @(negedge clk) begin
    idle_rest <= ($urandom % 100) < idle_percent;
    count_tri_in <= ($urandom % 100) < count_density;
    count_tri_dropped <= ($urandom % 100) < count_density;
    count_quad_walked <= ($urandom % 100) < count_density;
    count_beat_out <= ($urandom % 100) < count_density;
    count_tiles_culled <= (($urandom % 100) < count_density) ? 3'($urandom % 5) : 3'd0;
    count_upd_accepted <= ($urandom % 100) < count_density;
    count_upd_dropped <= ($urandom % 100) < count_density;
    count_stall <= ($urandom % 100) < count_density;
  end

  // Reference register model, stepped on the clk edges of the registers
  bit        model_hiz_enable;
  bit [2:0]  model_cluster_id;
  bit [12:0] model_x_min;
  bit [12:0] model_x_max;
  bit [12:0] model_y_min;
  bit [12:0] model_y_max;
  bit [31:0] model_counter [8];
  bit [2:0]  model_step [8];
  bit        model_clear_next;
  bit        model_done_next;
  bit [31:0] model_read_next;
  bit        model_error_next;
  bit        core_in_reset = 1'b1;

  function automatic bit [31:0] model_read(input bit [11:0] address, output bit error);
    bit [9:0] word = address[11:2];
    error = 1'b0;
    if (word == 10'h000) return 32'h5241_5354;
    if (word == 10'h001) return {31'd0, model_hiz_enable};
    if (word == 10'h002) return {29'd0, model_cluster_id};
    if (word == 10'h003) return {31'd0, clear_busy};
    if (word == 10'h004) return {30'd0, idle_rest & ~clear_busy, clear_busy};
    if (word == 10'h005) return {3'd0, model_x_max, 3'd0, model_x_min};
    if (word == 10'h006) return {3'd0, model_y_max, 3'd0, model_y_min};
    if (word == 10'h008) return 32'd0;
    if (word >= 10'h010 && word <= 10'h017) return model_counter[word - 10'h010];
    error = 1'b1;
    return 32'd0;
  endfunction

  task automatic model_reset();
    model_hiz_enable = 1'b1;
    model_cluster_id = 3'd0;
    model_x_min = 13'd0;
    model_x_max = 13'h1FFF;
    model_y_min = 13'd0;
    model_y_max = 13'h1FFF;
    for (int i = 0; i < 8; i++) begin
      model_counter[i] = 32'd0;
      model_step[i] = 3'd0;
    end
    model_clear_next = 1'b0;
    model_done_next = 1'b0;
  endtask

  // Scoreboard of the access on the bus and of one cut off by an APB reset
  bit        current_valid = 1'b0;
  bit        current_write;
  bit [11:0] current_address;
  bit [31:0] current_data;
  int        current_executed;
  bit [31:0] current_read;
  bit        current_error;
  bit        abandoned_valid = 1'b0;
  bit        abandoned_write;
  bit [11:0] abandoned_address;
  bit [31:0] abandoned_data;
  int        executions = 0;
  int        reset_falls = 0;
  int        request_falls_seen;

  // Staleness is judged from the bridge's own request flop: a request raised
  // before the synchronized core reset fell must never run after it.
  always @(negedge core_reset_n) reset_falls++;
  always @(posedge u_bridge.request) request_falls_seen = reset_falls;

  always @(posedge clk) begin
    bit        step_clear;
    bit        error;
    bit [31:0] value;
    bit        matched;

    // Answer and side effects of the previous request
    if (core_reset_n && reg_done !== model_done_next) fail("reg_done timing");
    if (core_reset_n && model_done_next && (reg_read_data !== model_read_next || reg_error !== model_error_next)) begin
      fail($sformatf("reg answer %h/%b, expected %h/%b", reg_read_data, reg_error, model_read_next, model_error_next));
    end
    if (core_reset_n && clear_request !== model_clear_next) fail("clear_request differs from the model");

    if (!core_reset_n) begin
      // A request from the cycle before the reset edge is dropped with it
      if (core_in_reset && reg_request !== 1'b0) fail("reg_request during core reset");
      core_in_reset = 1'b1;
      model_reset();
    end else begin
      core_in_reset = 1'b0;
      model_clear_next = 1'b0;
      model_done_next = reg_request;
      step_clear = 1'b0;

      if (reg_request) begin
        executions++;
        value = model_read(reg_address, error);
        if (reg_write && reg_address[11:2] == 10'h002 && !idle_before) error = 1'b1;
        model_read_next = reg_write ? 32'd0 : value;
        model_error_next = error;

        // Which APB access is this
        matched = 1'b0;
        if (current_valid && reg_write == current_write && reg_address == {current_address[11:2], 2'b00} &&
            (!reg_write || reg_write_data == current_data)) begin
          matched = 1'b1;
          current_executed++;
          current_read = model_read_next;
          current_error = error;
          if (request_falls_seen != reset_falls) fail($sformatf("request from before a core reset executed after it (reset pin %0.3f to %0.3f)", core_reset_fall, core_reset_rise));
          if (current_executed > 1) fail("access executed twice");
        end
        if (!matched && abandoned_valid && reg_write == abandoned_write && reg_address == {abandoned_address[11:2], 2'b00} &&
            (!reg_write || reg_write_data == abandoned_data)) begin
          matched = 1'b1;
          abandoned_valid = 1'b0;
          if (request_falls_seen != reset_falls) fail("cut-off request executed after a core reset");
        end
        if (!matched) fail($sformatf("request %h write %b matches no APB access", reg_address, reg_write));

        // Write effects
        if (reg_write && !error) begin
          case (reg_address[11:2])
            10'h001: model_hiz_enable = reg_write_data[0];
            10'h002: begin
              model_cluster_id = reg_write_data[2:0];
              model_clear_next = 1'b1;
            end
            10'h003: model_clear_next = reg_write_data[0] & ~clear_busy;
            10'h005: {model_x_max, model_x_min} = {reg_write_data[28:16], reg_write_data[12:0]};
            10'h006: {model_y_max, model_y_min} = {reg_write_data[28:16], reg_write_data[12:0]};
            10'h008: step_clear = reg_write_data[0];
            default: ;
          endcase
        end
      end

      // Counters, one cycle behind their input registers
      for (int i = 0; i < 8; i++) begin
        if (step_clear) model_counter[i] = 32'd0;
        else model_counter[i] = model_counter[i] + model_step[i];
      end
      model_step[0] = count_tri_in;
      model_step[1] = count_tri_dropped;
      model_step[2] = count_quad_walked;
      model_step[3] = count_beat_out;
      model_step[4] = count_tiles_culled;
      model_step[5] = count_upd_accepted;
      model_step[6] = count_upd_dropped;
      model_step[7] = count_stall;
    end
  end

  // Configuration outputs follow the model
  always @(negedge clk) begin
    if (core_reset_n === 1'b1 && !core_in_reset) begin
      if (hiz_enable !== model_hiz_enable || cluster_id !== model_cluster_id ||
          scissor_x_min !== model_x_min || scissor_x_max !== model_x_max ||
          scissor_y_min !== model_y_min || scissor_y_max !== model_y_max) begin
        fail("configuration outputs differ from the model");
      end
    end
  end

  // APB side checks: quiet while the APB reset is held, no answer without an access
  int apb_reset_edges = 0;
  int apb_run_edges = 0;

  // A master in reset has dropped psel while the bridge may still answer for
  // two edges, so the access-phase check waits for the synchronizer.
  always @(posedge apb_pclk) begin
    if (!apb_presetn) begin
      apb_reset_edges++;
      apb_run_edges = 0;
    end else begin
      apb_reset_edges = 0;
      apb_run_edges++;
    end
    if (apb_reset_edges >= 4 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)) fail("pready or pslverr high in APB reset");
    if (apb_run_edges >= 3 && apb_pready === 1'b1 && !(apb_psel && apb_penable)) fail("pready without an access phase");
    if (apb_pslverr === 1'b1 && apb_pready !== 1'b1) fail("pslverr without pready");
  end

  // Core reset pin history, in ns
  real core_reset_fall = -1.0e9;
  real core_reset_rise = -1.0e9;

  always @(negedge rst_n) core_reset_fall = $realtime;
  always @(posedge rst_n) core_reset_rise = $realtime;

  // APB master
  int accesses = 0;
  int okay_count = 0;
  int error_count = 0;
  int reset_errors = 0;
  int abandoned_count = 0;
  int first_cycle [3] = '{0, 0, 0};

  typedef enum {DONE_OKAY, DONE_ERROR, CUT_OFF} result_t;

  task automatic apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output result_t result);
    real started;
    int  cycles;
    bit  reset_seen;

    // Setup phase, driven between edges
    started = $realtime;
    reset_seen = !rst_n;
    current_valid = 1'b1;
    current_write = write;
    current_address = address;
    current_data = data;
    current_executed = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    accesses++;
    @(negedge apb_pclk);
    apb_penable = 1'b1;

    // Access phase
    cycles = 0;
    result = CUT_OFF;
    forever begin
      if (!rst_n) reset_seen = 1'b1;
      if (!apb_presetn) begin
        abandoned_valid = 1'b1;
        abandoned_write = write;
        abandoned_address = address;
        abandoned_data = data;
        current_valid = 1'b0;
        abandoned_count++;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        break;
      end
      if (apb_pready) begin
        @(posedge apb_pclk);
        read_data = apb_prdata;
        result = apb_pslverr ? DONE_ERROR : DONE_OKAY;
        break;
      end
      cycles++;
      if (cycles > TIMEOUT_PCLK) begin
        fail($sformatf("access to %h hangs", address));
        break;
      end
      @(negedge apb_pclk);
    end

    // Completion check against the executions seen at the registers
    if (result != CUT_OFF) begin
      if (!rst_n) reset_seen = 1'b1;
      if (core_reset_fall > started) reset_seen = 1'b1;
      if (result == DONE_OKAY) okay_count++;
      else error_count++;
      if (current_executed == 0) begin
        if (result == DONE_OKAY) fail($sformatf("access to %h completed without executing", address));
        else if (!reset_seen) fail($sformatf("access to %h refused though the core was out of reset", address));
        else if (read_data !== 32'd0) fail("refused access returned data");
        else reset_errors++;
      end else begin
        // Below the minimum reset length the alive flag can drop on the APB
        // side after the core has taken the access, so only a stale request
        // is a miss there.
        if (result == DONE_ERROR && !current_error && !reset_seen && !short_reset) fail($sformatf("access to %h got PSLVERR", address));
        if (result == DONE_OKAY && current_error) fail($sformatf("access to %h missed PSLVERR", address));
        if (!write && result == DONE_OKAY && read_data !== current_read) begin
          fail($sformatf("read %h gave %h, expected %h", address, read_data, current_read));
        end
      end
      current_valid = 1'b0;
      @(negedge apb_pclk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // Directed helpers
  bit short_reset = 1'b0;

  task automatic expect_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                               input bit want_error, input bit check_data, input bit [31:0] want_data);
    bit [31:0] read_data;
    result_t   result;
    apb_access(write, address, data, read_data, result);
    if (result == CUT_OFF) fail("directed access cut off");
    else if ((result == DONE_ERROR) != want_error && !(short_reset && result == DONE_ERROR)) fail($sformatf("access to %h: pslverr %0d, expected %0d", address, result == DONE_ERROR, want_error));
    else if (check_data && result != DONE_ERROR && read_data !== want_data) fail($sformatf("read %h gave %h, expected %h", address, read_data, want_data));
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge apb_pclk);
  endtask

  bit [11:0] mapped_addresses [16] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018, 12'h020,
                                       12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h058, 12'h05C};

  function automatic bit [11:0] random_address();
    int pick = $urandom % 100;
    if (pick < 70) return mapped_addresses[$urandom % 16] | 12'($urandom % 4);
    if (pick < 85) return 12'h01C | 12'($urandom % 4);
    return 12'($urandom);
  endfunction

  task automatic random_access();
    bit [31:0] read_data;
    result_t   result;
    bit [11:0] address = random_address();
    bit        write = $urandom % 2;
    bit [31:0] data = $urandom;
    // Keep the clear and counter-clear strobes occasional
    if (write && address[11:2] == 10'h008 && ($urandom % 4) != 0) data[0] = 1'b0;
    apb_access(write, address, data, read_data, result);
  endtask

  task automatic read_all();
    bit [31:0] read_data;
    result_t   result;
    for (int i = 0; i < 16; i++) begin
      apb_access(1'b0, mapped_addresses[i], 32'd0, read_data, result);
    end
  endtask

  task automatic random_state();
    bit [31:0] read_data;
    result_t   result;
    count_density = $urandom % 100;
    idle_percent = $urandom % 101;
    repeat (2 + $urandom % 6) begin
      apb_access(1'b1, mapped_addresses[1 + $urandom % 7], $urandom, read_data, result);
    end
    idle_cycles($urandom % 20);
  endtask

  // Resets at a chosen time, at their minimum lengths or longer
  task automatic pulse_core_reset(input real delay, input int cycles);
    fork
      begin
        #(delay);
        rst_n = 1'b0;
        #(cycles * CLK_PERIOD);
        rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic pulse_apb_reset(input real delay, input int cycles);
    fork
      begin
        #(delay);
        apb_presetn = 1'b0;
        #(cycles * PCLK_PERIOD);
        apb_presetn = 1'b1;
      end
    join_none
  endtask

  // One reset case: an access with the reset(s) falling at the given offset,
  // then an access in the first cycle after the last reset ends.
  task automatic reset_case(input int kind, input real offset, input int core_cycles, input int apb_cycles);
    bit [31:0] read_data;
    result_t   result;
    real       core_end;
    real       apb_end;
    real       last_end;
    real       now;

    random_state();
    @(negedge apb_pclk);
    now = $realtime;
    core_end = 0.0;
    apb_end = 0.0;
    if (kind != 1) begin
      pulse_core_reset(offset, core_cycles);
      core_end = now + offset + core_cycles * CLK_PERIOD;
    end
    if (kind != 0) begin
      real apb_offset = (kind == 2) ? offset + ($urandom % 1000) * 0.03 - 15.0 : offset;
      if (apb_offset < 0.0) apb_offset = 0.0;
      pulse_apb_reset(apb_offset, apb_cycles);
      apb_end = now + apb_offset + apb_cycles * PCLK_PERIOD;
    end
    last_end = core_end > apb_end ? core_end : apb_end;

    // The access across which the resets fall, and more while they last
    while ($realtime < last_end) begin
      random_access();
      if (!apb_presetn) begin
        wait (apb_presetn);
        @(negedge apb_pclk);
      end
      if ($realtime + 8 * PCLK_PERIOD > last_end) break;
    end

    // First cycle after the reset ends
    if ($realtime < last_end) begin
      wait ($realtime >= last_end);
      @(negedge apb_pclk);
    end
    if ($realtime - last_end <= PCLK_PERIOD) first_cycle[kind]++;
    expect_access(1'b0, 12'h000, 32'd0, 1'b0, 1'b1, 32'h5241_5354);
    random_access();
    random_access();
    if ($urandom % 4 == 0) read_all();
  endtask

  // Test sequence
  initial begin
    bit [31:0] read_data;
    result_t   result;
    real       offset;

    model_reset();

    // Power-up with both resets, released in random order
    #(100.0 + ($urandom % 1000) * 0.01);
    if ($urandom % 2) begin
      rst_n = 1'b1;
      #(($urandom % 1000) * 0.02);
      apb_presetn = 1'b1;
    end else begin
      apb_presetn = 1'b1;
      #(($urandom % 1000) * 0.02);
      rst_n = 1'b1;
    end
    @(negedge apb_pclk);

    // Reset values of every register
    expect_access(1'b0, 12'h000, 32'd0, 1'b0, 1'b1, 32'h5241_5354);
    expect_access(1'b0, 12'h004, 32'd0, 1'b0, 1'b1, 32'h0000_0001);
    expect_access(1'b0, 12'h008, 32'd0, 1'b0, 1'b1, 32'h0000_0000);
    expect_access(1'b0, 12'h014, 32'd0, 1'b0, 1'b1, 32'h1FFF_0000);
    expect_access(1'b0, 12'h018, 32'd0, 1'b0, 1'b1, 32'h1FFF_0000);
    expect_access(1'b0, 12'h020, 32'd0, 1'b0, 1'b1, 32'h0000_0000);
    read_all();

    // Read-write registers, fields and byte offsets
    expect_access(1'b1, 12'h004, 32'hFFFF_FFFE, 1'b0, 1'b0, 32'd0);
    expect_access(1'b0, 12'h004, 32'd0, 1'b0, 1'b1, 32'h0000_0000);
    expect_access(1'b1, 12'h006, 32'h0000_0001, 1'b0, 1'b0, 32'd0);
    expect_access(1'b0, 12'h007, 32'd0, 1'b0, 1'b1, 32'h0000_0001);
    expect_access(1'b1, 12'h014, 32'hFFFF_FFFF, 1'b0, 1'b0, 32'd0);
    expect_access(1'b0, 12'h014, 32'd0, 1'b0, 1'b1, 32'h1FFF_1FFF);
    expect_access(1'b1, 12'h018, 32'h0123_4567, 1'b0, 1'b0, 32'd0);
    expect_access(1'b0, 12'h018, 32'd0, 1'b0, 1'b1, 32'h0123_0567);

    // Read-only registers ignore writes
    expect_access(1'b1, 12'h000, 32'h0, 1'b0, 1'b0, 32'd0);
    expect_access(1'b0, 12'h000, 32'd0, 1'b0, 1'b1, 32'h5241_5354);
    expect_access(1'b1, 12'h040, 32'h0, 1'b0, 1'b0, 32'd0);

    // Unmapped addresses read 0 with PSLVERR, and writes there do nothing
    for (int a = 'h01C; a < 'h1000; a += (a < 'h100 ? 4 : 'h0F4)) begin
      if (a == 'h020 || (a >= 'h040 && a <= 'h05C)) continue;
      expect_access(1'b0, 12'(a), 32'd0, 1'b1, 1'b1, 32'd0);
      expect_access(1'b1, 12'(a), 32'hFFFF_FFFF, 1'b1, 1'b0, 32'd0);
    end
    read_all();

    // CLUSTER_ID only while idle, and then a clear
    clear_length_min = 300;
    wait (!clear_busy);
    idle_percent = 0;
    idle_cycles(2);
    expect_access(1'b1, 12'h008, 32'h5, 1'b1, 1'b0, 32'd0);
    expect_access(1'b0, 12'h008, 32'd0, 1'b0, 1'b1, 32'h0);
    expect_access(1'b0, 12'h010, 32'd0, 1'b0, 1'b1, 32'h0);
    idle_percent = 100;
    idle_cycles(2);
    expect_access(1'b0, 12'h010, 32'd0, 1'b0, 1'b1, 32'h2);
    expect_access(1'b1, 12'h008, 32'hFFFF_FFFD, 1'b0, 1'b0, 32'd0);
    expect_access(1'b0, 12'h008, 32'd0, 1'b0, 1'b1, 32'h5);
    expect_access(1'b0, 12'h00C, 32'd0, 1'b0, 1'b1, 32'h1);
    expect_access(1'b0, 12'h010, 32'd0, 1'b0, 1'b1, 32'h1);
    expect_access(1'b1, 12'h008, 32'h3, 1'b1, 1'b0, 32'd0);
    expect_access(1'b1, 12'h00C, 32'h1, 1'b0, 1'b0, 32'd0);
    wait (!clear_busy);
    idle_cycles(2);
    expect_access(1'b0, 12'h00C, 32'd0, 1'b0, 1'b1, 32'h0);
    expect_access(1'b1, 12'h00C, 32'h0, 1'b0, 1'b0, 32'd0);
    expect_access(1'b1, 12'h00C, 32'h1, 1'b0, 1'b0, 32'd0);
    expect_access(1'b0, 12'h00C, 32'd0, 1'b0, 1'b1, 32'h1);
    wait (!clear_busy);
    idle_percent = 50;
    clear_length_min = 10;

    // Counters, their clear and their wrap
    count_density = 100;
    idle_cycles(20);
    read_all();
    expect_access(1'b1, 12'h020, 32'h1, 1'b0, 1'b0, 32'd0);
    read_all();
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      model_counter[i] = 32'hFFFF_FF00 + 32'(i);
    end
    u_registers.tri_in = 32'hFFFF_FF00;
    u_registers.tri_dropped = 32'hFFFF_FF01;
    u_registers.quads_walked = 32'hFFFF_FF02;
    u_registers.beats_out = 32'hFFFF_FF03;
    u_registers.tiles_culled = 32'hFFFF_FF04;
    u_registers.upd_accepted = 32'hFFFF_FF05;
    u_registers.upd_dropped = 32'hFFFF_FF06;
    u_registers.stall_cycles = 32'hFFFF_FF07;
    read_all();
    idle_cycles(60);
    read_all();
    count_density = 30;

    // Random traffic
    repeat (400) begin
      random_access();
      if ($urandom % 3 == 0) idle_cycles($urandom % 8);
    end

    // Long core reset: accesses inside it are refused without effect
    random_state();
    pulse_core_reset(0.0, 600);
    idle_cycles(6);
    repeat (8) expect_access(1'b1, 12'h014, 32'h0ABC_0DEF, 1'b1, 1'b1, 32'd0);
    wait (rst_n);
    @(negedge apb_pclk);
    expect_access(1'b0, 12'h014, 32'd0, 1'b0, 1'b1, 32'h1FFF_0000);
    read_all();

    // Each reset alone, both together, at minimum length, swept over an access
    for (int kind = 0; kind < 3; kind++) begin
      for (int step = 0; step < 48; step++) begin
        offset = step * CLK_PERIOD + ($urandom % 1000) * CLK_PERIOD / 1000.0;
        reset_case(kind, offset, CORE_RESET_MIN, APB_RESET_MIN);
      end
    end

    // Random lengths and overlaps
    repeat (60) begin
      int kind = $urandom % 3;
      offset = ($urandom % 60000) * 0.001;
      reset_case(kind, offset, CORE_RESET_MIN + (($urandom % 2) ? 0 : $urandom % 200),
                 APB_RESET_MIN + (($urandom % 2) ? 0 : $urandom % 20));
    end

    // Core resets shorter than the minimum still never run a stale request
    short_reset = 1'b1;
    for (int cycles = 4; cycles < CORE_RESET_MIN; cycles++) begin
      offset = ($urandom % 40000) * 0.001;
      reset_case(0, offset, cycles, APB_RESET_MIN);
    end

    read_all();
    idle_cycles(10);
    $display("accesses %0d, okay %0d, pslverr %0d (core reset %0d), cut off %0d, executions %0d",
             accesses, okay_count, error_count, reset_errors, abandoned_count, executions);
    $display("first-cycle accesses after core reset %0d, APB reset %0d, both %0d",
             first_cycle[0], first_cycle[1], first_cycle[2]);
    if (first_cycle[0] == 0 || first_cycle[1] == 0 || first_cycle[2] == 0) fail("a reset kind never had an access in its first cycle");
    if (errors == 0) $display("APB UNIT PASS seed %0d", seed);
    else $display("APB UNIT FAIL seed %0d: %0d errors", seed, errors);
    $finish;
  end

endmodule
