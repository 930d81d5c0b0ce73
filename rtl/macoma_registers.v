// Configuration, status and counter registers behind the APB bridge. Each
// request from the bridge is decoded and applied at the end of its cycle, and
// the answer is registered, so reg_done follows reg_request by one cycle.
// The count inputs are registered where they arrive, since they come from
// the far end of the strip.
module macoma_registers (
  input  wire        clk,
  input  wire        reset_n,

  input  wire        reg_request,
  input  wire        reg_write,
  input  wire [11:0] reg_address,
  input  wire [31:0] reg_write_data,
  output reg         reg_done,
  output reg  [31:0] reg_read_data,
  output reg         reg_error,

  output reg         hiz_enable,
  output reg  [2:0]  cluster_id,
  output reg  [12:0] scissor_x_min,
  output reg  [12:0] scissor_x_max,
  output reg  [12:0] scissor_y_min,
  output reg  [12:0] scissor_y_max,
  output reg         clear_request,
  input  wire        clear_busy,
  input  wire        idle,

  input  wire        count_tri_in,
  input  wire        count_tri_dropped,
  input  wire        count_quad_walked,
  input  wire        count_beat_out,
  input  wire [2:0]  count_tiles_culled,
  input  wire        count_upd_accepted,
  input  wire        count_upd_dropped,
  input  wire        count_stall
);

  localparam [31:0] BLOCK_ID = 32'h5241_5354;

  // Address decode
  wire [9:0] word = reg_address[11:2];
  wire hit_id = word == 10'h000;
  wire hit_control = word == 10'h001;
  wire hit_cluster_id = word == 10'h002;
  wire hit_clear = word == 10'h003;
  wire hit_status = word == 10'h004;
  wire hit_scissor_x = word == 10'h005;
  wire hit_scissor_y = word == 10'h006;
  wire hit_counter_clear = word == 10'h008;
  wire hit_counter = word[9:3] == 7'h02;
  wire mapped = hit_id | hit_control | hit_cluster_id | hit_clear | hit_status | hit_scissor_x | hit_scissor_y | hit_counter_clear | hit_counter;

  // Idle is gathered from every unit, so we take it a cycle late. A triangle
  // or an update that arrives in that cycle falls inside the access, where
  // the order is free.
  reg idle_seen;

  always @(posedge clk) begin
    idle_seen <= idle;
  end

  // Write strobes
  wire write_access = reg_request & reg_write;
  wire cluster_id_refused = hit_cluster_id & ~idle_seen;
  wire write_control = write_access & hit_control;
  wire write_cluster_id = write_access & hit_cluster_id & idle_seen;
  wire write_scissor_x = write_access & hit_scissor_x;
  wire write_scissor_y = write_access & hit_scissor_y;
  wire start_clear = write_access & hit_clear & reg_write_data[0] & ~clear_busy;
  wire counter_clear = write_access & hit_counter_clear & reg_write_data[0];

  // Configuration
  always @(posedge clk) begin
    if (!reset_n) begin
      hiz_enable <= 1'b1;
      cluster_id <= 3'd0;
      scissor_x_min <= 13'd0;
      scissor_x_max <= 13'h1FFF;
      scissor_y_min <= 13'd0;
      scissor_y_max <= 13'h1FFF;
      clear_request <= 1'b0;
    end else begin
      if (write_control) begin
        hiz_enable <= reg_write_data[0];
      end

      if (write_cluster_id) begin
        cluster_id <= reg_write_data[2:0];
      end

      if (write_scissor_x) begin
        scissor_x_min <= reg_write_data[12:0];
        scissor_x_max <= reg_write_data[28:16];
      end

      if (write_scissor_y) begin
        scissor_y_min <= reg_write_data[12:0];
        scissor_y_max <= reg_write_data[28:16];
      end

      // A CLEAR write during a clear has no further effect.
      clear_request <= write_cluster_id | start_clear;
    end
  end

  // Count input registers
  reg       tri_in_step;
  reg       tri_dropped_step;
  reg       quad_walked_step;
  reg       beat_out_step;
  reg [2:0] tiles_culled_step;
  reg       upd_accepted_step;
  reg       upd_dropped_step;
  reg       stall_step;

  always @(posedge clk) begin
    if (!reset_n) begin
      tri_in_step <= 1'b0;
      tri_dropped_step <= 1'b0;
      quad_walked_step <= 1'b0;
      beat_out_step <= 1'b0;
      tiles_culled_step <= 3'd0;
      upd_accepted_step <= 1'b0;
      upd_dropped_step <= 1'b0;
      stall_step <= 1'b0;
    end else begin
      tri_in_step <= count_tri_in;
      tri_dropped_step <= count_tri_dropped;
      quad_walked_step <= count_quad_walked;
      beat_out_step <= count_beat_out;
      tiles_culled_step <= count_tiles_culled;
      upd_accepted_step <= count_upd_accepted;
      upd_dropped_step <= count_upd_dropped;
      stall_step <= count_stall;
    end
  end

  // Counters
  reg [31:0] tri_in;
  reg [31:0] tri_dropped;
  reg [31:0] quads_walked;
  reg [31:0] beats_out;
  reg [31:0] tiles_culled;
  reg [31:0] upd_accepted;
  reg [31:0] upd_dropped;
  reg [31:0] stall_cycles;

  always @(posedge clk) begin
    if (!reset_n | counter_clear) begin
      tri_in <= 32'd0;
      tri_dropped <= 32'd0;
      quads_walked <= 32'd0;
      beats_out <= 32'd0;
      tiles_culled <= 32'd0;
      upd_accepted <= 32'd0;
      upd_dropped <= 32'd0;
      stall_cycles <= 32'd0;
    end else begin
      tri_in <= tri_in + tri_in_step;
      tri_dropped <= tri_dropped + tri_dropped_step;
      quads_walked <= quads_walked + quad_walked_step;
      beats_out <= beats_out + beat_out_step;
      tiles_culled <= tiles_culled + {29'd0, tiles_culled_step};
      upd_accepted <= upd_accepted + upd_accepted_step;
      upd_dropped <= upd_dropped + upd_dropped_step;
      stall_cycles <= stall_cycles + stall_step;
    end
  end

  // Read multiplexer
  reg [31:0] counter_value;
  reg [31:0] read_value;

  always @(*) begin
    case (word[2:0])
      3'd0: counter_value = tri_in;
      3'd1: counter_value = tri_dropped;
      3'd2: counter_value = quads_walked;
      3'd3: counter_value = beats_out;
      3'd4: counter_value = tiles_culled;
      3'd5: counter_value = upd_accepted;
      3'd6: counter_value = upd_dropped;
      default: counter_value = stall_cycles;
    endcase
  end

  always @(*) begin
    read_value = 32'd0;
    if (hit_id) begin
      read_value = BLOCK_ID;
    end
    if (hit_control) begin
      read_value = {31'd0, hiz_enable};
    end
    if (hit_cluster_id) begin
      read_value = {29'd0, cluster_id};
    end
    if (hit_clear | hit_status) begin
      read_value[0] = clear_busy;
    end
    if (hit_status) begin
      read_value[1] = idle;
    end
    if (hit_scissor_x) begin
      read_value = {3'd0, scissor_x_max, 3'd0, scissor_x_min};
    end
    if (hit_scissor_y) begin
      read_value = {3'd0, scissor_y_max, 3'd0, scissor_y_min};
    end
    if (hit_counter) begin
      read_value = counter_value;
    end
  end

  // Answer
  always @(posedge clk) begin
    if (!reset_n) begin
      reg_done <= 1'b0;
    end else begin
      reg_done <= reg_request;
    end
  end

  always @(posedge clk) begin
    if (reg_request) begin
      reg_read_data <= reg_write ? 32'd0 : read_value;
      reg_error <= ~mapped | (reg_write & cluster_id_refused);
    end
  end

endmodule
