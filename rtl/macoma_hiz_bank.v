// HiZ bank slice. The slice input register drives the SRAM with one access a
// cycle: an update read, that update's merged write two cycles later, a clear
// sweep write, or a lookup read. The merge takes the slice's own write in
// place of the word read when the update before it wrote the same word in
// that cycle. A lookup's word is compared with the quad's tile bounds in the
// cycle after its read and the result is registered for the HiZ control.
module macoma_hiz_bank #(
  parameter BANK = 0
) (
  input  wire        clk,
  input  wire        reset_n,
  input  wire        scan_en,

  input  wire        broadcast_valid,
  input  wire [2:0]  broadcast_bank,
  input  wire [7:0]  broadcast_index,

  input  wire        merge_valid,
  input  wire [2:0]  merge_bank,
  input  wire [7:0]  merge_index,
  input  wire [3:0]  merge_tag,
  input  wire        merge_invalidate,
  input  wire [1:0]  merge_tile,
  input  wire [13:0] merge_min,
  input  wire [13:0] merge_max,

  input  wire        sweep_valid,
  input  wire [7:0]  sweep_index,

  input  wire        lookup_valid,
  input  wire [2:0]  lookup_bank,
  input  wire [7:0]  lookup_index,

  input  wire [3:0]  compare_tag,
  input  wire [55:0] compare_min,
  input  wire [55:0] compare_max,

  output reg         result_hit,
  output reg  [3:0]  result_greater,
  output reg  [3:0]  result_less
);

  // Local reset, one cycle after the core reset
  (* keep *) reg reset_local_n;

  always @(posedge clk) begin
    reset_local_n <= reset_n;
  end

  // Access selection
  wire update_read_select = broadcast_valid & (broadcast_bank == BANK);
  wire merge_select = merge_valid & (merge_bank == BANK);
  wire lookup_select = lookup_valid & (lookup_bank == BANK);

  // Slice input register
  reg          access_enable;
  reg          access_write;
  reg  [7:0]   access_index;
  reg  [127:0] write_data;
  wire [127:0] read_data;
  wire [127:0] merged_word;

  always @(posedge clk) begin
    if (!reset_local_n) begin
      access_enable <= 1'b0;
      access_write <= 1'b0;
    end else begin
      access_enable <= update_read_select | merge_select | sweep_valid | lookup_select;
      access_write <= merge_select | sweep_valid;
    end
  end

  always @(posedge clk) begin
    if (update_read_select) begin
      access_index <= broadcast_index;
    end else if (merge_select) begin
      access_index <= merge_index;
    end else if (sweep_valid) begin
      access_index <= sweep_index;
    end else begin
      access_index <= lookup_index;
    end
  end

  wire write_clk;

  macoma_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (merge_select | sweep_valid),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // A sweep write clears only the valid bit, since the bounds of an invalid
  // word are never read, and keeps the sweep enable off the data bits
  always @(posedge write_clk) begin
    write_data <= {merged_word[127:117], merged_word[116] & ~sweep_valid, merged_word[115:0]};
  end

  // Lookups never share a bank edge with an update access
  always @(posedge clk) begin
    if (reset_local_n & lookup_select) begin
      assert (!(update_read_select | merge_select | sweep_valid));
    end
  end

  macoma_sram u_sram (
    .clk        (clk),
    .enable     (access_enable),
    .write      (access_write),
    .address    (access_index),
    .write_data (write_data),
    .read_data  (read_data)
  );

  // Merge, with forwarding of this slice's write
  wire         forward = access_write & (access_index == merge_index);
  wire [127:0] base_word = forward ? write_data : read_data;
  wire         base_hit = base_word[116] & (base_word[115:112] == merge_tag);
  wire [111:0] written_tiles;

  genvar tile;
  generate
    for (tile = 0; tile < 4; tile = tile + 1) begin : g_merge
      assign written_tiles[28*tile +: 28] = (merge_tile == tile) ? {merge_max, merge_min}
                                          : base_hit ? base_word[28*tile +: 28]
                                          : {14'h3FFF, 14'd0};
    end
  endgenerate

  wire [127:0] write_word = {11'd0, 1'b1, merge_tag, written_tiles};
  wire [127:0] invalidate_word = {11'd0, base_word[116] & ~base_hit, base_word[115:0]};

  assign merged_word = merge_invalidate ? invalidate_word : write_word;

  // Lookup compare, one cycle after the read
  wire       lookup_hit = read_data[116] & (read_data[115:112] == compare_tag);
  wire [3:0] tile_greater;
  wire [3:0] tile_less;

  generate
    for (tile = 0; tile < 4; tile = tile + 1) begin : g_compare
      assign tile_greater[tile] = compare_min[14*tile +: 14] > read_data[28*tile + 14 +: 14];
      assign tile_less[tile] = compare_max[14*tile +: 14] < read_data[28*tile +: 14];
    end
  endgenerate

  always @(posedge clk) begin
    result_hit <= lookup_hit;
    result_greater <= tile_greater;
    result_less <= tile_less;
  end

endmodule
