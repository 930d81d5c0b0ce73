// Unit bench of the reciprocal: every area below 2^EXHAUSTIVE_BITS, then random areas of
// every bit length, with random freezes. Each result is compared with the rounded quotient
// round(2^(n+23) / a) formed by plain division.
module tb_reciprocal;

  parameter integer EXHAUSTIVE_BITS = 20;
  parameter integer RANDOM_COUNT = 400000;
  parameter integer STEPS = 3;

  localparam integer LATENCY = 24 / STEPS + 1;

  reg         clk = 1'b0;
  reg         reset_n = 1'b0;
  reg         advance = 1'b0;
  reg         phase = 1'b0;
  reg         area_valid = 1'b0;
  reg  [36:0] area = 37'd0;
  wire [24:0] reciprocal;
  wire [5:0]  shift;

  macoma_reciprocal #(.STEPS(STEPS)) dut (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (1'b0),
    .advance    (advance),
    .phase      (phase),
    .area_valid (area_valid),
    .area       (area),
    .reciprocal (reciprocal),
    .shift      (shift)
  );

  always #5 clk = ~clk;

  // Expected results in flight, indexed by the count of advancing cycles
  reg  [36:0] pending_area  [0:63];
  reg         pending_valid [0:63];
  integer     advanced = 0;
  integer     checked = 0;
  integer     errors = 0;
  longint     sent = 0;
  longint     total;
  longint     next_area;

  function automatic [24:0] expected_reciprocal(input [36:0] value);
    integer length;
    logic [127:0] numerator;
    logic [127:0] quotient;
    begin
      length = 0;
      for (int k = 0; k < 37; k++) if (value[k]) length = k + 1;
      numerator = 128'd1 << (length + 24);
      quotient = numerator / value;
      expected_reciprocal = (quotient + 1) >> 1;
    end
  endfunction

  function automatic [5:0] expected_shift(input [36:0] value);
    integer length;
    begin
      length = 0;
      for (int k = 0; k < 37; k++) if (value[k]) length = k + 1;
      expected_shift = length - 1;
    end
  endfunction

  function automatic [36:0] random_area();
    integer length;
    logic [63:0] bits;
    begin
      length = 1 + ($urandom % 37);
      bits = {$urandom, $urandom};
      bits = bits & ((64'd1 << length) - 1);
      bits[length-1] = 1'b1;
      if (($urandom % 8) == 0) bits = 64'd1 << (length - 1);
      if (($urandom % 8) == 1) bits = (64'd1 << length) - 1;
      random_area = bits[36:0];
    end
  endfunction

  initial begin
    for (int k = 0; k < 64; k++) pending_valid[k] = 1'b0;
    total = (64'd1 << EXHAUSTIVE_BITS) - 1 + RANDOM_COUNT;
    next_area = 1;
    repeat (4) @(posedge clk);
    reset_n = 1'b1;
    while (checked < total) begin
      @(negedge clk);
      advance = ($urandom % 10) != 0;
      area_valid = 1'b0;
      if (!phase && sent < total) begin
        area_valid = 1'b1;
        if (next_area < (64'd1 << EXHAUSTIVE_BITS)) area = next_area[36:0];
        else area = random_area();
      end
      @(posedge clk);
      #1;
      if (advance) begin
        if (area_valid && !phase) begin
          pending_area[(advanced + LATENCY) % 64] = area;
          pending_valid[(advanced + LATENCY) % 64] = 1'b1;
          sent++;
          next_area++;
        end
        if (pending_valid[advanced % 64]) begin
          if (reciprocal !== expected_reciprocal(pending_area[advanced % 64]) || shift !== expected_shift(pending_area[advanced % 64])) begin
            errors++;
            if (errors < 10) $display("MISMATCH area=%0d got R=%0d shift=%0d expected R=%0d shift=%0d", pending_area[advanced % 64], reciprocal, shift, expected_reciprocal(pending_area[advanced % 64]), expected_shift(pending_area[advanced % 64]));
          end
          pending_valid[advanced % 64] = 1'b0;
          checked++;
        end
        advanced++;
        phase = ~phase;
      end
    end
    $display("reciprocal: %0d results checked, %0d mismatches", checked, errors);
    if (errors == 0) $display("PASS"); else $display("FAIL");
    $finish;
  end

endmodule
