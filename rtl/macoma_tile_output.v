// Tile output: the tile port register and an eight-entry FIFO behind it. A
// collected beat goes straight into the port register when the register is
// empty or its beat is being taken and the FIFO is empty, and into the FIFO
// otherwise. The port register loads on the raw tile_ready pin, so a beat is
// never lost or shown twice.
module macoma_tile_output (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        beat_valid,
  input  wire [46:0] beat_data,

  output reg         tile_valid,
  input  wire        tile_ready,
  output wire [63:0] tile_data,

  output wire [3:0]  occupancy,
  output wire        idle,
  output reg         count_beat_out
);

  // Local reset, one cycle after the core reset
  (* keep *) reg reset_local_n;

  always @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  reg  [46:0] port_data;
  wire [375:0] fifo_bus;
  reg  [2:0]  write_pointer;
  reg  [2:0]  read_pointer;
  reg  [3:0]  fifo_count;

  wire fifo_nonempty = fifo_count != 4'd0;
  wire port_load = ~tile_valid | tile_ready;
  wire fifo_pop = port_load & fifo_nonempty;
  wire fifo_push = beat_valid & (fifo_nonempty | ~port_load);

  // Port register
  wire port_clk;

  macoma_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load & (fifo_nonempty | beat_valid)),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always @(posedge port_clk) begin
    port_data <= fifo_nonempty ? fifo_bus[47*read_pointer +: 47] : beat_data;
  end

  always @(posedge clk) begin
    if (!reset_local_n) begin
      tile_valid <= 1'b0;
      count_beat_out <= 1'b0;
    end else begin
      count_beat_out <= tile_valid & tile_ready;
      if (port_load) begin
        tile_valid <= fifo_nonempty | beat_valid;
      end
    end
  end

  assign tile_data = {17'd0, port_data};

  // FIFO
  always @(posedge clk) begin
    if (!reset_local_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (fifo_push & ~fifo_pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (~fifo_push & fifo_pop) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  // The stall keeps the FIFO from filling, counting every beat in flight
  always @(posedge clk) begin
    if (reset_local_n & fifo_push) begin
      assert (fifo_count != 4'd8);
    end
  end

  genvar slot;
  generate
    for (slot = 0; slot < 8; slot = slot + 1) begin : g_fifo
      wire        slot_clk;
      reg  [46:0] entry;

      macoma_clock_gate u_slot_gate (
        .clk       (clk),
        .enable    (fifo_push & (write_pointer == slot)),
        .scan_en   (scan_en),
        .gated_clk (slot_clk)
      );

      always @(posedge slot_clk) begin
        entry <= beat_data;
      end

      assign fifo_bus[47*slot +: 47] = entry;
    end
  endgenerate

  assign occupancy = fifo_count + {3'd0, tile_valid};
  assign idle = ~tile_valid & ~fifo_nonempty;

endmodule
