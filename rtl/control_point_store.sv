// ============================================================================
// control_point_store.sv
// Two sets of four control-point banks
// ============================================================================

module control_point_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,

  input  logic         seq_valid,
  input  logic [2:0]   seq_phase,
  input  logic         eval_set,
  input  logic [7:0]   eval_word,

  input  logic         pl_wr_valid,
  input  logic         pl_wr_set,
  input  logic [7:0]   pl_wr_addr,
  input  logic         pl_wr_upper,
  input  logic [127:0] pl_wr_data,

  output logic [255:0] pts
);

  logic       first_read;
  logic       read_valid;
  logic       read_set;
  logic [7:0] read_word;
  logic       window_set;
  logic [7:0] window_word;
  logic       window_clk;

  // --------------------------------------------------------------------------
  // Read address of the window
  // --------------------------------------------------------------------------

  // Phases 0, 2 and 4 load the bank address registers with the words of
  // x, y and z (3 slot + coordinate), which are read one cycle later.
  assign first_read = seq_valid & (seq_phase == 3'd0);
  assign read_valid = seq_valid & ~seq_phase[0];
  assign read_set   = first_read ? eval_set : window_set;
  assign read_word  = first_read ? eval_word : window_word + 8'd1;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance & read_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_set  <= read_set;
    window_word <= read_word;
  end

  // --------------------------------------------------------------------------
  // Bank channels
  // --------------------------------------------------------------------------

  // A patch-load beat writes rows 0 and 1 or rows 2 and 3, lower row from
  // the low half of the packet.
  for (genvar row = 0; row < 4; row++) begin : g_row
    bank_channel u_channel (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .advance     (advance),
      .read_valid  (read_valid),
      .read_set    (read_set),
      .read_word   (read_word),
      .write_valid (pl_wr_valid & (pl_wr_upper == 1'(row / 2))),
      .write_set   (pl_wr_set),
      .write_word  (pl_wr_addr),
      .write_data  (pl_wr_data[64 * (row % 2) +: 64]),
      .row_data    (pts[64 * row +: 64])
    );
  end

endmodule
