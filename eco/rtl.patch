diff -ruN a/rtl/alofi_pkg.sv b/rtl/alofi_pkg.sv
--- a/rtl/alofi_pkg.sv
+++ b/rtl/alofi_pkg.sv
@@ -37,7 +37,7 @@
   localparam logic [11:0] REG_RB_DATA2   = 12'h03C;
 
   localparam logic [15:0] ID_CODE = 16'h71E0;
-  localparam logic [7:0]  ID_VERSION = 8'h01;
+  localparam logic [7:0]  ID_VERSION = 8'h02;
 
   // Readback kinds
   localparam logic [1:0] RB_HIST = 2'd0;
diff -ruN a/rtl/alofi_tie.sv b/rtl/alofi_tie.sv
--- a/rtl/alofi_tie.sv
+++ b/rtl/alofi_tie.sv
@@ -133,6 +133,7 @@
   logic                  cm_seg_last;
   logic [TIE_W-1:0]      cm_tie;
   logic [31:0]           cm_period;
+  logic [3:0]            tie_saturated;
 
   // Crossing nets
   logic                  ring_alive;
@@ -243,6 +244,7 @@
     .rb_index       (rb_index),
     .replay_idle    (replay_idle),
     .drop_count     (drop_count),
+    .tie_saturated  (tie_saturated),
     .clearing       (clearing),
     .lsq_rb_data    (lsq_rb_data),
     .ddj_rb_data    (ddj_rb_data),
@@ -381,7 +383,8 @@
     .cm_channel      (cm_channel),
     .cm_seg_last     (cm_seg_last),
     .cm_tie          (cm_tie),
-    .cm_period       (cm_period)
+    .cm_period       (cm_period),
+    .tie_saturated   (tie_saturated)
   );
 
   // Least-squares sums
diff -ruN a/rtl/clk_ctrl.sv b/rtl/clk_ctrl.sv
--- a/rtl/clk_ctrl.sv
+++ b/rtl/clk_ctrl.sv
@@ -51,6 +51,7 @@
 
   input  logic                  replay_idle,
   input  logic [31:0]           drop_count,
+  input  logic [3:0]            tie_saturated,
   input  logic                  clearing,
   input  logic [79:0]           lsq_rb_data,
   input  logic [95:0]           ddj_rb_data,
@@ -236,6 +237,7 @@
     case (rb_index_q)
       7'd0:    status_word = drop_count;
       7'd1:    status_word = {28'b0, !replay_idle, clearing, start_pending_q, running_q};
+      7'd2:    status_word = {28'b0, tie_saturated};
       default: status_word = 32'b0;
     endcase
   end
diff -ruN a/rtl/clock_model.sv b/rtl/clock_model.sv
--- a/rtl/clock_model.sv
+++ b/rtl/clock_model.sv
@@ -30,7 +30,8 @@
   output logic [1:0]          cm_channel,
   output logic                cm_seg_last,
   output logic [TIE_W-1:0]    cm_tie,
-  output logic [31:0]         cm_period
+  output logic [31:0]         cm_period,
+  output logic [3:0]          tie_saturated
 );
 
   typedef struct packed {
@@ -69,6 +70,8 @@
   logic [PHASE_W-1:0]      pterm_q;
   logic [PERIOD_W-1:0]     iterm_q;
   logic [TIE_W-1:0]        tie_q;
+  logic                    tie_over_q;
+  logic [NUM_CHANNELS-1:0] saturated_q;
   logic [NUM_CHANNELS-1:0] update_q;
 
   logic             cm_valid_q;
@@ -219,6 +222,8 @@
   assign tie_over = error_q[63:47] != {17{error_q[63]}};
 
   always_ff @(posedge clk) begin
+    tie_over_q <= tie_over;
+
     if (!tie_over) begin
       tie_q <= error_q[47:16];
     end else if (error_q[63]) begin
@@ -348,6 +353,25 @@
     end
   end
 
+  // Flag each channel's saturated forward results until the next START. No
+  // result is in flight when START clears the channel state, because the
+  // replay unit has then been idle for 32 cycles.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      saturated_q <= '0;
+    end else if (acq_start) begin
+      saturated_q <= '0;
+    end else begin
+      for (int c = 0; c < NUM_CHANNELS; c++) begin
+        if (valid_q[12] && tag_q[12].forward && tie_over_q && tag_q[12].channel == 2'(c)) begin
+          saturated_q[c] <= 1'b1;
+        end
+      end
+    end
+  end
+
+  assign tie_saturated = 4'(saturated_q);
+
   assign cm_valid    = cm_valid_q;
   assign cm_channel  = cm_channel_q;
   assign cm_seg_last = cm_seg_last_q;
