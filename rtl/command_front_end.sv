// ============================================================================
// command_front_end.sv
// Command buffer, registers and window sequencer
// ============================================================================

module command_front_end #(
  parameter int LANES = bullfinch_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_next,
  input  logic                  scan_en,
  input  logic                  advance,

  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [1:0]            cmd_type,
  input  logic [127:0]          cmd_data,

  output logic                  seq_valid,
  output logic [2:0]            seq_phase,

  output logic                  eval_set,
  output logic [7:0]            eval_word,
  output logic [7:0]            eval_u,
  output logic [7:0]            eval_exp,
  output logic [LANES-1:0][7:0] eval_v,
  output logic [LANES-1:0][7:0] eval_tag,

  output logic                  wt_wr_valid,
  output logic [6:0]            wt_wr_index,
  output logic [47:0]           wt_wr_b,
  output logic [47:0]           wt_wr_bd,

  output logic                  pl_wr_valid,
  output logic                  pl_wr_set,
  output logic [7:0]            pl_wr_addr,
  output logic                  pl_wr_upper,
  output logic [127:0]          pl_wr_data
);

  import bullfinch_pkg::*;

  localparam logic [2:0] LAST_PHASE    = 3'(WINDOW - 1);
  localparam logic [2:0] OPEN_PHASE    = 3'(WINDOW - 3);
  localparam logic [7:0] LAST_WORD     = 8'(3 * LAST_SLOT + 2);
  localparam logic [3:0] LOAD_TARGET   = 4'd0;
  localparam logic [3:0] WEIGHT_INDEX  = 4'd1;

  // First bank word (3 slot) of a slot field, clamped to the last slot.
  // The compare runs beside the sum rather than in front of it.
  function automatic logic [7:0] slot_word(input logic [6:0] slot);
    return (slot > 7'(LAST_SLOT)) ? 8'(3 * LAST_SLOT) : {slot, 1'b0} + {1'b0, slot};
  endfunction

  logic         head_valid;
  logic [1:0]   head_type;
  logic [127:0] head_data;
  logic [7:0]   head_word;
  logic         second_valid;
  logic [1:0]   second_type;
  logic [127:0] second_data;
  logic         window_set;
  logic         load_set;
  logic [7:0]   load_word;
  logic         load_upper;
  logic [6:0]   weight_index;

  logic         head_register;
  logic         head_patch;
  logic         head_weight;
  logic         head_evaluate;
  logic         first_phase;
  logic         last_phase;
  logic         patch_blocked;
  logic         leave;
  logic         pop;
  logic         accept;
  logic         refill;
  logic         head_load;
  logic         second_load;
  logic         moving_refill;
  logic [1:0]   next_head_type;
  logic         next_head_evaluate;
  logic         next_second_valid;

  logic         control_clk;
  logic         head_clk;
  logic         second_clk;
  logic         sequencer_clk;
  logic         window_clk;
  logic         register_clk;

  // --------------------------------------------------------------------------
  // Head decode and interlocks
  // --------------------------------------------------------------------------

  // Packet at the head
  assign head_register = head_type == CMD_REG_WRITE;
  assign head_patch    = head_type == CMD_PATCH_LOAD;
  assign head_weight   = head_type == CMD_WEIGHT;
  assign head_evaluate = head_type == CMD_EVALUATE;

  // Window position
  assign first_phase = seq_valid & (seq_phase == 3'd0);
  assign last_phase  = seq_phase == LAST_PHASE;

  // A patch load to the set being read waits for the last phase, so that it
  // is written after the window's z read and never in a read cycle.
  assign patch_blocked = seq_valid & ~last_phase & (load_set == window_set);

  // An evaluate leaves the buffer in its phase-0 cycle. Nothing else can be
  // at the head then, so weight loads never meet a table read.
  assign leave = head_valid & (head_evaluate ? first_phase : ~(head_patch & patch_blocked));
  assign pop   = advance & leave;

  // --------------------------------------------------------------------------
  // Input buffer
  // --------------------------------------------------------------------------

  // The buffer holds the head and one entry behind it. cmd_ready is only
  // high with the second entry free, and a packet accepted during a stall
  // still enters, because cmd_ready was set before the stall was seen.
  assign accept      = cmd_valid & cmd_ready;
  assign refill      = pop | ~head_valid;
  assign head_load   = refill & (second_valid | accept);
  assign second_load = accept & ~refill;

  // The sequencer and cmd_ready change only in advancing cycles, so their
  // view of the buffer after this cycle assumes that the head leaves, and
  // advance comes in last. That keeps the stall path, which crosses the
  // block, short.
  assign moving_refill      = leave | ~head_valid;
  assign next_head_type     = moving_refill ? (second_valid ? second_type : cmd_type) : head_type;
  assign next_head_evaluate = (moving_refill ? (second_valid | accept) : 1'b1)
                              & (next_head_type == CMD_EVALUATE);
  assign next_second_valid  = second_valid & ~leave | accept & ~moving_refill;

  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (advance | cmd_ready | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // cmd_ready is set from phase 3 on, so that it is high in phases 4 and 5
  // of a window and while no window runs. It stays low while an evaluate
  // waits for its window.
  always_ff @(posedge control_clk)
    if (rst) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
      cmd_ready    <= 1'b0;
    end else begin
      head_valid   <= refill ? (second_valid | accept) : 1'b1;
      second_valid <= second_valid & ~pop | second_load;
      cmd_ready    <= advance & ~rst_next & ~next_second_valid & ~next_head_evaluate
                      & (~seq_valid | seq_phase >= OPEN_PHASE);
    end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  // The bank word of an evaluate's slot is formed as it enters the head,
  // because the bank address registers take it in its phase-0 cycle, on
  // the far side of the block.
  always_ff @(posedge head_clk) begin
    head_type <= second_valid ? second_type : cmd_type;
    head_data <= second_valid ? second_data : cmd_data;
    head_word <= second_valid ? slot_word(second_data[6:0]) : slot_word(cmd_data[6:0]);
  end

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load | rst),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_type <= cmd_type;
    second_data <= cmd_data;
  end

  // --------------------------------------------------------------------------
  // Window sequencer
  // --------------------------------------------------------------------------

  // A window starts in the cycle after an evaluate reaches the head, or
  // right after the last phase for one already waiting there.
  clock_gate u_sequencer_gate (
    .clk         (clk),
    .enable      (advance & (seq_valid | next_head_evaluate) | rst),
    .test_enable (scan_en),
    .gated_clk   (sequencer_clk)
  );

  always_ff @(posedge sequencer_clk)
    if (rst) begin
      seq_valid <= 1'b0;
      seq_phase <= 3'd0;
    end else if (seq_valid & ~last_phase) begin
      seq_phase <= seq_phase + 3'd1;
    end else begin
      seq_valid <= next_head_evaluate;
      seq_phase <= 3'd0;
    end

  // Set being read
  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (advance & first_phase | rst),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk)
    window_set <= eval_set;

  // --------------------------------------------------------------------------
  // LOAD_TARGET, beat counter and WEIGHT_INDEX
  // --------------------------------------------------------------------------

  // LOAD_TARGET and the beat counter are kept as the bank word 3 slot + c
  // and the beat's half, so each second beat steps the word by one.
  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (pop & ~head_evaluate | rst),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk)
    if (rst) begin
      load_set     <= 1'b0;
      load_word    <= 8'd0;
      load_upper   <= 1'b0;
      weight_index <= 7'd0;
    end else if (head_register & (head_data[3:0] == LOAD_TARGET)) begin
      load_set     <= head_data[23];
      load_word    <= slot_word(head_data[22:16]);
      load_upper   <= 1'b0;
    end else if (head_register & (head_data[3:0] == WEIGHT_INDEX)) begin
      weight_index <= head_data[22:16];
    end else if (head_patch) begin
      load_upper   <= ~load_upper;
      if (load_upper)
        load_word  <= (load_word == LAST_WORD) ? 8'd0 : load_word + 8'd1;
    end else if (head_weight) begin
      weight_index <= weight_index + 7'd1;
    end

  // --------------------------------------------------------------------------
  // Unit outputs
  // --------------------------------------------------------------------------

  // Evaluate fields
  assign eval_set  = head_data[7];
  assign eval_word = head_word;
  assign eval_u    = head_data[15:8];
  assign eval_exp  = head_data[23:16];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign eval_v[lane]   = head_data[32 + 16 * lane +: 8];
    assign eval_tag[lane] = head_data[40 + 16 * lane +: 8];
  end

  // The write ports are valid while the packet heads the buffer and may
  // leave it. The packet leaves at the end of the cycle if advance is high,
  // which every receiver adds to its own enable.
  assign wt_wr_valid = head_valid & head_weight;
  assign wt_wr_index = weight_index;
  assign wt_wr_b     = head_data[47:0];
  assign wt_wr_bd    = head_data[95:48];

  // Store write
  assign pl_wr_valid = head_valid & head_patch & ~patch_blocked;
  assign pl_wr_set   = load_set;
  assign pl_wr_addr  = load_word;
  assign pl_wr_upper = load_upper;
  assign pl_wr_data  = head_data;

endmodule
