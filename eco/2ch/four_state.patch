diff -ruN a/tests/four_state_tb.sv b/tests/four_state_tb.sv
--- a/tests/four_state_tb.sv
+++ b/tests/four_state_tb.sv
@@ -150,6 +150,25 @@
     ring_in_data = 32'd0;
   endtask
 
+  // Read a register over the ring, and check that its answer is known and right
+  task automatic ring_read(string label, logic [11:0] offset, logic [31:0] expected);
+    @(negedge ring_clk);
+    ring_in_valid = 1'b1;
+    ring_in_write = 1'b0;
+    ring_in_addr = {RING_NODE, offset};
+    @(negedge ring_clk);
+    ring_in_valid = 1'b0;
+    ring_in_addr = 16'd0;
+    if ($isunknown(ring_out_data)) begin
+      report("ring_out_data", $sformatf("%h", ring_out_data), "ring_clk");
+    end else if (ring_out_data !== expected) begin
+      $display("four-state: %s: register 0x%03h reads 0x%08h, expected 0x%08h", label, offset, ring_out_data, expected);
+      problems++;
+    end else begin
+      $display("four-state: %s: register 0x%03h reads 0x%08h", label, offset, ring_out_data);
+    end
+  endtask
+
   // Configure the PLL mode with a 150 ps unit interval, clear the histograms and start
   task automatic configure();
     ring_write(12'h004, 32'h0000_000F);
@@ -184,10 +203,12 @@
   endtask
 
   // Beats reach the node only from the fourth ring edge after ring_rst_n rises
-  task automatic traffic(string label);
+  task automatic traffic(string label, logic [31:0] ctrl);
     int earlier;
     earlier = results;
     repeat (4) @(posedge ring_clk);
+    ring_read(label, 12'h000, 32'h71E0_0302);
+    ring_read(label, 12'h004, ctrl);
     $display("four-state: %s: configuring over the ring", label);
     configure();
     repeat (40) @(posedge ring_clk);
@@ -218,21 +239,25 @@
     rst_n = 1'b1;
     ring_rst_n = 1'b1;
     checking = 1'b1;
-    traffic("after both resets");
+    traffic("after both resets", 32'h0);
 
     $display("four-state: rst_n alone low for %0.1f ns", RESET_LENGTH);
     @(negedge clk);
     rst_n = 1'b0;
     #(RESET_LENGTH);
     rst_n = 1'b1;
-    traffic("after rst_n");
+    traffic("after rst_n", 32'h0000_000F);
+
+    // Set RISE, which the ring reset alone must clear
+    ring_write(12'h004, 32'h0000_002F);
+    ring_read("before ring_rst_n", 12'h004, 32'h0000_002F);
 
     $display("four-state: ring_rst_n alone low for %0.1f ns", RESET_LENGTH);
     @(negedge ring_clk);
     ring_rst_n = 1'b0;
     #(RESET_LENGTH);
     ring_rst_n = 1'b1;
-    traffic("after ring_rst_n");
+    traffic("after ring_rst_n", 32'h0);
 
     $display("four-state: %0d clk and %0d ring_clk edges checked, %0d results, %0d unknown values",
              clk_checks, ring_checks, results, unknowns);
