--- a/rtl/mistley_tme.sv
+++ b/rtl/mistley_tme.sv
@@ -1,4 +1,4 @@
-// Mistley-TME top
+// Mistley-TME top: change 1 revision, with STATUS.start_ignored
 
 module mistley_tme #(
   parameter int ENGINES = 13
@@ -69,6 +69,7 @@
   logic [7:0]   height_blocks;
   logic [5:0]   start_row;
   logic         param_error;
+  logic         start_ignored;
   logic [3:0]   turnaround_max;
   logic [31:0]  hop_count;
   logic [31:0]  block_count;
@@ -234,6 +235,7 @@
     .busy              (picture_active),
     .core_reset        (!core_rst_n_q),
     .param_error       (param_error),
+    .start_ignored     (start_ignored),
     .turnaround_max    (turnaround_max),
     .hop_count         (hop_count),
     .block_count       (block_count),
@@ -264,6 +266,7 @@
     .height_blocks           (height_blocks),
     .start_row               (start_row),
     .param_error             (param_error),
+    .start_ignored           (start_ignored),
     .turnaround_max          (turnaround_max),
     .hop_count               (hop_count),
     .block_count             (block_count),
--- a/rtl/mtme_axi_regs.sv
+++ b/rtl/mtme_axi_regs.sv
@@ -1,4 +1,4 @@
-// AXI4-Lite register slave
+// AXI4-Lite register slave: change 1 revision, with STATUS.start_ignored
 
 module mtme_axi_regs (
   input  logic        axi_clk,
@@ -32,6 +32,7 @@
   input  logic        busy,
   input  logic        core_reset,
   input  logic        param_error,
+  input  logic        start_ignored,
   input  logic [3:0]  turnaround_max,
   input  logic [31:0] hop_count,
   input  logic [31:0] block_count,
@@ -154,7 +155,7 @@
   always_comb begin
     case (s_axi_araddr[11:2])
       ID_WORD: read_value = ID_VALUE;
-      STATUS_WORD: read_value = {29'd0, param_error, core_reset, busy};
+      STATUS_WORD: read_value = {28'd0, start_ignored, param_error, core_reset, busy};
       TARGET_DIST_WORD: read_value = {27'd0, reg_target_dist};
       SAD_THRESHOLD_WORD: read_value = {16'd0, reg_sad_threshold};
       TILE_SIZE_WORD: read_value = {8'd0, reg_height_blocks, 11'd0, reg_width_ctus};
--- a/rtl/mtme_picture_control.sv
+++ b/rtl/mtme_picture_control.sv
@@ -1,4 +1,4 @@
-// Picture start, parameters and counters
+// Picture start, parameters and counters: change 1 revision, with STATUS.start_ignored
 
 module mtme_picture_control (
   input  logic        clk,
@@ -24,6 +24,7 @@
   output logic [7:0]  height_blocks,
   output logic [5:0]  start_row,
   output logic        param_error,
+  output logic        start_ignored,
   output logic [3:0]  turnaround_max,
   output logic [31:0] hop_count,
   output logic [31:0] block_count,
@@ -88,6 +89,17 @@
     end
   end
 
+  // Record whether the last start event was ignored because a picture was in progress
+  // A start event that is taken, accepted or rejected, clears it. An AXI reset alone leaves it, because the core
+  // domain owns it.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n_q) begin
+      start_ignored <= 1'b0;
+    end else if (start_event) begin
+      start_ignored <= picture_active;
+    end
+  end
+
   // Copy the parameters at the start
   always_ff @(posedge clk) begin
     if (!core_rst_n_q) begin
