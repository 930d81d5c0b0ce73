// Four-state check: no control output is unknown once reset has acted, and a
// triangle sent after the post-reset clear comes out with known handshakes.
`timescale 1ns/1ps
module four_state_tb;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          apb_pclk = 1'b0;
  reg          apb_presetn = 1'b0;
  reg          tri_valid = 1'b0;
  reg  [207:0] tri_data = 208'd0;
  reg          coef_ready = 1'b1;
  reg          tile_ready = 1'b1;
  reg          upd_valid = 1'b0;
  reg  [63:0]  upd_data = 64'd0;
  wire         tri_ready;
  wire         coef_valid;
  wire [255:0] coef_data;
  wire         tile_valid;
  wire [63:0]  tile_data;
  wire         upd_credit;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [16:0]  scan_out;

  integer cycle;
  integer errors = 0;
  integer credits = 0;
  integer packets = 0;
  integer lasts = 0;
  reg     taken = 1'b0;

  always #0.470588 clk = ~clk;
  always #2.5 apb_pclk = ~apb_pclk;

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
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  // Control outputs must be known in every cycle after reset has acted
  task check_known;
    begin
      if (^{tri_ready, coef_valid, tile_valid, upd_credit} === 1'bx) begin
        errors = errors + 1;
        $display("FAIL cycle %0d: core control output unknown: tri_ready=%b coef_valid=%b tile_valid=%b upd_credit=%b",
                 cycle, tri_ready, coef_valid, tile_valid, upd_credit);
      end
      if (^{apb_pready, apb_pslverr} === 1'bx) begin
        errors = errors + 1;
        $display("FAIL cycle %0d: APB control output unknown", cycle);
      end
      if (coef_valid === 1'b1 && ^coef_data === 1'bx) begin
        errors = errors + 1;
        $display("FAIL cycle %0d: coefficient packet unknown while valid", cycle);
      end
      if (tile_valid === 1'b1 && ^tile_data === 1'bx) begin
        errors = errors + 1;
        $display("FAIL cycle %0d: tile beat unknown while valid", cycle);
      end
    end
  endtask

  // One small front-facing triangle over quad (0, 0), cluster 0, LESS with HiZ
  initial begin
    tri_data[17:0]    = 18'd16;
    tri_data[35:18]   = 18'd16;
    tri_data[59:36]   = 24'h100000;
    tri_data[77:60]   = 18'd16;
    tri_data[95:78]   = 18'd400;
    tri_data[119:96]  = 24'h100000;
    tri_data[137:120] = 18'd400;
    tri_data[155:138] = 18'd16;
    tri_data[179:156] = 24'h100000;
    tri_data[195:180] = 16'h1234;
    tri_data[207:196] = 12'h019;
  end

  initial begin
    for (cycle = 0; cycle < 1200; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == 40) begin
        rst_n = 1'b1;
      end
      if (cycle == 10) begin
        apb_presetn = 1'b1;
      end
      if (cycle > 8) begin
        check_known;
      end
      if (cycle > 40 && upd_credit === 1'b1) begin
        credits = credits + 1;
      end
      if (coef_valid === 1'b1 && coef_ready) begin
        packets = packets + 1;
      end
      if (tile_valid === 1'b1 && tile_ready && tile_data[46] === 1'b1) begin
        lasts = lasts + 1;
      end
      if (tri_valid && tri_ready === 1'b1) begin
        tri_valid = 1'b0;
        taken = 1'b1;
      end else if (credits == 8 && !taken) begin
        tri_valid = 1'b1;
      end
    end
    if (credits != 8 || !taken) begin
      errors = errors + 1;
      $display("FAIL: %0d credits after the post-reset clear, triangle taken %b", credits, taken);
    end
    if (packets != 1 || lasts != 1) begin
      errors = errors + 1;
      $display("FAIL: %0d packets and %0d last beats for one triangle", packets, lasts);
    end
    if (errors == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
