// ============================================================================
// fp32_convert.sv
// Fixed point to FP32 with exponent offset, two stages
// ============================================================================

module fp32_convert #(
  parameter int WIDTH = 32,
  parameter int SCALE = -13
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic signed [WIDTH-1:0] value,
  input  logic signed [8:0]       offset,
  output logic [31:0]             result
);

  localparam int COUNT_BITS = $clog2(WIDTH);
  localparam int BIAS       = WIDTH - 1 + SCALE + 127;

  // --------------------------------------------------------------------------
  // Stage 1: magnitude and leading zeros
  // --------------------------------------------------------------------------

  logic [WIDTH-1:0]      magnitude;
  logic [COUNT_BITS-1:0] leading;

  assign magnitude = value[WIDTH-1] ? WIDTH'(-value) : WIDTH'(value);

  always_comb begin
    leading = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (magnitude[i]) begin
        leading = COUNT_BITS'(WIDTH - 1 - i);
      end
    end
  end

  logic                  stage_clk;
  logic                  sign_q;
  logic [WIDTH-1:0]      magnitude_q;
  logic [COUNT_BITS-1:0] leading_q;

  clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    sign_q      <= value[WIDTH-1];
    magnitude_q <= magnitude;
    leading_q   <= leading;
  end

  // --------------------------------------------------------------------------
  // Stage 2: normalize, round to 24 bits, pack
  // --------------------------------------------------------------------------

  // A zero magnitude is the only one whose top bit stays clear.
  logic [WIDTH-1:0]  normalized;
  logic              zero;
  logic [22:0]       fraction;
  logic              guard;
  logic              sticky;
  logic              round_up;
  logic [23:0]       rounded;
  logic signed [9:0] exponent;

  assign normalized = magnitude_q << leading_q;
  assign zero       = ~normalized[WIDTH-1];
  assign fraction   = normalized[WIDTH-2 -: 23];
  assign guard      = normalized[WIDTH-25];
  assign sticky     = |normalized[WIDTH-26:0];
  assign round_up   = guard & (sticky | fraction[0]);
  assign rounded    = {1'b0, fraction} + 24'(round_up);

  // A carry out of the fraction leaves its bits at zero, so only the
  // exponent moves.
  assign exponent = 10'(BIAS) - 10'(leading_q) + 10'(offset) + 10'(rounded[23]);

  always_comb begin
    if (zero) begin
      result = 32'h0000_0000;
    end else if (exponent >= 10'sd255) begin
      result = {sign_q, 8'hff, 23'd0};
    end else if (exponent <= 10'sd0) begin
      result = {sign_q, 31'd0};
    end else begin
      result = {sign_q, exponent[7:0], rounded[22:0]};
    end
  end

endmodule
