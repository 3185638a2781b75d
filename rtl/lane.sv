// ============================================================================
// lane.sv
// Position, tangents and normal of one domain point
// ============================================================================

module lane
  import bullfinch_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  logic         seq_valid,
  input  logic [2:0]   seq_phase,
  input  logic [7:0]   eval_v,
  input  logic [7:0]   eval_exp,
  input  logic [7:0]   eval_tag,
  input  logic         wt_wr_valid,
  input  logic [6:0]   wt_wr_index,
  input  logic [47:0]  wt_wr_b,
  input  logic [47:0]  wt_wr_bd,
  input  logic         part_valid,
  input  logic [2:0]   part_phase,
  input  logic [71:0]  part,
  output logic         res_valid,
  output logic [191:0] res_data,
  output logic [7:0]   res_tag
);

  localparam logic [2:0]         LAST_PHASE = 3'(WINDOW - 1);
  localparam logic signed [31:0] ROUND_HALF = 32'sd1024;

  // --------------------------------------------------------------------------
  // Arithmetic helpers
  // --------------------------------------------------------------------------

  // The 18-bit partial is split into a signed upper and an unsigned lower
  // half of nine bits, so that each multiply settles in one stage.
  function automatic logic signed [20:0] upper_product(input logic signed [8:0]  operand,
                                                       input logic signed [11:0] weight);
    return 21'(operand) * 21'(weight);
  endfunction

  function automatic logic signed [20:0] lower_product(input logic [8:0]         operand,
                                                       input logic signed [11:0] weight);
    return 21'($signed({1'b0, operand})) * 21'(weight);
  endfunction

  function automatic logic signed [30:0] pair_sum(input logic signed [20:0] upper_0,
                                                  input logic signed [20:0] lower_0,
                                                  input logic signed [20:0] upper_1,
                                                  input logic signed [20:0] lower_1);
    return (31'(upper_0) <<< 9) + 31'(lower_0) + (31'(upper_1) <<< 9) + 31'(lower_1);
  endfunction

  // The sum arrives with half an output unit already added, so a tie shows
  // as eleven zero bits and only needs its last bit cleared.
  function automatic logic signed [17:0] round_tangent(input logic signed [31:0] biased);
    logic signed [20:0] quotient;
    quotient = biased[31:11];
    if (biased[10:0] == 11'd0) begin
      quotient[0] = 1'b0;
    end
    if (quotient > 21'sd131071) begin
      return 18'sd131071;
    end
    if (quotient < -21'sd131072) begin
      return -18'sd131072;
    end
    return quotient[17:0];
  endfunction

  // --------------------------------------------------------------------------
  // Control pipeline
  // --------------------------------------------------------------------------

  logic       control_clk;
  logic       broadcast_valid;
  logic [2:0] broadcast_phase;
  logic       half_valid;
  logic [2:0] half_phase;
  logic       pair_valid;
  logic [2:0] pair_phase;
  logic       sum_valid;
  logic [2:0] sum_phase;
  logic       cross_valid;
  logic [2:0] cross_phase;
  logic       product_valid;
  logic [2:0] product_phase;
  logic       normal_valid;
  logic [2:0] normal_phase;
  logic       convert_valid;
  logic [2:0] convert_phase;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      broadcast_valid <= 1'b0;
      half_valid      <= 1'b0;
      pair_valid      <= 1'b0;
      sum_valid       <= 1'b0;
      cross_valid     <= 1'b0;
      product_valid   <= 1'b0;
      normal_valid    <= 1'b0;
      convert_valid   <= 1'b0;
      res_valid       <= 1'b0;
    end else begin
      broadcast_valid <= part_valid;
      half_valid      <= broadcast_valid;
      pair_valid      <= half_valid;
      sum_valid       <= pair_valid;
      cross_valid     <= sum_valid;
      product_valid   <= cross_valid;
      normal_valid    <= product_valid;
      convert_valid   <= normal_valid;
      res_valid       <= convert_valid & (convert_phase == LAST_PHASE);
    end
  end

  always_ff @(posedge control_clk) begin
    broadcast_phase <= part_phase;
    half_phase      <= broadcast_phase;
    pair_phase      <= half_phase;
    sum_phase       <= pair_phase;
    cross_phase     <= sum_phase;
    product_phase   <= cross_phase;
    normal_phase    <= product_phase;
    convert_phase   <= normal_phase;
  end

  // --------------------------------------------------------------------------
  // Weight table and window start
  // --------------------------------------------------------------------------

  logic        window_start;
  logic [47:0] table_b;
  logic [47:0] table_bd;

  assign window_start = seq_valid & (seq_phase == 3'd0);

  weight_table u_weights (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .advance  (advance),
    .rd_start (window_start),
    .rd_index (eval_v),
    .wr_valid (wt_wr_valid),
    .wr_index (wt_wr_index),
    .wr_b     (wt_wr_b),
    .wr_bd    (wt_wr_bd),
    .b        (table_b),
    .bd       (table_bd)
  );

  logic       start_clk;
  logic [7:0] start_exp;
  logic [7:0] start_tag;

  clock_gate u_start_gate (
    .clk         (clk),
    .enable      ((advance & window_start) | rst),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    start_exp <= eval_exp;
    start_tag <= eval_tag;
  end

  // --------------------------------------------------------------------------
  // Broadcast and weight registers
  // --------------------------------------------------------------------------

  // The weights load with the phase-0 partials and hold for the window,
  // because the table output turns to the next window's weights at the end
  // of cycle 9, four cycles before the last lane multiply.
  logic               broadcast_clk;
  logic               weight_clk;
  logic signed [17:0] partial [4];
  logic signed [11:0] weight_b [4];
  logic signed [11:0] weight_bd [4];
  logic [7:0]         lane_exp;
  logic [7:0]         lane_tag;

  clock_gate u_broadcast_gate (
    .clk         (clk),
    .enable      ((advance & part_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (broadcast_clk)
  );

  clock_gate u_weight_gate (
    .clk         (clk),
    .enable      ((advance & part_valid & (part_phase == 3'd0)) | rst),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge broadcast_clk) begin
    for (int i = 0; i < 4; i++) begin
      partial[i] <= $signed(part[18*i +: 18]);
    end
  end

  always_ff @(posedge weight_clk) begin
    for (int i = 0; i < 4; i++) begin
      weight_b[i]  <= $signed(table_b[12*i +: 12]);
      weight_bd[i] <= $signed(table_bd[12*i +: 12]);
    end
    lane_exp <= start_exp;
    lane_tag <= start_tag;
  end

  // --------------------------------------------------------------------------
  // Lane multiply: half products
  // --------------------------------------------------------------------------

  // The B products serve every phase (P, Pu), the B' products only the
  // B phases (Pv).
  logic               half_b_clk;
  logic               half_bd_clk;
  logic signed [20:0] b_upper [4];
  logic signed [20:0] b_lower [4];
  logic signed [20:0] bd_upper [4];
  logic signed [20:0] bd_lower [4];

  clock_gate u_half_b_gate (
    .clk         (clk),
    .enable      ((advance & broadcast_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (half_b_clk)
  );

  clock_gate u_half_bd_gate (
    .clk         (clk),
    .enable      ((advance & broadcast_valid & ~broadcast_phase[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (half_bd_clk)
  );

  always_ff @(posedge half_b_clk) begin
    for (int i = 0; i < 4; i++) begin
      b_upper[i] <= upper_product(partial[i][17:9], weight_b[i]);
      b_lower[i] <= lower_product(partial[i][8:0], weight_b[i]);
    end
  end

  always_ff @(posedge half_bd_clk) begin
    for (int i = 0; i < 4; i++) begin
      bd_upper[i] <= upper_product(partial[i][17:9], weight_bd[i]);
      bd_lower[i] <= lower_product(partial[i][8:0], weight_bd[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Lane multiply: pair sums
  // --------------------------------------------------------------------------

  logic               pair_b_clk;
  logic               pair_bd_clk;
  logic signed [30:0] b_pair [2];
  logic signed [30:0] bd_pair [2];

  clock_gate u_pair_b_gate (
    .clk         (clk),
    .enable      ((advance & half_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_b_clk)
  );

  clock_gate u_pair_bd_gate (
    .clk         (clk),
    .enable      ((advance & half_valid & ~half_phase[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (pair_bd_clk)
  );

  always_ff @(posedge pair_b_clk) begin
    for (int k = 0; k < 2; k++) begin
      b_pair[k] <= pair_sum(b_upper[2*k], b_lower[2*k], b_upper[2*k+1], b_lower[2*k+1]);
    end
  end

  always_ff @(posedge pair_bd_clk) begin
    for (int k = 0; k < 2; k++) begin
      bd_pair[k] <= pair_sum(bd_upper[2*k], bd_lower[2*k], bd_upper[2*k+1], bd_lower[2*k+1]);
    end
  end

  // --------------------------------------------------------------------------
  // Four-term sums: position and tangents
  // --------------------------------------------------------------------------

  // P keeps the exact sum, so the rounding half goes in only for Pu.
  logic signed [31:0] b_sum;
  logic signed [31:0] bd_sum;

  assign b_sum  = 32'(b_pair[0]) + 32'(b_pair[1]) + (pair_phase[0] ? ROUND_HALF : 32'sd0);
  assign bd_sum = 32'(bd_pair[0]) + 32'(bd_pair[1]) + ROUND_HALF;

  logic signed [17:0] b_tangent;
  logic signed [17:0] bd_tangent;

  assign b_tangent  = round_tangent(b_sum);
  assign bd_tangent = round_tangent(bd_sum);

  logic               position_clk;
  logic               position_exp_clk;
  logic               pv_x_clk;
  logic               pu_x_clk;
  logic               pv_y_clk;
  logic               pu_y_clk;
  logic signed [31:0] position;
  logic signed [17:0] pv_x;
  logic signed [17:0] pu_x;
  logic signed [17:0] pv_y;
  logic signed [17:0] pu_y;
  logic [7:0]         position_exp;
  logic [7:0]         position_tag;

  clock_gate u_position_gate (
    .clk         (clk),
    .enable      ((advance & pair_valid & ~pair_phase[0]) | rst),
    .test_enable (scan_en),
    .gated_clk   (position_clk)
  );

  clock_gate u_pv_x_gate (
    .clk         (clk),
    .enable      ((advance & pair_valid & (pair_phase == 3'd0)) | rst),
    .test_enable (scan_en),
    .gated_clk   (pv_x_clk)
  );

  clock_gate u_pu_x_gate (
    .clk         (clk),
    .enable      ((advance & pair_valid & (pair_phase == 3'd1)) | rst),
    .test_enable (scan_en),
    .gated_clk   (pu_x_clk)
  );

  clock_gate u_pv_y_gate (
    .clk         (clk),
    .enable      ((advance & pair_valid & (pair_phase == 3'd2)) | rst),
    .test_enable (scan_en),
    .gated_clk   (pv_y_clk)
  );

  clock_gate u_pu_y_gate (
    .clk         (clk),
    .enable      ((advance & pair_valid & (pair_phase == 3'd3)) | rst),
    .test_enable (scan_en),
    .gated_clk   (pu_y_clk)
  );

  always_ff @(posedge position_clk) begin
    position <= b_sum;
  end

  always_ff @(posedge pv_x_clk) begin
    pv_x <= bd_tangent;
  end

  always_ff @(posedge pu_x_clk) begin
    pu_x <= b_tangent;
  end

  always_ff @(posedge pv_y_clk) begin
    pv_y <= bd_tangent;
  end

  always_ff @(posedge pu_y_clk) begin
    pu_y <= b_tangent;
  end

  clock_gate u_position_exp_gate (
    .clk         (clk),
    .enable      ((advance & sum_valid & (sum_phase == 3'd0)) | rst),
    .test_enable (scan_en),
    .gated_clk   (position_exp_clk)
  );

  always_ff @(posedge position_exp_clk) begin
    position_exp <= lane_exp;
    position_tag <= lane_tag;
  end

  // --------------------------------------------------------------------------
  // Position to FP32
  // --------------------------------------------------------------------------

  // P_x and P_y wait for P_z, and all three enter the result register in
  // phase 4, after the previous window's result has left.
  logic [31:0] position_fp;
  logic        position_x_clk;
  logic        position_y_clk;
  logic        result_position_clk;
  logic [31:0] position_x;
  logic [31:0] position_y;
  logic [95:0] result_position;

  fp32_convert #(
    .WIDTH (32),
    .SCALE (-13)
  ) u_position_convert (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (advance & sum_valid & ~sum_phase[0]),
    .value   (position),
    .offset  (9'($signed(position_exp))),
    .result  (position_fp)
  );

  clock_gate u_position_x_gate (
    .clk         (clk),
    .enable      ((advance & cross_valid & (cross_phase == 3'd0)) | rst),
    .test_enable (scan_en),
    .gated_clk   (position_x_clk)
  );

  clock_gate u_position_y_gate (
    .clk         (clk),
    .enable      ((advance & cross_valid & (cross_phase == 3'd2)) | rst),
    .test_enable (scan_en),
    .gated_clk   (position_y_clk)
  );

  clock_gate u_result_position_gate (
    .clk         (clk),
    .enable      ((advance & cross_valid & (cross_phase == 3'd4)) | rst),
    .test_enable (scan_en),
    .gated_clk   (result_position_clk)
  );

  always_ff @(posedge position_x_clk) begin
    position_x <= position_fp;
  end

  always_ff @(posedge position_y_clk) begin
    position_y <= position_fp;
  end

  always_ff @(posedge result_position_clk) begin
    result_position <= {position_fp, position_y, position_x};
  end

  // --------------------------------------------------------------------------
  // Cross product: half products
  // --------------------------------------------------------------------------

  // Two multipliers, three steps. Step 3 forms both terms of N_z, step 4
  // the Pv_z terms of N_x and N_y, step 5 their Pu_z terms. The operands
  // are selected as the tangents leave the four-term sums, so Pv_z and
  // Pu_z need no register of their own.
  logic signed [17:0] left_a_next;
  logic signed [17:0] right_a_next;
  logic signed [17:0] left_b_next;
  logic signed [17:0] right_b_next;

  always_comb begin
    case (pair_phase)
      3'd3: begin
        left_a_next  = pu_x;
        right_a_next = pv_y;
        left_b_next  = b_tangent;
        right_b_next = pv_x;
      end
      3'd4: begin
        left_a_next  = pu_y;
        right_a_next = bd_tangent;
        left_b_next  = pu_x;
        right_b_next = bd_tangent;
      end
      default: begin
        left_a_next  = b_tangent;
        right_a_next = pv_y;
        left_b_next  = b_tangent;
        right_b_next = pv_x;
      end
    endcase
  end

  logic               operand_clk;
  logic signed [17:0] left_a;
  logic signed [17:0] right_a;
  logic signed [17:0] left_b;
  logic signed [17:0] right_b;

  clock_gate u_operand_gate (
    .clk         (clk),
    .enable      ((advance & pair_valid & (pair_phase >= 3'd3)) | rst),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    left_a  <= left_a_next;
    right_a <= right_a_next;
    left_b  <= left_b_next;
    right_b <= right_b_next;
  end

  logic               cross_clk;
  logic signed [26:0] cross_a_upper;
  logic signed [26:0] cross_a_lower;
  logic signed [26:0] cross_b_upper;
  logic signed [26:0] cross_b_lower;

  clock_gate u_cross_gate (
    .clk         (clk),
    .enable      ((advance & sum_valid & (sum_phase >= 3'd3)) | rst),
    .test_enable (scan_en),
    .gated_clk   (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_a_upper <= 27'(left_a) * 27'($signed(right_a[17:9]));
    cross_a_lower <= 27'(left_a) * 27'($signed({1'b0, right_a[8:0]}));
    cross_b_upper <= 27'(left_b) * 27'($signed(right_b[17:9]));
    cross_b_lower <= 27'(left_b) * 27'($signed({1'b0, right_b[8:0]}));
  end

  // --------------------------------------------------------------------------
  // Cross product: products and differences
  // --------------------------------------------------------------------------

  logic               product_clk;
  logic               held_clk;
  logic               normal_exp_clk;
  logic signed [35:0] product_a;
  logic signed [35:0] product_b;
  logic signed [35:0] held_a;
  logic signed [35:0] held_b;
  logic [7:0]         normal_exp;
  logic [7:0]         normal_tag;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      ((advance & cross_valid & (cross_phase >= 3'd3)) | rst),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_held_gate (
    .clk         (clk),
    .enable      ((advance & product_valid & (product_phase == 3'd4)) | rst),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  clock_gate u_normal_exp_gate (
    .clk         (clk),
    .enable      ((advance & cross_valid & (cross_phase == LAST_PHASE)) | rst),
    .test_enable (scan_en),
    .gated_clk   (normal_exp_clk)
  );

  always_ff @(posedge product_clk) begin
    product_a <= (36'(cross_a_upper) <<< 9) + 36'(cross_a_lower);
    product_b <= (36'(cross_b_upper) <<< 9) + 36'(cross_b_lower);
  end

  always_ff @(posedge held_clk) begin
    held_a <= product_a;
    held_b <= product_b;
  end

  always_ff @(posedge normal_exp_clk) begin
    normal_exp <= position_exp;
    normal_tag <= position_tag;
  end

  logic               normal_a_clk;
  logic               normal_b_clk;
  logic signed [35:0] minuend_a;
  logic signed [35:0] subtrahend_a;
  logic signed [36:0] normal_a;
  logic signed [36:0] normal_b;

  assign minuend_a    = (product_phase == 3'd3) ? product_a : held_a;
  assign subtrahend_a = (product_phase == 3'd3) ? product_b : product_a;

  clock_gate u_normal_a_gate (
    .clk         (clk),
    .enable      ((advance & product_valid & ((product_phase == 3'd3) | (product_phase == 3'd5))) | rst),
    .test_enable (scan_en),
    .gated_clk   (normal_a_clk)
  );

  clock_gate u_normal_b_gate (
    .clk         (clk),
    .enable      ((advance & product_valid & (product_phase == 3'd5)) | rst),
    .test_enable (scan_en),
    .gated_clk   (normal_b_clk)
  );

  always_ff @(posedge normal_a_clk) begin
    normal_a <= 37'(minuend_a) - 37'(subtrahend_a);
  end

  always_ff @(posedge normal_b_clk) begin
    normal_b <= 37'(product_b) - 37'(held_b);
  end

  // --------------------------------------------------------------------------
  // Normal to FP32
  // --------------------------------------------------------------------------

  // Converter A takes N_z in phase 3 and N_x in phase 5, converter B N_y.
  logic [31:0] normal_a_fp;
  logic [31:0] normal_b_fp;
  logic        result_normal_z_clk;
  logic        result_normal_xy_clk;
  logic [31:0] result_normal_z;
  logic [63:0] result_normal_xy;

  fp32_convert #(
    .WIDTH (37),
    .SCALE (-4)
  ) u_normal_a_convert (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (advance & normal_valid & ((normal_phase == 3'd3) | (normal_phase == 3'd5))),
    .value   (normal_a),
    .offset  ({normal_exp, 1'b0}),
    .result  (normal_a_fp)
  );

  fp32_convert #(
    .WIDTH (37),
    .SCALE (-4)
  ) u_normal_b_convert (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (advance & normal_valid & (normal_phase == 3'd5)),
    .value   (normal_b),
    .offset  ({normal_exp, 1'b0}),
    .result  (normal_b_fp)
  );

  clock_gate u_result_normal_z_gate (
    .clk         (clk),
    .enable      ((advance & convert_valid & (convert_phase == 3'd3)) | rst),
    .test_enable (scan_en),
    .gated_clk   (result_normal_z_clk)
  );

  clock_gate u_result_normal_xy_gate (
    .clk         (clk),
    .enable      ((advance & convert_valid & (convert_phase == LAST_PHASE)) | rst),
    .test_enable (scan_en),
    .gated_clk   (result_normal_xy_clk)
  );

  always_ff @(posedge result_normal_z_clk) begin
    result_normal_z <= normal_a_fp;
  end

  always_ff @(posedge result_normal_xy_clk) begin
    result_normal_xy <= {normal_b_fp, normal_a_fp};
    res_tag          <= normal_tag;
  end

  assign res_data = {result_normal_z, result_normal_xy, result_position};

endmodule
