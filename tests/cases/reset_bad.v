// ============================================================================
// reset_bad.v
// Small netlist whose output valid escapes the reset
// ============================================================================

// cmd_ready follows core_rst_n through two flops. vtx_valid comes from a
// flop that toggles on its own output and that reset never reaches.

module bullfinch (core_clk, core_rst_n, scan_en, scan_in, scan_out, cmd_valid, cmd_type,
    cmd_data, cmd_ready, vtx_ready, vtx_valid, vtx_data, vtx_tag);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input cmd_valid;
 input [1:0] cmd_type;
 input [127:0] cmd_data;
 output cmd_ready;
 input vtx_ready;
 output vtx_valid;
 output [191:0] vtx_data;
 output [7:0] vtx_tag;

 wire sample_n;

 SDFHx1_ASAP7_75t_L sync (.CLK(core_clk), .QN(sample_n), .D(core_rst_n), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L ready (.CLK(core_clk), .QN(cmd_ready), .D(sample_n), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L valid (.CLK(core_clk), .QN(vtx_valid), .D(vtx_valid), .SE(scan_en), .SI(scan_in[2]));
endmodule
