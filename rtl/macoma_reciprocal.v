// Reciprocal of twice the triangle area, R = round(2^(n+23) / a), exactly rounded.
// The area is normalized to a divisor d in [1/2, 1), and a radix-2 SRT divider with a
// carry-save remainder forms 1/(2d) to 25 digits, STEPS digits a cycle. Each of the
// 12 / STEPS divider blocks runs twice for a triangle, once in each cycle of its two-cycle
// slot, so an operand is taken in phase 0 and its result is loaded 24 / STEPS + 1 cycles
// later, at the end of a phase 1 cycle.
module macoma_reciprocal #(
  parameter STEPS = 3
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,
  input  wire        advance,
  input  wire        phase,
  input  wire        area_valid,
  input  wire [36:0] area,
  output reg  [24:0] reciprocal,
  output reg  [5:0]  shift
);

  // Next-digit selection from the top bits of 2w, which are bits 38:35 of sum and carry
  function [1:0] srt_select;
    input [3:0] sum_top;
    input [3:0] carry_top;
    reg   [3:0] estimate;
    begin
      estimate = sum_top + carry_top;
      srt_select = {~estimate[3], estimate[3] & ~(&estimate[2:0])};
    end
  endfunction

  // One SRT step with the digit already chosen. The remainder w is kept as sum and
  // carry, 40 bits with three integer bits. The operand for digit +1 is the one's
  // complement of d, and its missing ulp goes into the free carry bit. The next digit is
  // chosen for each of the three possible digits from the top bits alone and then picked
  // by this step's digit, so the wide operand select stays off the digit-to-digit path.
  function [81:0] srt_step;
    input [39:0] sum;
    input [39:0] carry;
    input        up;
    input        down;
    input [36:0] divisor;
    reg   [39:0] sum_doubled;
    reg   [39:0] carry_doubled;
    reg   [39:0] operand;
    reg   [39:0] next_sum;
    reg   [39:0] next_carry;
    reg   [4:0]  top_plus;
    reg   [4:0]  top_minus;
    reg   [1:0]  choice_plus;
    reg   [1:0]  choice_zero;
    reg   [1:0]  choice_minus;
    reg   [1:0]  choice;
    begin
      sum_doubled = {sum[38:0], 1'b0};
      carry_doubled = {carry[38:0], 1'b0};
      operand = up ? ~{3'b000, divisor} : (down ? {3'b000, divisor} : 40'd0);
      next_sum = sum_doubled ^ carry_doubled ^ operand;
      next_carry = {((sum_doubled[38:0] & carry_doubled[38:0]) | (sum_doubled[38:0] & operand[38:0]) | (carry_doubled[38:0] & operand[38:0])), up};
      top_plus = ~{2'b00, divisor[36:34]};
      top_minus = {2'b00, divisor[36:34]};
      choice_plus = srt_select(sum_doubled[38:35] ^ carry_doubled[38:35] ^ top_plus[4:1],
                               (sum_doubled[37:34] & carry_doubled[37:34]) | (sum_doubled[37:34] & top_plus[3:0]) | (carry_doubled[37:34] & top_plus[3:0]));
      choice_zero = srt_select(sum_doubled[38:35] ^ carry_doubled[38:35],
                               sum_doubled[37:34] & carry_doubled[37:34]);
      choice_minus = srt_select(sum_doubled[38:35] ^ carry_doubled[38:35] ^ top_minus[4:1],
                                (sum_doubled[37:34] & carry_doubled[37:34]) | (sum_doubled[37:34] & top_minus[3:0]) | (carry_doubled[37:34] & top_minus[3:0]));
      choice = up ? choice_plus : (down ? choice_minus : choice_zero);
      srt_step = {choice, next_carry, next_sum};
    end
  endfunction

  // Normalize
  reg  [5:0]  leading_zeros;
  integer     bit_index;

  always @(*) begin
    leading_zeros = 6'd0;
    for (bit_index = 0; bit_index < 37; bit_index = bit_index + 1) begin
      if (area[bit_index]) begin
        leading_zeros = 6'd36 - bit_index[5:0];
      end
    end
  end

  wire [36:0] normalized = area << leading_zeros;

  reg         norm_valid;
  reg  [36:0] norm_divisor;
  reg  [5:0]  norm_shift;

  wire norm_load = advance & ~phase & area_valid;
  wire norm_clk;

  macoma_clock_gate u_norm_gate (
    .clk       (clk),
    .enable    (norm_load),
    .scan_en   (scan_en),
    .gated_clk (norm_clk)
  );

  always @(posedge norm_clk) begin
    norm_divisor <= normalized;
    norm_shift <= 6'd36 - leading_zeros;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      norm_valid <= 1'b0;
    end else if (advance & ~phase) begin
      norm_valid <= area_valid;
    end
  end

  // Divider blocks. Block k holds digits q1 to q(2 STEPS k + 1) as separate plus and
  // minus vectors, and the digit chosen for its next step. The first two digits are
  // always 1, so the chain starts from the remainder 1 - d with a pending digit of 1.
  localparam BLOCKS = 12 / STEPS;

  wire [39:0]     chain_sum     [0:BLOCKS];
  wire [39:0]     chain_carry   [0:BLOCKS];
  wire [36:0]     chain_divisor [0:BLOCKS];
  wire [5:0]      chain_shift   [0:BLOCKS];
  wire [24:0]     chain_plus    [0:BLOCKS];
  wire [24:0]     chain_minus   [0:BLOCKS];
  wire [BLOCKS:0] chain_up;
  wire [BLOCKS:0] chain_down;
  wire [BLOCKS:0] chain_valid;

  assign chain_sum[0] = {3'b000, ~norm_divisor};
  assign chain_carry[0] = 40'd1;
  assign chain_divisor[0] = norm_divisor;
  assign chain_shift[0] = norm_shift;
  assign chain_plus[0] = 25'd1;
  assign chain_minus[0] = 25'd0;
  assign chain_up[0] = 1'b1;
  assign chain_down[0] = 1'b0;
  assign chain_valid[0] = norm_valid;

  genvar block;
  genvar digit;
  generate
    for (block = 1; block <= BLOCKS; block = block + 1) begin : g_block
      localparam DIGITS = 2 * STEPS * block + 1;

      reg  [39:0]       block_sum;
      reg  [39:0]       block_carry;
      reg  [36:0]       block_divisor;
      reg  [5:0]        block_shift;
      reg  [DIGITS-1:0] block_plus;
      reg  [DIGITS-1:0] block_minus;
      reg               block_up;
      reg               block_down;
      reg               block_valid;

      // A copy of the slot phase for the block's own input multiplexers, which would
      // otherwise hang some hundred loads on one flop. It toggles with `phase`.
      (* keep *) reg    block_phase;

      // Phase 1 starts a triangle from the previous block, phase 0 continues it
      wire [39:0]       in_sum = block_phase ? chain_sum[block-1] : block_sum;
      wire [39:0]       in_carry = block_phase ? chain_carry[block-1] : block_carry;
      wire [36:0]       in_divisor = block_phase ? chain_divisor[block-1] : block_divisor;
      wire [5:0]        in_shift = block_phase ? chain_shift[block-1] : block_shift;
      wire              in_up = block_phase ? chain_up[block-1] : block_up;
      wire              in_down = block_phase ? chain_down[block-1] : block_down;
      wire [DIGITS-STEPS-1:0] in_plus = block_phase ? chain_plus[block-1][DIGITS-STEPS-1:0] : block_plus[DIGITS-STEPS-1:0];
      wire [DIGITS-STEPS-1:0] in_minus = block_phase ? chain_minus[block-1][DIGITS-STEPS-1:0] : block_minus[DIGITS-STEPS-1:0];

      wire [81:0]      step [0:STEPS];
      wire [STEPS-1:0] step_up;
      wire [STEPS-1:0] step_down;

      assign step[0] = {in_up, in_down, in_carry, in_sum};

      for (digit = 1; digit <= STEPS; digit = digit + 1) begin : g_step
        assign step[digit] = srt_step(step[digit-1][39:0], step[digit-1][79:40], step[digit-1][81], step[digit-1][80], in_divisor);
        assign step_up[STEPS-digit] = step[digit-1][81];
        assign step_down[STEPS-digit] = step[digit-1][80];
      end

      wire block_load = advance & (phase ? chain_valid[block-1] : block_valid);
      wire block_clk;

      macoma_clock_gate u_block_gate (
        .clk       (clk),
        .enable    (block_load),
        .scan_en   (scan_en),
        .gated_clk (block_clk)
      );

      always @(posedge block_clk) begin
        block_sum <= step[STEPS][39:0];
        block_carry <= step[STEPS][79:40];
        block_up <= step[STEPS][81];
        block_down <= step[STEPS][80];
        block_divisor <= in_divisor;
        block_shift <= in_shift;
        block_plus <= {in_plus, step_up};
        block_minus <= {in_minus, step_down};
      end

      always @(posedge clk) begin
        if (!reset_n) begin
          block_phase <= 1'b0;
        end else begin
          block_phase <= block_phase ^ advance;
        end
      end

      always @(posedge clk) begin
        if (!reset_n) begin
          block_valid <= 1'b0;
        end else if (advance & phase) begin
          block_valid <= chain_valid[block-1];
        end
      end

      assign chain_sum[block] = block_sum;
      assign chain_carry[block] = block_carry;
      assign chain_divisor[block] = block_divisor;
      assign chain_shift[block] = block_shift;
      assign chain_plus[block][DIGITS-1:0] = block_plus;
      assign chain_minus[block][DIGITS-1:0] = block_minus;
      if (DIGITS < 25) begin : g_pad
        assign chain_plus[block][24:DIGITS] = {(25-DIGITS){1'b0}};
        assign chain_minus[block][24:DIGITS] = {(25-DIGITS){1'b0}};
      end
      assign chain_up[block] = block_up;
      assign chain_down[block] = block_down;
      assign chain_valid[block] = block_valid;
    end
  endgenerate

  // Final rounding. Q = plus - minus is the quotient of 2^61 / d scaled to 25 digits, and
  // the floor is Q - 1 when the last remainder is negative. R = (floor + 1) / 2, so we
  // form Q and Q + 1 side by side and let the remainder sign pick one.
  wire [39:0] remainder = chain_sum[BLOCKS] + chain_carry[BLOCKS];
  wire [25:0] quotient = {1'b0, chain_plus[BLOCKS]} + {1'b1, ~chain_minus[BLOCKS]} + 26'd1;
  wire [25:0] quotient_up = {1'b0, chain_plus[BLOCKS]} + {1'b1, ~chain_minus[BLOCKS]} + 26'd2;
  wire [24:0] rounded = remainder[39] ? quotient[25:1] : quotient_up[25:1];

  wire result_load = advance & phase & chain_valid[BLOCKS];
  wire result_clk;

  macoma_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always @(posedge result_clk) begin
    reciprocal <= rounded;
    shift <= chain_shift[BLOCKS];
  end

endmodule
