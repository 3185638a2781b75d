// ============================================================================
// vertex_output.sv
// Stall register, lane serializer, output register and skid
// ============================================================================

module vertex_output #(
  parameter int LANES = bullfinch_pkg::LANES
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_next,
  input  logic                    scan_en,

  input  logic [LANES-1:0]        res_valid,
  input  logic [LANES-1:0][191:0] res_data,
  input  logic [LANES-1:0][7:0]   res_tag,

  output logic                    advance,

  output logic                    vtx_valid,
  input  logic                    vtx_ready,
  output logic [191:0]            vtx_data,
  output logic [7:0]              vtx_tag
);

  localparam int INDEX_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  logic                  ready_sample;
  logic                  take;
  logic                  serial_busy;
  logic                  incoming_valid;
  logic [199:0]          incoming;
  logic                  skid_valid;
  logic [199:0]          skid;
  logic                  output_free;
  logic                  output_clk;
  logic                  data_clk;
  logic                  skid_clk;

  // --------------------------------------------------------------------------
  // Stall register
  // --------------------------------------------------------------------------

  // vtx_ready is registered once beside its pin on the ungated clock. Its
  // copy is the only stall source, and it reaches every clock-gate enable
  // in the same cycle.
  always_ff @(posedge clk)
    ready_sample <= vtx_ready;

  assign advance = ready_sample | ~vtx_valid;

  // --------------------------------------------------------------------------
  // Serializer
  // --------------------------------------------------------------------------

  // Lane 0 goes to the output as the results are taken. The other lanes
  // wait in hold registers and follow one a cycle.
  assign take           = &res_valid;
  assign incoming_valid = advance & (take | serial_busy);

  if (LANES > 1) begin : g_serial
    logic [INDEX_BITS-1:0] index;
    logic [199:0]          hold [1:LANES-1];
    logic                  index_clk;
    logic                  hold_clk;

    assign serial_busy = index != '0;

    always_comb begin
      incoming = {res_tag[0], res_data[0]};
      for (int lane = 1; lane < LANES; lane++)
        if (!take && index == INDEX_BITS'(lane))
          incoming = hold[lane];
    end

    clock_gate u_index_gate (
      .clk         (clk),
      .enable      (advance & (take | serial_busy) | rst),
      .test_enable (scan_en),
      .gated_clk   (index_clk)
    );

    always_ff @(posedge index_clk)
      if (rst)
        index <= '0;
      else if (take)
        index <= INDEX_BITS'(1);
      else if (index == INDEX_BITS'(LANES - 1))
        index <= '0;
      else
        index <= index + INDEX_BITS'(1);

    clock_gate u_hold_gate (
      .clk         (clk),
      .enable      (advance & take | rst),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    for (genvar lane = 1; lane < LANES; lane++) begin : g_hold
      always_ff @(posedge hold_clk)
        hold[lane] <= {res_tag[lane], res_data[lane]};
    end
  end else begin : g_single
    assign serial_busy = 1'b0;
    assign incoming    = {res_tag[0], res_data[0]};
  end

  // --------------------------------------------------------------------------
  // Output register and skid
  // --------------------------------------------------------------------------

  // The pipeline sees vtx_ready one cycle late, so one vertex can arrive
  // after the output register has stopped. The skid takes it, and the
  // output register reloads from the skid first. vtx_ready itself steers
  // only these two registers, beside its pin.
  assign output_free = ~vtx_valid | vtx_ready;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (vtx_valid | incoming_valid | rst | rst_next),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  // vtx_valid also falls at the edge where the internal reset arrives, so
  // that it is low in every reset cycle.
  always_ff @(posedge output_clk)
    if (rst | rst_next) begin
      vtx_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      vtx_valid  <= skid_valid | incoming_valid;
      skid_valid <= 1'b0;
    end else begin
      vtx_valid  <= 1'b1;
      skid_valid <= skid_valid | incoming_valid;
    end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (output_free & (skid_valid | incoming_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk)
    {vtx_tag, vtx_data} <= skid_valid ? skid : incoming;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~output_free & incoming_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid <= incoming;

endmodule
