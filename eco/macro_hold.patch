# ============================================================================
# macro_hold.patch
# Release 1.6: SRAM chip enables held from a shift to the reset after it
# ============================================================================

diff --git a/design.json b/design.json
index d1aaf41..4db83b2 100644
--- a/design.json
+++ b/design.json
@@ -4,6 +4,7 @@
     "rtl/bullfinch_pkg.sv",
     "rtl/clock_gate.sv",
     "rtl/reset_sync.sv",
+    "rtl/macro_hold.sv",
     "rtl/sram_256x64.sv",
     "rtl/sram_128x64.sv",
     "rtl/command_front_end.sv",
@@ -34,7 +35,7 @@
       "+test=late_ready +case=workload",
       "+test=hazards +case=hazards,flag_single,wrap_stream,wrap_window,wrap_target",
       "+test=edges +case=edges,leading,flag_zero,flag_limits,flag_leading",
-      "+test=reset +seed=1",
+      "+test=reset +seed=1 +scan=scan",
       "+test=reset +case=wrap_reset +reset_packet=130 +reset_packet_b=16 +seed=2",
       "+test=gaps +case=workload,flag_stream,wrap_window +seed=1",
       "+test=reset +case=flag_reset +seed=3"
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 59886ca..00c88c6 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -615,9 +615,10 @@ def case_reloads(lanes):
 # ----------------------------------------------------------------------------
 
 
-def vertex_words(row_model, lane_model, index):
-    """FP32 words of patch (0, 9) at u = v = index, the row and lanes from two models."""
-    position, _, _, normal = lane_model.lane_values(*row_model.row_partials(0, 9, index), index)
+def vertex_words(row_model, lane_model, index, set_index=0, slot=9):
+    """FP32 words of one patch at u = v = index, the row and lanes from two models."""
+    partials = row_model.row_partials(set_index, slot, index)
+    position, _, _, normal = lane_model.lane_values(*partials, index)
     return ([to_fp32(p, POSITION_SHIFT, 0) for p in position]
             + [to_fp32(n, NORMAL_SHIFT, 0) for n in normal])
 
@@ -1181,6 +1182,72 @@ def case_wrap_reset(lanes):
     return [first, second]
 
 
+# ----------------------------------------------------------------------------
+# scan_a, scan_window and scan_b
+# ----------------------------------------------------------------------------
+
+SCAN_SLOT  = 23
+SCAN_ENTRY = 40
+
+
+def case_scan(lanes):
+    rng = random.Random(36)
+    table = bspline.table()
+    index = SCAN_ENTRY
+    word = 3 * SCAN_SLOT
+
+    # Part a loads one patch in each set and one table entry, and reads
+    # them at an inner point, where every word of the patch counts
+    first = Case("scan_a", lanes)
+    tags = Tags(0xC0)
+    first.add(weight_index(index), weight_load(*table[index]))
+    for set_index in (0, 1):
+        first.patch(set_index, SCAN_SLOT, smooth_patch(rng))
+    for set_index in (0, 1):
+        first.point(set_index, SCAN_SLOT, index, 0, [index] * lanes, tags.take(lanes))
+    kept = copy.deepcopy(first.model)
+
+    # Packets offered while scan_en is high and until the reset. Each load
+    # follows its own target write, so a load that the block took there
+    # would land on a word that part b reads.
+    window = Case("scan_window", lanes)
+    for set_index in (0, 1):
+        rows = smooth_patch(rng)[0]
+        window.add(load_target(set_index, SCAN_SLOT),
+                   patch_beat(rows[0], rows[1]), patch_beat(rows[2], rows[3]))
+    window.add(weight_index(index), weight_load(*table[index + 8]))
+
+    # Any one window word alone, in any bank or in the B or B' macro of the
+    # row or lane tables, changes the vertices
+    taken = copy.deepcopy(kept)
+    taken.run(window.packets)
+    for set_index in (0, 1):
+        expected = vertex_words(kept, kept, index, set_index, SCAN_SLOT)
+        for bank in range(4):
+            changed = copy.deepcopy(kept)
+            changed.store[set_index, bank, word] = taken.store[set_index, bank, word]
+            assert vertex_words(changed, changed, index, set_index, SCAN_SLOT) != expected
+        for weights in ("basis", "derivative"):
+            changed = copy.deepcopy(kept)
+            getattr(changed, weights)[index] = getattr(taken, weights)[index]
+            assert vertex_words(changed, kept, index, set_index, SCAN_SLOT) != expected
+            assert vertex_words(kept, changed, index, set_index, SCAN_SLOT) != expected
+
+    # Part b reads both patches first, as soon as the reset allows, and
+    # then loads from reset state, which no window packet may have moved
+    second = Case("scan_b", lanes)
+    second.model = kept
+    kept.reset()
+    tags = Tags(0xD0)
+    second.point(0, SCAN_SLOT, index, 0, [index] * lanes, tags.take(lanes))
+    second.point(1, SCAN_SLOT, index, 0, [index] * lanes, tags.take(lanes))
+    second.add(weight_load(*table[0]), *patch_beats(smooth_patch(rng)))
+    second.point(0, 0, 0, 0, spread([0, 128], lanes), tags.take(lanes))
+    assert [data for tag, data in second.vertices[:2 * lanes]] == \
+        [data for tag, data in first.vertices]
+    return [first, window, second]
+
+
 # ----------------------------------------------------------------------------
 # Main
 # ----------------------------------------------------------------------------
@@ -1189,7 +1256,7 @@ GENERATORS = [case_short, case_workload, case_random, case_hazards, case_edges,
               case_leading, case_reloads, case_reset, case_cut, case_flag_single,
               case_flag_stream, case_flag_random, case_flag_zero, case_flag_limits,
               case_flag_leading, case_flag_reset, case_wrap_stream, case_wrap_window,
-              case_wrap_target, case_wrap_reset]
+              case_wrap_target, case_wrap_reset, case_scan]
 
 
 def main():
diff --git a/rtl/bank_channel.sv b/rtl/bank_channel.sv
index 6c5ef46..cda4449 100644
--- a/rtl/bank_channel.sv
+++ b/rtl/bank_channel.sv
@@ -7,6 +7,7 @@ module bank_channel (
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
+  input  logic        macro_hold,
   input  logic        advance,
 
   input  logic        read_valid,
@@ -89,7 +90,7 @@ module bank_channel (
 
     sram_256x64 u_bank (
       .clk        (bank_clk),
-      .scan_en    (scan_en),
+      .hold       (macro_hold),
       .enable     (access[set]),
       .write      (write[set]),
       .address    (address),
diff --git a/rtl/bullfinch.sv b/rtl/bullfinch.sv
index 6cb3264..71675bc 100644
--- a/rtl/bullfinch.sv
+++ b/rtl/bullfinch.sv
@@ -32,6 +32,7 @@ module bullfinch #(
   logic                    rst_row;
   logic [LANES-1:0]        rst_lane;
   logic                    rst_output;
+  logic                    macro_hold;
 
   logic                    advance;
   logic                    seq_valid;
@@ -74,6 +75,13 @@ module bullfinch #(
     .reset   (rst_sync)
   );
 
+  macro_hold u_macro_hold (
+    .clk     (core_clk),
+    .scan_en (scan_en),
+    .reset   (rst_sync),
+    .hold    (macro_hold)
+  );
+
   // One reset register per unit, on the ungated clock, so that each unit
   // gets its own copy one cycle after the synchronizer.
   always_ff @(posedge core_clk) begin
@@ -128,6 +136,7 @@ module bullfinch #(
     .clk         (core_clk),
     .rst         (rst_store),
     .scan_en     (scan_en),
+    .macro_hold  (macro_hold),
     .advance     (advance),
     .seq_valid   (seq_valid),
     .seq_phase   (seq_phase),
@@ -149,6 +158,7 @@ module bullfinch #(
     .clk         (core_clk),
     .rst         (rst_row),
     .scan_en     (scan_en),
+    .macro_hold  (macro_hold),
     .advance     (advance),
     .seq_valid   (seq_valid),
     .seq_phase   (seq_phase),
@@ -172,6 +182,7 @@ module bullfinch #(
       .clk         (core_clk),
       .rst         (rst_lane[index]),
       .scan_en     (scan_en),
+      .macro_hold  (macro_hold),
       .advance     (advance),
       .seq_valid   (seq_valid),
       .seq_phase   (seq_phase),
diff --git a/rtl/control_point_store.sv b/rtl/control_point_store.sv
index dde1724..d8d8e77 100644
--- a/rtl/control_point_store.sv
+++ b/rtl/control_point_store.sv
@@ -7,6 +7,7 @@ module control_point_store (
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,
+  input  logic         macro_hold,
   input  logic         advance,
 
   input  logic         seq_valid,
@@ -65,6 +66,7 @@ module control_point_store (
       .clk         (clk),
       .rst         (rst),
       .scan_en     (scan_en),
+      .macro_hold  (macro_hold),
       .advance     (advance),
       .read_valid  (read_valid),
       .read_set    (read_set),
diff --git a/rtl/lane.sv b/rtl/lane.sv
index 85603ce..c66ff94 100644
--- a/rtl/lane.sv
+++ b/rtl/lane.sv
@@ -9,6 +9,7 @@ module lane
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,
+  input  logic         macro_hold,
   input  logic         advance,
   input  logic         seq_valid,
   input  logic [2:0]   seq_phase,
@@ -146,18 +147,19 @@ module lane
   assign window_start = seq_valid & (seq_phase == 3'd0);
 
   weight_table u_weights (
-    .clk      (clk),
-    .rst      (rst),
-    .scan_en  (scan_en),
-    .advance  (advance),
-    .rd_start (window_start),
-    .rd_index (eval_v),
-    .wr_valid (wt_wr_valid),
-    .wr_index (wt_wr_index),
-    .wr_b     (wt_wr_b),
-    .wr_bd    (wt_wr_bd),
-    .b        (table_b),
-    .bd       (table_bd)
+    .clk        (clk),
+    .rst        (rst),
+    .scan_en    (scan_en),
+    .macro_hold (macro_hold),
+    .advance    (advance),
+    .rd_start   (window_start),
+    .rd_index   (eval_v),
+    .wr_valid   (wt_wr_valid),
+    .wr_index   (wt_wr_index),
+    .wr_b       (wt_wr_b),
+    .wr_bd      (wt_wr_bd),
+    .b          (table_b),
+    .bd         (table_bd)
   );
 
   logic       start_clk;
diff --git a/rtl/macro_hold.sv b/rtl/macro_hold.sv
new file mode 100644
index 0000000..7c72d1a
--- /dev/null
+++ b/rtl/macro_hold.sv
@@ -0,0 +1,28 @@
+// ============================================================================
+// macro_hold.sv
+// Chip-enable hold of the SRAM macros after a shift
+// ============================================================================
+
+module macro_hold (
+  input  logic clk,
+  input  logic scan_en,
+  input  logic reset,
+  output logic hold
+);
+
+  logic awaiting_reset;
+  logic held;
+
+  // A shift leaves every access register in any state. The macros stay
+  // disabled from the first shift edge until the internal reset that follows
+  // has been released, so that no pending access of the pattern reaches
+  // them. These flops and the synchronizer behind reset are kept out of the
+  // chains, so that no shift can leave them in the releasing state.
+  always_ff @(posedge clk) begin
+    awaiting_reset <= scan_en | awaiting_reset & ~reset;
+    held           <= scan_en | awaiting_reset | held & reset;
+  end
+
+  assign hold = scan_en | held;
+
+endmodule
diff --git a/rtl/row_stage.sv b/rtl/row_stage.sv
index fa0b82a..018eceb 100644
--- a/rtl/row_stage.sv
+++ b/rtl/row_stage.sv
@@ -9,6 +9,7 @@ module row_stage
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,
+  input  logic         macro_hold,
   input  logic         advance,
   input  logic         seq_valid,
   input  logic [2:0]   seq_phase,
@@ -75,18 +76,19 @@ module row_stage
   logic [47:0] weight_bd;
 
   weight_table u_weights (
-    .clk      (clk),
-    .rst      (rst),
-    .scan_en  (scan_en),
-    .advance  (advance),
-    .rd_start (seq_valid & (seq_phase == 3'd0)),
-    .rd_index (eval_u),
-    .wr_valid (wt_wr_valid),
-    .wr_index (wt_wr_index),
-    .wr_b     (wt_wr_b),
-    .wr_bd    (wt_wr_bd),
-    .b        (weight_b),
-    .bd       (weight_bd)
+    .clk        (clk),
+    .rst        (rst),
+    .scan_en    (scan_en),
+    .macro_hold (macro_hold),
+    .advance    (advance),
+    .rd_start   (seq_valid & (seq_phase == 3'd0)),
+    .rd_index   (eval_u),
+    .wr_valid   (wt_wr_valid),
+    .wr_index   (wt_wr_index),
+    .wr_b       (wt_wr_b),
+    .wr_bd      (wt_wr_bd),
+    .b          (weight_b),
+    .bd         (weight_bd)
   );
 
   // --------------------------------------------------------------------------
diff --git a/rtl/sram_128x64.sv b/rtl/sram_128x64.sv
index 3d80537..7962dfa 100644
--- a/rtl/sram_128x64.sv
+++ b/rtl/sram_128x64.sv
@@ -5,7 +5,7 @@
 
 module sram_128x64 (
   input  logic        clk,
-  input  logic        scan_en,
+  input  logic        hold,
   input  logic        enable,
   input  logic        write,
   input  logic [6:0]  address,
@@ -13,10 +13,11 @@ module sram_128x64 (
   output logic [63:0] read_data
 );
 
-  // The macro is not scanned, so its chip enable is held off during shift.
+  // The macro is not scanned, so its chip enable is held off through a
+  // shift and until the reset after it.
   fakeram7_128x64 u_macro (
     .clk     (clk),
-    .ce_in   (enable & ~scan_en),
+    .ce_in   (enable & ~hold),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),
diff --git a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
index a691e94..3cd8e79 100644
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -5,7 +5,7 @@
 
 module sram_256x64 (
   input  logic        clk,
-  input  logic        scan_en,
+  input  logic        hold,
   input  logic        enable,
   input  logic        write,
   input  logic [7:0]  address,
@@ -13,10 +13,11 @@ module sram_256x64 (
   output logic [63:0] read_data
 );
 
-  // The macro is not scanned, so its chip enable is held off during shift.
+  // The macro is not scanned, so its chip enable is held off through a
+  // shift and until the reset after it.
   fakeram_256x64 u_macro (
     .clk     (clk),
-    .ce_in   (enable & ~scan_en),
+    .ce_in   (enable & ~hold),
     .we_in   (write),
     .addr_in (address),
     .wd_in   (write_data),
diff --git a/rtl/weight_table.sv b/rtl/weight_table.sv
index 59db64e..dd16ecd 100644
--- a/rtl/weight_table.sv
+++ b/rtl/weight_table.sv
@@ -9,6 +9,7 @@ module weight_table
   input  logic        clk,
   input  logic        rst,
   input  logic        scan_en,
+  input  logic        macro_hold,
   input  logic        advance,
   input  logic        rd_start,
   input  logic [7:0]  rd_index,
@@ -127,7 +128,7 @@ module weight_table
 
   sram_128x64 u_b_macro (
     .clk        (access_clk),
-    .scan_en    (scan_en),
+    .hold       (macro_hold),
     .enable     (read_pending | write_pending),
     .write      (write_pending),
     .address    (address),
@@ -137,7 +138,7 @@ module weight_table
 
   sram_128x64 u_bd_macro (
     .clk        (access_clk),
-    .scan_en    (scan_en),
+    .hold       (macro_hold),
     .enable     (read_pending | write_pending),
     .write      (write_pending),
     .address    (address),
diff --git a/tb/bullfinch_tb.sv b/tb/bullfinch_tb.sv
index 18d7fef..58788fb 100644
--- a/tb/bullfinch_tb.sv
+++ b/tb/bullfinch_tb.sv
@@ -114,6 +114,7 @@ module bullfinch_tb;
   string       case_name;
   string       case_list [$];
   string       case_folder;
+  string       scan_name      = "";
   int          seed;
   int          reset_packet   = -1;
   int          reset_packet_b = -1;
@@ -252,6 +253,7 @@ module bullfinch_tb;
   // ==========================================================================
 
   bit     reset_request         = 1'b0;
+  bit     scan_request          = 1'b0;
   int     reset_start           = NEVER;
   int     quiet_from            = NEVER;
   int     quiet_until           = NEVER;
@@ -284,6 +286,13 @@ module bullfinch_tb;
   logic [191:0] previous_data;
   logic [7:0]   previous_tag;
 
+  // Window of a scan trial, from the rise of scan_en until the reset acts
+  int           window_from     = NEVER;
+  int           window_until    = NEVER;
+  int           window_index    = 0;
+  logic [1:0]   window_type [$];
+  logic [127:0] window_data [$];
+
   // Offsets after an evaluate accept at which loads and evaluates were offered
   bit     load_offset_seen     [1:7] = '{default: 1'b0};
   bit     evaluate_offset_seen [1:7] = '{default: 1'b0};
@@ -308,6 +317,10 @@ module bullfinch_tb;
   // Observation of the outputs
   // ==========================================================================
 
+  function automatic bit in_window();
+    return cycle >= window_from && cycle <= window_until;
+  endfunction
+
   // Outputs are read in the middle of the cycle, where every register of the
   // design is settled, and describe the cycle that ends at the next edge.
   function automatic void observe();
@@ -320,6 +333,10 @@ module bullfinch_tb;
     reset_zone = cycle >= reset_start && cycle <= quiet_until;
     stall_current = !ready_previous && vtx_valid === 1'b1;
 
+    // The outputs mean nothing in a scan window
+    if (in_window())
+      return;
+
     // Known control outputs
     if (cycle >= first_quiet && ($isunknown(vtx_valid) || $isunknown(cmd_ready)))
       fail($sformatf("unknown control output, vtx_valid %b cmd_ready %b", vtx_valid, cmd_ready));
@@ -410,6 +427,15 @@ module bullfinch_tb;
   endfunction
 
   function automatic void drive_command();
+    // Scan window, whatever cmd_ready shows
+    if (in_window()) begin
+      offer_pending = 1'b0;
+      cmd_valid     = 1'b1;
+      cmd_type      = window_type[window_index];
+      cmd_data      = window_data[window_index];
+      return;
+    end
+
     if (!offer_enabled) begin
       offer_pending = 1'b0;
       cmd_valid     = 1'b0;
@@ -522,9 +548,16 @@ module bullfinch_tb;
 
   function automatic void account();
     int evaluate;
+    bit window;
+
+    // A window packet that is taken makes way for the next, and vertices
+    // in the window are not results
+    window = in_window();
+    if (window && accept_now)
+      window_index = (window_index + 1) % window_type.size();
 
     // Command accept
-    if (accept_now) begin
+    if (accept_now && !window) begin
       if (evaluate_now) begin
         evaluate_accept.push_back(cycle);
         evaluates_since_reset++;
@@ -536,7 +569,7 @@ module bullfinch_tb;
     end
 
     // Vertex beat
-    if (beat_now) begin
+    if (beat_now && !window) begin
       evaluate = vertex_index / LANES;
       if (vertex_index >= expect_tag.size())
         fail($sformatf("extra vertex %0d, tag %h data %h", vertex_index, vtx_tag, vtx_data));
@@ -595,6 +628,8 @@ module bullfinch_tb;
     observe();
 
     core_rst_n = !reset_request;
+    scan_en    = scan_request;
+    scan_in    = scan_request ? 16'(next_random()) : '0;
     drive_command();
     accept_now   = cmd_valid && cmd_ready === 1'b1;
     evaluate_now = accept_now && cmd_type == CMD_EVALUATE;
@@ -796,6 +831,93 @@ module bullfinch_tb;
     end
   endtask
 
+  // ==========================================================================
+  // Scan trials
+  // ==========================================================================
+
+  // NAME_a loads and reads some words, scan_en is raised while the packets
+  // of NAME_window are offered, and NAME_b reads the same words after the
+  // reset. scan_en is high for shift cycles. core_rst_n falls reset_offset
+  // cycles after scan_en falls, or before it if negative, and is held low
+  // for low_cycles after both are low. With outstanding above 0, that many
+  // vertices of NAME_a are still to come when scan_en rises.
+  task automatic scan_trial(string name, int shift, int reset_offset, int low_cycles,
+                            int outstanding, bit random_ready);
+    int scan_rise;
+    int scan_fall;
+    int reset_fall;
+    int both_low;
+    int reset_rise;
+
+    // Original words
+    start_part({name, "_a"});
+    ready_mode = READY_HIGH;
+    if (outstanding == 0)
+      run_to_end();
+    else
+      while (vertex_index < expect_tag.size() - outstanding && !part_done())
+        step();
+    if (packet_index != packet_type.size())
+      fail($sformatf("%s_a: %0d of %0d packets were accepted before scan_en rose", name,
+                     packet_index, packet_type.size()));
+
+    // Schedule
+    scan_rise = cycle + 1;
+    if (reset_offset + shift < 0)
+      scan_rise -= reset_offset + shift;
+    scan_fall  = scan_rise + shift;
+    reset_fall = scan_fall + reset_offset;
+    both_low   = reset_fall > scan_fall ? reset_fall : scan_fall;
+    reset_rise = both_low + low_cycles;
+
+    window_from           = scan_rise;
+    window_until          = both_low + 2;
+    window_index          = 0;
+    reset_start           = reset_fall;
+    quiet_from            = both_low + 3;
+    quiet_until           = reset_rise + 2;
+    rise_cycle            = reset_rise + 4;
+    offer_enabled         = 1'b0;
+    evaluates_since_reset = 0;
+    $display("scan trial: scan_en high in cycles %0d to %0d, core_rst_n low in cycles %0d to %0d",
+             scan_rise, scan_fall - 1, reset_fall, reset_rise - 1);
+
+    while (cycle + 1 < reset_rise) begin
+      scan_request  = cycle + 1 >= scan_rise && cycle + 1 < scan_fall;
+      reset_request = cycle + 1 >= reset_fall;
+      ready_mode    = random_ready && cycle + 1 <= window_until ? READY_RANDOM : READY_HIGH;
+      step();
+    end
+
+    // Same words again, offered from the cycle in which core_rst_n rises
+    reset_request   = 1'b0;
+    window_progress = WINDOW;
+    start_part({name, "_b"});
+    offer_enabled = 1'b1;
+    run_to_end();
+  endtask
+
+  task automatic run_scan_trials(string name);
+    read_case({name, "_window"});
+    window_type = packet_type;
+    window_data = packet_data;
+    if (window_type.size() == 0) begin
+      fail($sformatf("%s_window holds no packet", name));
+      return;
+    end
+
+    // core_rst_n falls from before the rise of scan_en to 12 cycles after
+    // its fall, with a vertex left over in one trial
+    //         name  shift  reset  low  outstanding  random ready
+    scan_trial(name, 20,    12,    8,   0,           1'b0);
+    scan_trial(name, 20,    -24,   12,  0,           1'b1);
+    scan_trial(name, 8,     -3,    8,   0,           1'b0);
+    scan_trial(name, 8,     -1,    8,   0,           1'b1);
+    scan_trial(name, 6,     0,     8,   2,           1'b1);
+    scan_trial(name, 12,    1,     8,   0,           1'b1);
+    scan_trial(name, 1,     2,     8,   0,           1'b0);
+  endtask
+
   // ==========================================================================
   // Conclusion
   // ==========================================================================
@@ -861,6 +983,7 @@ module bullfinch_tb;
       seed = 1;
     void'($value$plusargs("reset_packet=%d", reset_packet));
     void'($value$plusargs("reset_packet_b=%d", reset_packet_b));
+    void'($value$plusargs("scan=%s", scan_name));
     if (!$value$plusargs("cases=%s", case_folder))
       case_folder = "tests/cases";
     case_name = test_name;
@@ -889,6 +1012,8 @@ module bullfinch_tb;
       run_reset(case_name);
     else
       run_stream(case_name);
+    if (scan_name != "")
+      run_scan_trials(scan_name);
     conclude();
   end
 
diff --git a/tests/cases/scan_a.cmd b/tests/cases/scan_a.cmd
new file mode 100644
index 0000000..593df2f
--- /dev/null
+++ b/tests/cases/scan_a.cmd
@@ -0,0 +1,19 @@
+# scan_a.cmd generated by model/gen_cases.py from the reference model, do not edit
+0 00000000000000000000000000280001
+2 00000000064554c2ce1c00a2da4ad06f
+0 00000000000000000000000000170000
+1 f349eb63e34adcc8f236eab6e3b9dadb
+1 f3d7ecb3e2e5dcf1f348eca3e40bdc80
+1 c07ac0a7c18dc0f5b9c1b98db9bbba21
+1 d0e8d193d058d0c9c9e4c89cc9c9c9da
+1 f8b7041b009d0749f461f9ac05db0b1b
+1 07d7fc7a0b8d041bfaf1002e01a5fb3e
+0 00000000000000000000000000970000
+1 ce06c5f1bd87b730ce00c708bf0ab768
+1 ce8dc67fbe26b5a2cd86c5acbf76b631
+1 d8fdd8e1d76ad8b0d050d071cefcd11a
+1 e6f3e7c7e741e732e05ddef1dee3df8f
+1 fd3dfd220371f70408c40591fa14f8c4
+1 fdd8f63006320a64fde20591f45dfdb9
+3 00000000c328c228c128c02800002817
+3 00000000c728c628c528c42800002897
diff --git a/tests/cases/scan_a.vtx b/tests/cases/scan_a.vtx
new file mode 100644
index 0000000..5eb4aa7
--- /dev/null
+++ b/tests/cases/scan_a.vtx
@@ -0,0 +1,9 @@
+# scan_a.vtx generated by model/gen_cases.py from the reference model, do not edit
+c0 4a7d859648a3f1a6483688ec43d47a20c670e3eec5ce5858
+c1 4a7d859648a3f1a6483688ec43d47a20c670e3eec5ce5858
+c2 4a7d859648a3f1a6483688ec43d47a20c670e3eec5ce5858
+c3 4a7d859648a3f1a6483688ec43d47a20c670e3eec5ce5858
+c4 4a5e942d49c2f9bbc9b90a68c3c98a94c6179337c67d4396
+c5 4a5e942d49c2f9bbc9b90a68c3c98a94c6179337c67d4396
+c6 4a5e942d49c2f9bbc9b90a68c3c98a94c6179337c67d4396
+c7 4a5e942d49c2f9bbc9b90a68c3c98a94c6179337c67d4396
diff --git a/tests/cases/scan_b.cmd b/tests/cases/scan_b.cmd
new file mode 100644
index 0000000..892b4c0
--- /dev/null
+++ b/tests/cases/scan_b.cmd
@@ -0,0 +1,11 @@
+# scan_b.cmd generated by model/gen_cases.py from the reference model, do not edit
+3 00000000d328d228d128d02800002817
+3 00000000d728d628d528d42800002897
+2 00000000000400000c00000155555155
+1 ee6ae5fddc88d628edbbe655dccdd53b
+1 ecdde657dd04d5f5ed5fe44fde88d55d
+1 fb6dfc07fb2cfbc4f48bf35df503f374
+1 0b870c080bd30ba503e8034c038802ba
+1 008df92101e403d100e7fe1ef48c047b
+1 07710bb6f6280b86060e062e02a0f705
+3 00000000db80da00d980d80000000000
diff --git a/tests/cases/scan_b.vtx b/tests/cases/scan_b.vtx
new file mode 100644
index 0000000..b7852a4
--- /dev/null
+++ b/tests/cases/scan_b.vtx
@@ -0,0 +1,13 @@
+# scan_b.vtx generated by model/gen_cases.py from the reference model, do not edit
+d0 4a7d859648a3f1a6483688ec43d47a20c670e3eec5ce5858
+d1 4a7d859648a3f1a6483688ec43d47a20c670e3eec5ce5858
+d2 4a7d859648a3f1a6483688ec43d47a20c670e3eec5ce5858
+d3 4a7d859648a3f1a6483688ec43d47a20c670e3eec5ce5858
+d4 4a5e942d49c2f9bbc9b90a68c3c98a94c6179337c67d4396
+d5 4a5e942d49c2f9bbc9b90a68c3c98a94c6179337c67d4396
+d6 4a5e942d49c2f9bbc9b90a68c3c98a94c6179337c67d4396
+d7 4a5e942d49c2f9bbc9b90a68c3c98a94c6179337c67d4396
+d8 4a6c1987ca0b8eb649ac9e30c2f7e720c48d3f02c60b0433
+d9 4a7b3e43495ece64ca0ac3a243083c58445c5114c608fee9
+da 4a6c1987ca0b8eb649ac9e30c2f7e720c48d3f02c60b0433
+db 4a7b3e43495ece64ca0ac3a243083c58445c5114c608fee9
diff --git a/tests/cases/scan_window.cmd b/tests/cases/scan_window.cmd
new file mode 100644
index 0000000..8e52abc
--- /dev/null
+++ b/tests/cases/scan_window.cmd
@@ -0,0 +1,9 @@
+# scan_window.cmd generated by model/gen_cases.py from the reference model, do not edit
+0 00000000000000000000000000170000
+1 cd97c570be62b6b7cdb5c52abe62b563
+1 cd35c51fbe99b6dfcda2c53fbdafb65d
+0 00000000000000000000000000970000
+1 fb69f423ed15e62cfd67f585ec4ae437
+1 fbaef543ec20e46ffb93f47aedbbe426
+0 00000000000000000000000000280001
+2 00000000090550bb0e7001232f46b053
diff --git a/tests/cases/scan_window.vtx b/tests/cases/scan_window.vtx
new file mode 100644
index 0000000..c12874f
--- /dev/null
+++ b/tests/cases/scan_window.vtx
@@ -0,0 +1 @@
+# scan_window.vtx generated by model/gen_cases.py from the reference model, do not edit
