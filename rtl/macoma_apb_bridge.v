// APB to core register bridge. An access crosses from apb_pclk to clk as a
// four-phase request and acknowledge pair, each through a two-flop
// synchronizer, with the address, write flag and write data held in APB-side
// registers from the setup phase on and sampled by the core side only once it
// sees the request. The core side answers from registers that stay unchanged
// while the acknowledge is high. A core-side alive flag, low from a core reset
// until the core has seen the request low once, tells the APB side to answer
// with PSLVERR and keeps a request from before the reset from ever executing.
module macoma_apb_bridge (
  input  wire        apb_pclk,
  input  wire        apb_reset_n,
  input  wire        apb_psel,
  input  wire        apb_penable,
  input  wire        apb_pwrite,
  input  wire [11:0] apb_paddr,
  input  wire [31:0] apb_pwdata,
  output reg  [31:0] apb_prdata,
  output reg         apb_pready,
  output reg         apb_pslverr,

  input  wire        clk,
  input  wire        core_reset_n,
  output reg         reg_request,
  output reg         reg_write,
  output reg  [11:0] reg_address,
  output reg  [31:0] reg_write_data,
  input  wire        reg_done,
  input  wire [31:0] reg_read_data,
  input  wire        reg_error
);

  // APB input registers
  reg        select;
  reg        hold_write;
  reg [9:0]  hold_address;
  reg [31:0] hold_data;

  always @(posedge apb_pclk) begin
    select <= apb_psel;
  end

  // The core samples these only while the request is high, and APB keeps the
  // setup phase away from an access that is still waiting for its answer.
  always @(posedge apb_pclk) begin
    if (apb_psel & ~apb_penable) begin
      hold_write <= apb_pwrite;
      hold_address <= apb_paddr[11:2];
      hold_data <= apb_pwdata;
    end
  end

  // Crossings into apb_pclk
  reg  core_ack;
  reg  core_alive;
  reg  [31:0] response_data;
  reg  response_error;
  wire ack_seen;
  wire alive_seen;

  macoma_sync u_ack_sync (
    .clk      (apb_pclk),
    .async_in (core_ack),
    .sync_out (ack_seen)
  );

  macoma_sync u_alive_sync (
    .clk      (apb_pclk),
    .async_in (core_alive),
    .sync_out (alive_seen)
  );

  // APB sequencing
  reg       request;
  reg       waiting;
  reg [1:0] wait_count;
  reg       completed;
  wire      open_access;
  wire      start;

  // The input registers still show an answered access for one cycle after
  // apb_pready, so that cycle is masked by completed.
  assign open_access = select & ~completed & ~apb_pready;
  assign start = open_access & ~request & ~waiting & ~ack_seen;

  // An access that finds the core side not alive waits three more cycles
  // before PSLVERR. That covers the alive flag's way back through both
  // synchronizers, so an access right after a core reset ends goes through.

  always @(posedge apb_pclk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      wait_count <= 2'd0;
      completed <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      completed <= apb_pready;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;

      if (start & alive_seen) begin
        request <= 1'b1;
      end else if (start) begin
        waiting <= 1'b1;
        wait_count <= 2'd0;
      end else if (waiting & alive_seen) begin
        waiting <= 1'b0;
        request <= 1'b1;
      end else if (waiting & wait_count[1]) begin
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (waiting) begin
        wait_count <= wait_count + 2'd1;
      end else if (request & ~alive_seen) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end else if (request & ack_seen) begin
        request <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= response_error;
        apb_prdata <= response_data;
      end
    end
  end

  // Crossing into clk
  wire request_seen;

  macoma_sync u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Core sequencing
  reg  busy;
  wire take;

  assign take = core_alive & request_seen & ~busy & ~core_ack;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      core_alive <= 1'b0;
      busy <= 1'b0;
      core_ack <= 1'b0;
      reg_request <= 1'b0;
    end else begin
      reg_request <= take;

      if (~request_seen) begin
        core_alive <= 1'b1;
      end

      if (take) begin
        busy <= 1'b1;
      end

      // A request withdrawn by an APB reset gets no acknowledge.
      if (busy & reg_done) begin
        busy <= 1'b0;
        core_ack <= request_seen;
      end

      if (core_ack & ~request_seen) begin
        core_ack <= 1'b0;
      end
    end
  end

  // Access capture
  always @(posedge clk) begin
    if (take) begin
      reg_write <= hold_write;
      reg_address <= {hold_address, 2'b00};
      reg_write_data <= hold_data;
    end
  end

  // Response, unchanged while core_ack is high
  always @(posedge clk) begin
    if (busy & reg_done) begin
      response_data <= reg_read_data;
      response_error <= reg_error;
    end
  end

endmodule
