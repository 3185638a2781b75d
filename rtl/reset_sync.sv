// ============================================================================
// reset_sync.sv
// Two-flop synchronizer for the block reset
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic sample_n;
  logic held_n;

  // The first flop samples the pin with no logic in front, to give the
  // metastable state the whole cycle to settle.
  always_ff @(posedge clk) begin
    sample_n <= reset_n;
    held_n   <= sample_n;
  end

  assign reset = ~held_n;

endmodule
