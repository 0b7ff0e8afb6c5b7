--- a/rtl/simoom_tl.sv
+++ b/rtl/simoom_tl.sv
@@ -408,7 +408,7 @@
   // set it to 2 by a metal change.
   stl_eco_tie #(
     .WIDTH (2),
-    .VALUE (2'd0)
+    .VALUE (2'd2)
   ) u_reserve (
     .value (reserve)
   );
--- a/rtl/stl_regs.sv
+++ b/rtl/stl_regs.sv
@@ -117,9 +117,9 @@
   logic [NUM_LINKS-1:0]         link_up_status;
   logic [31:0]                  status_value;
   logic [31:0]                  fabric_read_value;
+  logic                         rx_uncorr_seen_q;
 
-  // Bit 8 is RX_UNCORR_SEEN in B0 and reads 0 here.
-  assign status_value = {23'd0, 1'b0, link_up_status, 3'd0, link_reset_status};
+  assign status_value = {23'd0, rx_uncorr_seen_q, link_up_status, 3'd0, link_reset_status};
 
   // Read data are selected by haddr[4:2] alone to keep the full decode off
   // this path. The value is used only when the full decode hits a fabric
@@ -678,4 +678,32 @@
     end
   end
 
+  // ==========================================================================
+  // RX_UNCORR_SEEN
+  // ==========================================================================
+
+  // The data phase of a STATUS write is found from the registered access. The state stays IDLE
+  // after a fabric-register access only, and of those only STATUS has haddr[4:2] = 1.
+  logic transfer_q;
+  logic seen_set;
+  logic seen_clear;
+
+  always_ff @(posedge clk_fabric) begin
+    transfer_q <= transfer;
+  end
+
+  assign seen_set   = |g_counter[1].count_added_q;
+  assign seen_clear = transfer_q & access_write_q & (access_index_q == 3'd1) & (state_q == STATE_IDLE)
+                    & ahb_hwdata[8];
+
+  always_ff @(posedge clk_fabric) begin
+    if (!rst_fabric_n) begin
+      rx_uncorr_seen_q <= 1'b0;
+    end else if (seen_set) begin
+      rx_uncorr_seen_q <= 1'b1;
+    end else if (seen_clear) begin
+      rx_uncorr_seen_q <= 1'b0;
+    end
+  end
+
 endmodule
