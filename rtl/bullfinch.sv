// ============================================================================
// bullfinch.sv
// Bicubic B-spline patch evaluation cache, block top
// ============================================================================

module bullfinch #(
  parameter int LANES = bullfinch_pkg::LANES
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [1:0]   cmd_type,
  input  logic [127:0] cmd_data,

  output logic         vtx_valid,
  input  logic         vtx_ready,
  output logic [191:0] vtx_data,
  output logic [7:0]   vtx_tag,

  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic                    rst_sync;
  logic                    rst_front;
  logic                    rst_store;
  logic                    rst_row;
  logic [LANES-1:0]        rst_lane;
  logic                    rst_output;

  logic                    advance;
  logic                    seq_valid;
  logic [2:0]              seq_phase;
  logic                    eval_set;
  logic [7:0]              eval_word;
  logic [7:0]              eval_u;
  logic [7:0]              eval_exp;
  logic [LANES-1:0][7:0]   eval_v;
  logic [LANES-1:0][7:0]   eval_tag;

  logic                    wt_wr_valid;
  logic [6:0]              wt_wr_index;
  logic [47:0]             wt_wr_b;
  logic [47:0]             wt_wr_bd;

  logic                    pl_wr_valid;
  logic                    pl_wr_set;
  logic [7:0]              pl_wr_addr;
  logic                    pl_wr_upper;
  logic [127:0]            pl_wr_data;

  logic [255:0]            pts;
  logic                    part_valid;
  logic [2:0]              part_phase;
  logic [71:0]             part;

  logic [LANES-1:0]        res_valid;
  logic [LANES-1:0][191:0] res_data;
  logic [LANES-1:0][7:0]   res_tag;

  // --------------------------------------------------------------------------
  // Reset tree
  // --------------------------------------------------------------------------

  reset_sync u_reset_sync (
    .clk     (core_clk),
    .reset_n (core_rst_n),
    .reset   (rst_sync)
  );

  // One reset register per unit, on the ungated clock, so that each unit
  // gets its own copy one cycle after the synchronizer.
  always_ff @(posedge core_clk) begin
    rst_front  <= rst_sync;
    rst_store  <= rst_sync;
    rst_row    <= rst_sync;
    rst_lane   <= {LANES{rst_sync}};
    rst_output <= rst_sync;
  end

  // --------------------------------------------------------------------------
  // Command front end
  // --------------------------------------------------------------------------

  command_front_end #(
    .LANES (LANES)
  ) u_front_end (
    .clk         (core_clk),
    .rst         (rst_front),
    .rst_next    (rst_sync),
    .scan_en     (scan_en),
    .advance     (advance),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_type    (cmd_type),
    .cmd_data    (cmd_data),
    .seq_valid   (seq_valid),
    .seq_phase   (seq_phase),
    .eval_set    (eval_set),
    .eval_word   (eval_word),
    .eval_u      (eval_u),
    .eval_exp    (eval_exp),
    .eval_v      (eval_v),
    .eval_tag    (eval_tag),
    .wt_wr_valid (wt_wr_valid),
    .wt_wr_index (wt_wr_index),
    .wt_wr_b     (wt_wr_b),
    .wt_wr_bd    (wt_wr_bd),
    .pl_wr_valid (pl_wr_valid),
    .pl_wr_set   (pl_wr_set),
    .pl_wr_addr  (pl_wr_addr),
    .pl_wr_upper (pl_wr_upper),
    .pl_wr_data  (pl_wr_data)
  );

  // --------------------------------------------------------------------------
  // Control-point store
  // --------------------------------------------------------------------------

  control_point_store u_store (
    .clk         (core_clk),
    .rst         (rst_store),
    .scan_en     (scan_en),
    .advance     (advance),
    .seq_valid   (seq_valid),
    .seq_phase   (seq_phase),
    .eval_set    (eval_set),
    .eval_word   (eval_word),
    .pl_wr_valid (pl_wr_valid),
    .pl_wr_set   (pl_wr_set),
    .pl_wr_addr  (pl_wr_addr),
    .pl_wr_upper (pl_wr_upper),
    .pl_wr_data  (pl_wr_data),
    .pts         (pts)
  );

  // --------------------------------------------------------------------------
  // Row stage
  // --------------------------------------------------------------------------

  row_stage u_row_stage (
    .clk         (core_clk),
    .rst         (rst_row),
    .scan_en     (scan_en),
    .advance     (advance),
    .seq_valid   (seq_valid),
    .seq_phase   (seq_phase),
    .eval_u      (eval_u),
    .wt_wr_valid (wt_wr_valid),
    .wt_wr_index (wt_wr_index),
    .wt_wr_b     (wt_wr_b),
    .wt_wr_bd    (wt_wr_bd),
    .pts         (pts),
    .part_valid  (part_valid),
    .part_phase  (part_phase),
    .part        (part)
  );

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    lane u_lane (
      .clk         (core_clk),
      .rst         (rst_lane[index]),
      .scan_en     (scan_en),
      .advance     (advance),
      .seq_valid   (seq_valid),
      .seq_phase   (seq_phase),
      .eval_v      (eval_v[index]),
      .eval_exp    (eval_exp),
      .eval_tag    (eval_tag[index]),
      .wt_wr_valid (wt_wr_valid),
      .wt_wr_index (wt_wr_index),
      .wt_wr_b     (wt_wr_b),
      .wt_wr_bd    (wt_wr_bd),
      .part_valid  (part_valid),
      .part_phase  (part_phase),
      .part        (part),
      .res_valid   (res_valid[index]),
      .res_data    (res_data[index]),
      .res_tag     (res_tag[index])
    );
  end

  // --------------------------------------------------------------------------
  // Vertex output
  // --------------------------------------------------------------------------

  vertex_output #(
    .LANES (LANES)
  ) u_vertex_output (
    .clk       (core_clk),
    .rst       (rst_output),
    .rst_next  (rst_sync),
    .scan_en   (scan_en),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_tag   (res_tag),
    .advance   (advance),
    .vtx_valid (vtx_valid),
    .vtx_ready (vtx_ready),
    .vtx_data  (vtx_data),
    .vtx_tag   (vtx_tag)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The chains are inserted by the flow, which reconnects these ports.
  assign scan_out = '0;

endmodule
