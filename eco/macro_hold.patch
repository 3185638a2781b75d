# ============================================================================
# macro_hold.patch
# Release 1.6: SRAM chip enables held from a shift to the reset after it
# ============================================================================

diff --git a/design.json b/design.json
index d1aaf41..a4c7693 100644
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
