diff -ruN a/rtl/alofi_pkg.sv b/rtl/alofi_pkg.sv
--- a/rtl/alofi_pkg.sv
+++ b/rtl/alofi_pkg.sv
@@ -37,7 +37,7 @@
   localparam logic [11:0] REG_RB_DATA2   = 12'h03C;
 
   localparam logic [15:0] ID_CODE = 16'h71E0;
-  localparam logic [7:0]  ID_VERSION = 8'h02;
+  localparam logic [7:0]  ID_VERSION = 8'h03;
 
   // Readback kinds
   localparam logic [1:0] RB_HIST = 2'd0;
diff -ruN a/rtl/alofi_tie_2ch.sv b/rtl/alofi_tie_2ch.sv
--- a/rtl/alofi_tie_2ch.sv
+++ b/rtl/alofi_tie_2ch.sv
@@ -61,6 +61,7 @@
   // Applied configuration
   logic [3:0]            cfg_enable;
   logic                  cfg_ref;
+  logic                  cfg_rise;
   logic [RECIP_W-1:0]    cfg_recip;
   logic [GAIN_W-1:0]     cfg_kp;
   logic [GAIN_W-1:0]     cfg_ki;
@@ -92,6 +93,7 @@
   logic [1:0]            in_channel;
   logic [48:0]           in_data;
   logic                  in_last;
+  logic [3:0]            in_close;
   logic [3:0]            in_ready;
   logic                  fifo_pop;
 
@@ -142,6 +144,7 @@
   logic                  cfg_ack;
   logic [3:0]            snap_enable;
   logic                  snap_ref;
+  logic                  snap_rise;
   logic [RECIP_W-1:0]    snap_recip;
   logic [GAIN_W-1:0]     snap_kp;
   logic [GAIN_W-1:0]     snap_ki;
@@ -183,6 +186,7 @@
     .cfg_ack        (cfg_ack),
     .snap_enable    (snap_enable),
     .snap_ref       (snap_ref),
+    .snap_rise      (snap_rise),
     .snap_recip     (snap_recip),
     .snap_kp        (snap_kp),
     .snap_ki        (snap_ki),
@@ -212,6 +216,7 @@
     .cfg_ack        (cfg_ack),
     .snap_enable    (snap_enable),
     .snap_ref       (snap_ref),
+    .snap_rise      (snap_rise),
     .snap_recip     (snap_recip),
     .snap_kp        (snap_kp),
     .snap_ki        (snap_ki),
@@ -229,6 +234,7 @@
     .rb_answer      (rb_answer),
     .cfg_enable     (cfg_enable),
     .cfg_ref        (cfg_ref),
+    .cfg_rise       (cfg_rise),
     .cfg_recip      (cfg_recip),
     .cfg_kp         (cfg_kp),
     .cfg_ki         (cfg_ki),
@@ -267,10 +273,12 @@
     .rec_tdata   (rec_tdata),
     .intake      (intake),
     .cfg_enable  (cfg_enable),
+    .cfg_rise    (cfg_rise),
     .in_valid    (in_valid),
     .in_channel  (in_channel),
     .in_data     (in_data),
     .in_last     (in_last),
+    .in_close    (in_close),
     .in_ready    (in_ready),
     .drop_count  (drop_count)
   );
@@ -286,6 +294,7 @@
     .in_channel   (in_channel),
     .in_data      (in_data),
     .in_last      (in_last),
+    .in_close     (in_close),
     .in_ready     (in_ready),
     .drain        (!intake),
     .acq_start    (acq_start),
diff -ruN a/rtl/clk_ctrl.sv b/rtl/clk_ctrl.sv
--- a/rtl/clk_ctrl.sv
+++ b/rtl/clk_ctrl.sv
@@ -15,6 +15,7 @@
   output logic                  cfg_ack,
   input  logic [3:0]            snap_enable,
   input  logic                  snap_ref,
+  input  logic                  snap_rise,
   input  logic [RECIP_W-1:0]    snap_recip,
   input  logic [GAIN_W-1:0]     snap_kp,
   input  logic [GAIN_W-1:0]     snap_ki,
@@ -34,6 +35,7 @@
 
   output logic [3:0]            cfg_enable,
   output logic                  cfg_ref,
+  output logic                  cfg_rise,
   output logic [RECIP_W-1:0]    cfg_recip,
   output logic [GAIN_W-1:0]     cfg_kp,
   output logic [GAIN_W-1:0]     cfg_ki,
@@ -66,6 +68,7 @@
   logic                  cfg_clk;
   logic [3:0]            enable_q;
   logic                  ref_q;
+  logic                  rise_q;
   logic [RECIP_W-1:0]    recip_q;
   logic [GAIN_W-1:0]     kp_q;
   logic [GAIN_W-1:0]     ki_q;
@@ -135,6 +138,7 @@
   always_ff @(posedge cfg_clk) begin
     enable_q  <= snap_enable;
     ref_q     <= snap_ref;
+    rise_q    <= snap_rise;
     recip_q   <= snap_recip;
     kp_q      <= snap_kp;
     ki_q      <= snap_ki;
@@ -145,6 +149,7 @@
 
   assign cfg_enable  = enable_q;
   assign cfg_ref     = ref_q;
+  assign cfg_rise    = rise_q;
   assign cfg_recip   = recip_q;
   assign cfg_kp      = kp_q;
   assign cfg_ki      = ki_q;
diff -ruN a/rtl/rec_ingress.sv b/rtl/rec_ingress.sv
--- a/rtl/rec_ingress.sv
+++ b/rtl/rec_ingress.sv
@@ -21,11 +21,13 @@
 
   input  logic                intake,
   input  logic [3:0]          cfg_enable,
+  input  logic                cfg_rise,
 
   output logic                in_valid,
   output logic [1:0]          in_channel,
   output logic [TIME_W:0]     in_data,
   output logic                in_last,
+  output logic [3:0]          in_close,
   input  logic [3:0]          in_ready,
 
   output logic [31:0]         drop_count
@@ -45,6 +47,9 @@
   logic                accept;
   logic [3:0]          channel_open;
   logic [1:0]          main_channel;
+  logic                main_last;
+  logic                enabled;
+  logic                discard;
   logic                keep;
   logic                take;
   logic                drop;
@@ -64,9 +69,14 @@
   // Drop records of absent or disabled channels
   assign channel_open = cfg_enable & PRESENT;
   assign main_channel = main_q[ENTRY_W-2 -: 2];
-  assign keep = channel_open[main_channel];
+  assign main_last = main_q[ENTRY_W-1];
+  assign enabled = channel_open[main_channel];
+
+  // Discard falling edges in rising-edge mode, without counting them
+  assign discard = enabled && cfg_rise && !main_q[RECORD_W-1];
+  assign keep = enabled && !discard;
   assign take = main_valid_q && (!keep || in_ready[main_channel]);
-  assign drop = main_valid_q && !keep;
+  assign drop = main_valid_q && !enabled;
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -120,10 +130,13 @@
 
   // Hand the main entry to replay
   assign in_valid = main_valid_q && keep;
-  assign in_last = main_q[ENTRY_W-1];
+  assign in_last = main_last;
   assign in_channel = main_channel;
   assign in_data = main_q[RECORD_W-1:0];
 
+  // Close the segment of a discarded record that ends it
+  assign in_close = (main_valid_q && discard && main_last) ? 4'(1 << main_channel) : 4'b0;
+
   // Keep ready while the skid entry is free
   always_ff @(posedge clk) begin
     if (rst_early) begin
diff -ruN a/rtl/replay.sv b/rtl/replay.sv
--- a/rtl/replay.sv
+++ b/rtl/replay.sv
@@ -13,6 +13,7 @@
   input  logic [1:0]        in_channel,
   input  logic [TIME_W:0]   in_data,
   input  logic              in_last,
+  input  logic [3:0]        in_close,
   output logic [3:0]        in_ready,
 
   input  logic              drain,
@@ -147,14 +148,16 @@
         next_address = address_q[b] + 8'd1;
       end
 
-      // Write the record, closing the segment at 256 records, in_last or drain
+      // Write the record, closing the segment at 256 records, in_last or drain.
+      // A discarded record's last flag closes its channel's segment as the
+      // drain does, in a cycle in which no record is written.
       if (target && bank_open[b]) begin
         write[b] = 1'b1;
         address_next[b] = next_address;
         close[b] = in_last || drain || &next_address;
         hold_next[b] = !(&next_address);
         state_next[b] = close[b] ? FULL : FILL;
-      end else if (state_q[b] == FILL && drain) begin
+      end else if (state_q[b] == FILL && (drain || in_close[b / 2])) begin
         close[b] = 1'b1;
         hold_next[b] = 1'b1;
         state_next[b] = FULL;
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -29,6 +29,7 @@
   input  logic                  cfg_ack,
   output logic [3:0]            snap_enable,
   output logic                  snap_ref,
+  output logic                  snap_rise,
   output logic [RECIP_W-1:0]    snap_recip,
   output logic [GAIN_W-1:0]     snap_kp,
   output logic [GAIN_W-1:0]     snap_ki,
@@ -48,7 +49,7 @@
 );
 
   localparam logic [7:0] CHANNEL_COUNT = 8'(NUM_CHANNELS);
-  localparam int SNAPSHOT_W = 4 + 1 + RECIP_W + 2 * GAIN_W + PHASE_W + PERIOD_W + SHIFT_W + 3;
+  localparam int SNAPSHOT_W = 1 + 4 + 1 + RECIP_W + 2 * GAIN_W + PHASE_W + PERIOD_W + SHIFT_W + 3;
 
   logic                  clk_alive_sync;
   logic                  clk_configured_sync;
@@ -86,6 +87,7 @@
 
   logic [3:0]            enable_q;
   logic                  ref_q;
+  logic                  rise_q;
   logic [RECIP_W-1:0]    recip_q;
   logic [5:0]            kp_q;
   logic [5:0]            ki_q;
@@ -148,7 +150,7 @@
   always_comb begin
     case (offset)
       REG_ID:         read_data = {ID_CODE, ID_VERSION, CHANNEL_COUNT};
-      REG_CTRL:       read_data = {27'b0, ref_q, enable_q};
+      REG_CTRL:       read_data = {26'b0, rise_q, ref_q, enable_q};
       REG_RECIP:      read_data = recip_q;
       REG_GAIN:       read_data = {18'b0, ki_q, 2'b0, kp_q};
       REG_START_LO:   read_data = start_lo_q;
@@ -217,6 +219,7 @@
     if (ring_rst) begin
       enable_q    <= 4'b0;
       ref_q       <= 1'b0;
+      rise_q      <= 1'b0;
       kp_q        <= 6'b0;
       ki_q        <= 6'b0;
       period_hi_q <= 8'b0;
@@ -225,6 +228,7 @@
       if (write_ctrl) begin
         enable_q <= ring_in_data[3:0];
         ref_q    <= ring_in_data[4];
+        rise_q   <= ring_in_data[5];
       end
       if (write_gain) begin
         kp_q <= ring_in_data[5:0];
@@ -348,11 +352,11 @@
   );
 
   always_ff @(posedge snapshot_clk) begin
-    snapshot_q <= {enable_q, ref_q, recip_q, kp_q, ki_q, start_hi_q, start_lo_q, period_hi_q, period_lo_q,
+    snapshot_q <= {rise_q, enable_q, ref_q, recip_q, kp_q, ki_q, start_hi_q, start_lo_q, period_hi_q, period_lo_q,
                    shift_q, run_q, start_pending_q, clear_pending_q};
   end
 
-  assign {snap_enable, snap_ref, snap_recip, snap_kp, snap_ki, snap_phase0, snap_period0,
+  assign {snap_rise, snap_enable, snap_ref, snap_recip, snap_kp, snap_ki, snap_phase0, snap_period0,
           snap_shift, snap_run, snap_start, snap_clear} = snapshot_q;
 
   // Start a readback
