// ============================================================================
// scan_shift_bad.v
// Small netlist with faulty scan chains
// ============================================================================

// Chain 3 holds three flops, chain 6 ends in an inverter, chain 9 has its
// scan enable tied low, chain 12 sits behind a clock gate that never opens,
// and one scan flop is in no chain. Chain 13 shifts behind a working gate.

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

 wire low;
 wire gated;
 wire blocked;
 wire chain3_a;
 wire chain3_b;
 wire chain6;
 wire loose;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 ICGx1_ASAP7_75t_R open_gate (.GCLK(gated), .ENA(cmd_valid), .SE(scan_en), .CLK(core_clk));
 ICGx1_ASAP7_75t_R shut_gate (.GCLK(blocked), .ENA(low), .SE(low), .CLK(core_clk));
 SDFHx1_ASAP7_75t_L flop0 (.CLK(core_clk), .QN(scan_out[0]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(core_clk), .QN(scan_out[1]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L flop2 (.CLK(core_clk), .QN(scan_out[2]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L flop3a (.CLK(core_clk), .QN(chain3_a), .D(cmd_valid), .SE(scan_en), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L flop3b (.CLK(core_clk), .QN(chain3_b), .D(cmd_valid), .SE(scan_en), .SI(chain3_a));
 SDFHx1_ASAP7_75t_L flop3c (.CLK(core_clk), .QN(scan_out[3]), .D(cmd_valid), .SE(scan_en), .SI(chain3_b));
 SDFHx1_ASAP7_75t_L flop4 (.CLK(core_clk), .QN(scan_out[4]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_L flop5 (.CLK(core_clk), .QN(scan_out[5]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_L flop6 (.CLK(core_clk), .QN(chain6), .D(cmd_valid), .SE(scan_en), .SI(scan_in[6]));
 INVx1_ASAP7_75t_L invert6 (.A(chain6), .Y(scan_out[6]));
 SDFHx1_ASAP7_75t_L flop7 (.CLK(core_clk), .QN(scan_out[7]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_L flop8 (.CLK(core_clk), .QN(scan_out[8]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[8]));
 SDFHx1_ASAP7_75t_L flop9 (.CLK(core_clk), .QN(scan_out[9]), .D(cmd_valid), .SE(low), .SI(scan_in[9]));
 SDFHx1_ASAP7_75t_L flop10 (.CLK(core_clk), .QN(scan_out[10]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[10]));
 SDFHx1_ASAP7_75t_L flop11 (.CLK(core_clk), .QN(scan_out[11]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[11]));
 SDFHx1_ASAP7_75t_L flop12 (.CLK(blocked), .QN(scan_out[12]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[12]));
 SDFHx1_ASAP7_75t_L flop13 (.CLK(gated), .QN(scan_out[13]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[13]));
 SDFHx1_ASAP7_75t_L flop14 (.CLK(core_clk), .QN(scan_out[14]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[14]));
 SDFHx1_ASAP7_75t_L flop15 (.CLK(core_clk), .QN(scan_out[15]), .D(cmd_valid), .SE(scan_en), .SI(scan_in[15]));
 SDFHx1_ASAP7_75t_L flop_loose (.CLK(core_clk), .QN(loose), .D(cmd_valid), .SE(scan_en), .SI(vtx_ready));
endmodule
