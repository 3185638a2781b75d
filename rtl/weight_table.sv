// ============================================================================
// weight_table.sv
// B and B' table pair with mirrored read
// ============================================================================

module weight_table
  import bullfinch_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  input  logic        rd_start,
  input  logic [7:0]  rd_index,
  input  logic        wr_valid,
  input  logic [6:0]  wr_index,
  input  logic [47:0] wr_b,
  input  logic [47:0] wr_bd,
  output logic [47:0] b,
  output logic [47:0] bd
);

  // --------------------------------------------------------------------------
  // Index clamp and mirror fold
  // --------------------------------------------------------------------------

  logic [7:0] clamped;
  logic       mirrored;
  logic [6:0] entry;

  assign clamped  = (rd_index > 8'(GRID_MAX)) ? 8'(GRID_MAX) : rd_index;
  assign mirrored = (clamped > 8'(GRID_HALF));
  assign entry    = mirrored ? 7'(8'(GRID_MAX) - clamped) : clamped[6:0];

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  logic control_clk;
  logic read_pending;
  logic write_pending;
  logic read_done;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      read_pending  <= 1'b0;
      write_pending <= 1'b0;
      read_done     <= 1'b0;
    end else begin
      read_pending  <= rd_start;
      write_pending <= wr_valid;
      read_done     <= read_pending;
    end
  end

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------

  // Reads and writes share the address register. The front end never
  // hands over a write in a read's cycle, so the two never collide.
  logic        request_clk;
  logic        read_clk;
  logic        write_clk;
  logic [6:0]  address;
  logic        mirror;
  logic [47:0] write_b;
  logic [47:0] write_bd;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      ((advance & (rd_start | wr_valid)) | rst),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      ((advance & rd_start) | rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      ((advance & wr_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge request_clk) begin
    address <= rd_start ? entry : wr_index;
  end

  always_ff @(posedge read_clk) begin
    mirror <= mirrored;
  end

  always_ff @(posedge write_clk) begin
    write_b  <= wr_b;
    write_bd <= wr_bd;
  end

  // --------------------------------------------------------------------------
  // Macros
  // --------------------------------------------------------------------------

  // The macros are clocked only when an access moves on, so a stalled read
  // keeps its output until the output register takes it.
  logic        access_clk;
  logic [63:0] word_b;
  logic [63:0] word_bd;

  clock_gate u_access_gate (
    .clk         (clk),
    .enable      ((advance & (read_pending | write_pending)) | rst),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  sram_128x64 u_b_macro (
    .clk        (access_clk),
    .scan_en    (scan_en),
    .enable     (read_pending | write_pending),
    .write      (write_pending),
    .address    (address),
    .write_data ({16'd0, write_b}),
    .read_data  (word_b)
  );

  sram_128x64 u_bd_macro (
    .clk        (access_clk),
    .scan_en    (scan_en),
    .enable     (read_pending | write_pending),
    .write      (write_pending),
    .address    (address),
    .write_data ({16'd0, write_bd}),
    .read_data  (word_bd)
  );

  // --------------------------------------------------------------------------
  // Reversal, negation and output register
  // --------------------------------------------------------------------------

  logic        output_clk;
  logic [47:0] ordered_b;
  logic [47:0] ordered_bd;

  // A stored -2048 has no positive 12-bit negation and reads as +2047.
  function automatic logic [11:0] negate(input logic [11:0] weight);
    return (weight == 12'h800) ? 12'h7ff : 12'(-weight);
  endfunction

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (mirror) begin
        ordered_b[12*j +: 12]  = word_b[12*(3-j) +: 12];
        ordered_bd[12*j +: 12] = negate(word_bd[12*(3-j) +: 12]);
      end else begin
        ordered_b[12*j +: 12]  = word_b[12*j +: 12];
        ordered_bd[12*j +: 12] = word_bd[12*j +: 12];
      end
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      ((advance & read_done) | rst),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    b  <= ordered_b;
    bd <= ordered_bd;
  end

endmodule
