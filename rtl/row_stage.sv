// ============================================================================
// row_stage.sv
// Row partials R and R' for one u
// ============================================================================

module row_stage
  import bullfinch_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         seq_valid,
  input  logic [2:0]   seq_phase,
  input  logic [7:0]   eval_u,
  input  logic         wt_wr_valid,
  input  logic [6:0]   wt_wr_index,
  input  logic [47:0]  wt_wr_b,
  input  logic [47:0]  wt_wr_bd,
  input  logic [255:0] pts,
  output logic         part_valid,
  output logic [2:0]   part_phase,
  output logic [71:0]  part
);

  localparam logic signed [29:0] ROUND_HALF = 30'sd256;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // The point is split into a signed upper and an unsigned lower byte, so
  // that the weight select and each multiply settle in one stage.
  function automatic logic signed [19:0] upper_product(input logic signed [7:0]  point,
                                                       input logic signed [11:0] weight);
    return 20'(point) * 20'(weight);
  endfunction

  function automatic logic signed [19:0] lower_product(input logic [7:0]         point,
                                                       input logic signed [11:0] weight);
    return 20'($signed({1'b0, point})) * 20'(weight);
  endfunction

  function automatic logic signed [28:0] pair_sum(input logic signed [19:0] upper_0,
                                                  input logic signed [19:0] lower_0,
                                                  input logic signed [19:0] upper_1,
                                                  input logic signed [19:0] lower_1);
    return (29'(upper_0) <<< 8) + 29'(lower_0) + (29'(upper_1) <<< 8) + 29'(lower_1);
  endfunction

  // The sum arrives with half an output unit already added, so a tie shows
  // as nine zero bits and only needs its last bit cleared.
  function automatic logic [17:0] round_partial(input logic signed [29:0] biased);
    logic signed [20:0] quotient;
    quotient = biased[29:9];
    if (biased[8:0] == 9'd0) begin
      quotient[0] = 1'b0;
    end
    if (quotient > 21'sd131071) begin
      return 18'h1ffff;
    end
    if (quotient < -21'sd131072) begin
      return 18'h20000;
    end
    return quotient[17:0];
  endfunction

  // --------------------------------------------------------------------------
  // Row weights
  // --------------------------------------------------------------------------

  // The table output holds from cycle 4 to cycle 9, exactly the six
  // multiply cycles of the window, so it needs no register of its own here.
  logic [47:0] weight_b;
  logic [47:0] weight_bd;

  weight_table u_weights (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .advance  (advance),
    .rd_start (seq_valid & (seq_phase == 3'd0)),
    .rd_index (eval_u),
    .wr_valid (wt_wr_valid),
    .wr_index (wt_wr_index),
    .wr_b     (wt_wr_b),
    .wr_bd    (wt_wr_bd),
    .b        (weight_b),
    .bd       (weight_bd)
  );

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  // The sequencer phase is delayed by three cycles to meet the first
  // point word, which leaves the store in cycle 4.
  logic       control_clk;
  logic [2:0] delay_valid;
  logic [2:0] delay_phase [3];
  logic       multiply_valid;
  logic [2:0] multiply_phase;
  logic       half_valid;
  logic [2:0] half_phase;
  logic       pair_valid;
  logic [2:0] pair_phase;

  assign multiply_valid = delay_valid[2];
  assign multiply_phase = delay_phase[2];

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      delay_valid <= 3'd0;
      half_valid  <= 1'b0;
      pair_valid  <= 1'b0;
      part_valid  <= 1'b0;
    end else begin
      delay_valid <= {delay_valid[1:0], seq_valid};
      half_valid  <= multiply_valid;
      pair_valid  <= half_valid;
      part_valid  <= pair_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    delay_phase[0] <= seq_phase;
    delay_phase[1] <= delay_phase[0];
    delay_phase[2] <= delay_phase[1];
    half_phase     <= multiply_phase;
    pair_phase     <= half_phase;
    part_phase     <= pair_phase;
  end

  // --------------------------------------------------------------------------
  // Row multiply: half products
  // --------------------------------------------------------------------------

  // Odd phases apply B', even phases B.
  logic               half_clk;
  logic [47:0]        weight;
  logic signed [19:0] upper [4][4];
  logic signed [19:0] lower [4][4];

  assign weight = multiply_phase[0] ? weight_bd : weight_b;

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      ((advance & multiply_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        upper[i][j] <= upper_product(pts[64*i+16*j+8 +: 8], weight[12*j +: 12]);
        lower[i][j] <= lower_product(pts[64*i+16*j +: 8], weight[12*j +: 12]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Row multiply: pair sums
  // --------------------------------------------------------------------------

  logic               pair_clk;
  logic signed [28:0] pair [4][2];

  clock_gate u_pair_gate (
    .clk         (clk),
    .enable      ((advance & half_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int k = 0; k < 2; k++) begin
        pair[i][k] <= pair_sum(upper[i][2*k], lower[i][2*k], upper[i][2*k+1], lower[i][2*k+1]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Four-term sums and rounding to 18 bits
  // --------------------------------------------------------------------------

  logic               part_clk;
  logic signed [29:0] row_sum [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      row_sum[i] = 30'(pair[i][0]) + 30'(pair[i][1]) + ROUND_HALF;
    end
  end

  clock_gate u_part_gate (
    .clk         (clk),
    .enable      ((advance & pair_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    for (int i = 0; i < 4; i++) begin
      part[18*i +: 18] <= round_partial(row_sum[i]);
    end
  end

endmodule
