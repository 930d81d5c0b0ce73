// Four-entry buffer between setup and the walker, and the coefficient port.
// Entries are written in order and carry three pointers: loaded into the port
// register, sent on the port, and taken by the walker. The walker may take an
// entry only once its packet has been sent, and taking frees the entry. The
// entries themselves serve as the skid in front of the port register, so only
// the port register's load and its valid bit see the raw coef_ready pin.
module macoma_coef_buffer (
  input  wire         clk,
  input  wire         reset_n,
  input  wire         scan_en,
  input  wire         stall_next,

  input  wire         record_valid,
  input  wire [255:0] record_packet,
  input  wire [433:0] record_walk,
  output reg          buffer_hold,

  output reg          coef_valid,
  input  wire         coef_ready,
  output reg  [255:0] coef_data,

  output wire         entry_valid,
  output wire [255:0] entry_packet,
  output wire [433:0] entry_walk,
  input  wire         entry_take,

  output wire         idle
);

  // Stall copy
  (* keep *) reg stall;

  always @(posedge clk) begin
    if (!reset_n) begin
      stall <= 1'b0;
    end else begin
      stall <= stall_next;
    end
  end

  // Pointers carry a wrap bit, so equal pointers mean empty
  reg [2:0] write_pointer;
  reg [2:0] load_pointer;
  reg [2:0] sent_pointer;
  reg [2:0] take_pointer;

  // Registered copies of the port handshake, one cycle late
  reg ready_copy;
  reg valid_copy;
  reg load_offered;

  wire       write = record_valid & ~stall & ~buffer_hold;
  wire [2:0] load_count = load_pointer + {2'd0, load_offered & (~valid_copy | ready_copy)};
  wire [2:0] sent_count = sent_pointer + {2'd0, valid_copy & ready_copy};
  wire       candidate_valid = load_count != write_pointer;

  wire [2:0] write_next = write_pointer + {2'd0, write};
  wire [2:0] take_next = take_pointer + {2'd0, entry_take};
  wire [2:0] occupancy_next = write_next - take_next;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      load_pointer <= 3'd0;
      sent_pointer <= 3'd0;
      take_pointer <= 3'd0;
      buffer_hold <= 1'b0;
      ready_copy <= 1'b0;
      valid_copy <= 1'b0;
      load_offered <= 1'b0;
    end else begin
      write_pointer <= write_next;
      load_pointer <= load_count;
      sent_pointer <= sent_count;
      take_pointer <= take_next;
      buffer_hold <= occupancy_next[2];
      ready_copy <= coef_ready;
      valid_copy <= coef_valid;
      load_offered <= candidate_valid;
    end
  end

  // Entries
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      reg [255:0] packet;
      reg [433:0] walk;
      wire        entry_clk;

      macoma_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write & (write_pointer[1:0] == e)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        packet <= record_packet;
        walk <= record_walk;
      end
    end
  endgenerate

  function [255:0] packet_at;
    input [1:0] index;
    begin
      case (index)
        2'd0: packet_at = g_entry[0].packet;
        2'd1: packet_at = g_entry[1].packet;
        2'd2: packet_at = g_entry[2].packet;
        default: packet_at = g_entry[3].packet;
      endcase
    end
  endfunction

  function [433:0] walk_at;
    input [1:0] index;
    begin
      case (index)
        2'd0: walk_at = g_entry[0].walk;
        2'd1: walk_at = g_entry[1].walk;
        2'd2: walk_at = g_entry[2].walk;
        default: walk_at = g_entry[3].walk;
      endcase
    end
  endfunction

  // Walker side
  assign entry_valid = take_pointer != sent_count;
  assign entry_packet = packet_at(take_pointer[1:0]);
  assign entry_walk = walk_at(take_pointer[1:0]);

  // Port register
  // It loads when empty or when the raw pin is high, which is one gate after
  // the pin. Everything that chooses the next packet is registered.
  wire port_load = ~coef_valid | coef_ready;
  wire port_clk;

  macoma_clock_gate u_port_gate (
    .clk       (clk),
    .enable    (port_load),
    .scan_en   (scan_en),
    .gated_clk (port_clk)
  );

  always @(posedge clk) begin
    if (!reset_n) begin
      coef_valid <= 1'b0;
    end else if (port_load) begin
      coef_valid <= candidate_valid;
    end
  end

  always @(posedge port_clk) begin
    coef_data <= packet_at(load_count[1:0]);
  end

  assign idle = (write_pointer == take_pointer) & ~coef_valid;

endmodule
