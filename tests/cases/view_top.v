// ============================================================================
// view_top.v
// One bullfinch instance, for timing a Liberty view
// ============================================================================

module view_top (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire [1:0]   cmd_type,
  input  wire [127:0] cmd_data,
  output wire         vtx_valid,
  input  wire         vtx_ready,
  output wire [191:0] vtx_data,
  output wire [7:0]   vtx_tag,
  input  wire         scan_en,
  input  wire [15:0]  scan_in,
  output wire [15:0]  scan_out
);

  bullfinch block (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_type   (cmd_type),
    .cmd_data   (cmd_data),
    .vtx_valid  (vtx_valid),
    .vtx_ready  (vtx_ready),
    .vtx_data   (vtx_data),
    .vtx_tag    (vtx_tag),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
