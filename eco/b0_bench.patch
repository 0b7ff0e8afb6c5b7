--- a/tb/simoom_tl_tb.sv
+++ b/tb/simoom_tl_tb.sv
@@ -462,9 +462,11 @@
     return {23'd0, 1'b0, lnk_up, 3'd0, !rst_link_n};
   endfunction
 
-  // LNK_UP may read 0 while the link domain is in reset, since its own copy of lnk_up is reset too
+  // LNK_UP may read 0 while the link domain is in reset, since its own copy of lnk_up is reset too.
+  // RX_UNCORR_SEEN of B0 is left to its own checks.
   task automatic status_expect();
-    reg_expect(regs.ADDR_STATUS, status_value(), rst_link_n ? 32'hFFFF_FFFF : 32'hFFFF_FF0F);
+    reg_expect(regs.ADDR_STATUS, status_value(), (rst_link_n ? 32'hFFFF_FFFF : 32'hFFFF_FF0F)
+                                                 & (revision_b0 ? 32'hFFFF_FEFF : 32'hFFFF_FFFF));
   endtask
 
   // WAITING
@@ -1108,6 +1110,8 @@
     int     unused;
     int     blocked [2];
     stl_tlp relaxed;
+    if (revision_b0)
+      reserve_waits();
     for (int p = 0; p < 2; p++) begin
       mesh[p].pool_size        = 8;
       mesh[p].return_delay_min = 2;
@@ -1302,6 +1306,51 @@
     drain(3000, what);
   endtask
 
+  // B0 reserve: while the port's count is 2 or less, posted and non-posted lines wait and
+  // completions leave on the reserve. Links 0 and 2 share port 0, so the class alone decides.
+  task automatic reserve_waits();
+    stl_tlp read;
+    stl_tlp completion;
+    longint posted_before;
+    longint other_before;
+    mesh[0].pool_size = 8;
+    configure(stl_pkg::BIF_X8_X8, 4'b0000, 32'h6666_4444);
+    links_up(4'b0101);
+    wait_pool(0, "reserve");
+    mesh[0].hold_returns = 1'b1;
+
+    posted_before = model.rx_lines_link[0];
+    for (int n = 0; n <= mesh[0].pool_size - model.reserve; n++)
+      link.rx_queue[0].push_back(exact_tlp(stl_tlp::KIND_MWR, 1, 1'b0, 0));
+    wait_link(200);
+    if (model.rx_lines_link[0] - posted_before != mesh[0].pool_size - model.reserve || model.out_view[0] != model.reserve)
+      model.fail($sformatf("reserve: %0d posted lines left a pool of %0d with %0d credits at the block, expected %0d and %0d",
+                           model.rx_lines_link[0] - posted_before, mesh[0].pool_size, model.out_view[0],
+                           mesh[0].pool_size - model.reserve, model.reserve));
+
+    other_before = model.rx_lines_link[2];
+    read = exact_tlp(stl_tlp::KIND_MRD, 0, 1'b0, 2);
+    link.rx_queue[2].push_back(read);
+    wait_link(100);
+    if (model.rx_lines_link[2] != other_before)
+      model.fail($sformatf("reserve: a read left with %0d credits at the block", model.out_view[0] + 1));
+
+    for (int n = 1; n <= model.reserve; n++) begin
+      completion = exact_tlp(stl_tlp::KIND_CPLD, 1, 1'b0, 2);
+      link.rx_queue[2].push_back(completion);
+      wait_link(100);
+      if (!rx_left(completion) || model.rx_lines_link[2] - other_before != n)
+        model.fail($sformatf("reserve: completion %0d of %0d did not leave on the reserve", n, model.reserve));
+      if (rx_left(read) || model.rx_lines_link[0] - posted_before != mesh[0].pool_size - model.reserve)
+        model.fail($sformatf("reserve: a read or a posted line left with %0d credits at the block", model.out_view[0]));
+    end
+    $display("bench: reserve: posted and non-posted lines waited at %0d to 0 credits, %0d completions took the reserve",
+             model.reserve, model.reserve);
+
+    mesh[0].hold_returns = 1'b0;
+    drain(2000, "reserve");
+  endtask
+
   // ECC
   function automatic logic [31:0] inject(input logic [1:0] tx_mode, input logic [1:0] rx_mode, input logic [7:0] banks);
     return {20'd0, tx_mode, rx_mode, banks};
@@ -2208,6 +2257,102 @@
     overlap_reset_bus();
   endtask
 
+  // Read STATUS in the first fabric cycle after a reset ends and check RX_UNCORR_SEEN
+  task automatic seen_first_access(input bit expected, input string what);
+    logic [31:0] data;
+    int          result;
+    int          waits;
+    ahb_access_now(regs.ADDR_STATUS, 1'b0, 32'd0, 3'd2, data, result, waits);
+    if (result != 0 || data[8] !== expected)
+      model.fail($sformatf("RX_UNCORR_SEEN read in the first cycle after %s gave %b (%s), expected %b", what, data[8],
+                           (result != 0) ? "ERROR" : "OKAY", expected));
+  endtask
+
+  task automatic seen_link_reset(input bit expected);
+    int init_before0;
+    int init_before1;
+    link_reset_pulse(3, 4);
+    link.discard_inactive();
+    mesh[0].discard_inactive();
+    mesh[1].discard_inactive();
+    init_before0 = mesh[0].init_count;
+    init_before1 = mesh[1].init_count;
+    @(posedge clk_fabric);
+    #0.3;
+    rst_link_n = 1'b1;
+    seen_first_access(expected, "a link reset");
+    wait_init_both(init_before0, init_before1, "RX_UNCORR_SEEN link reset");
+    drain(3000, "RX_UNCORR_SEEN link reset");
+    configure(stl_pkg::BIF_X16, 4'b0000, 32'h4444_4444);
+    links_up(4'b0001);
+  endtask
+
+  task automatic seen_fabric_reset(input bit expected);
+    @(posedge clk_fabric);
+    #0.3;
+    rst_fabric_n = 1'b0;
+    model.clear_counts();
+    model.counts_known = 1'b0;
+    wait_fabric(6);
+    @(posedge clk_fabric);
+    #0.3;
+    rst_fabric_n = 1'b1;
+    seen_first_access(expected, "a fabric reset");
+    drain(3000, "RX_UNCORR_SEEN fabric reset");
+  endtask
+
+  task automatic seen_expect(input bit expected, input string what);
+    logic [31:0] data;
+    reg_read(regs.ADDR_STATUS, data);
+    if (data[8] !== expected)
+      model.fail($sformatf("RX_UNCORR_SEEN %s reads %b, expected %b", what, data[8], expected));
+  endtask
+
+  // B0 RX_UNCORR_SEEN: set by uncorrectable receive lines, then held until a write of 1, kept by
+  // a link reset, cleared by a fabric reset, and set by neither reset alone.
+  task automatic uncorr_seen();
+    configure(stl_pkg::BIF_X16, 4'b0000, 32'h4444_4444);
+    links_up(4'b0001);
+    reg_write(regs.ADDR_STATUS, 32'h0000_0100);
+    seen_expect(1'b0, "at the start");
+
+    // Set and held
+    ecc_phase(inject(2'd0, 2'd2, 8'h01), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_RANDOM, 300, "seen set");
+    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
+    expect_events(1'b0, 1'b1, "seen set");
+    seen_expect(1'b1, "after uncorrectable lines");
+    wait_fabric(100);
+    seen_expect(1'b1, "100 cycles later");
+
+    // A zero leaves it, a one clears it
+    reg_write(regs.ADDR_STATUS, 32'hFFFF_FEFF);
+    seen_expect(1'b1, "after a write of 0");
+    reg_write(regs.ADDR_STATUS, 32'h0000_0100);
+    seen_expect(1'b0, "after a write of 1");
+    wait_fabric(100);
+    seen_expect(1'b0, "100 cycles after its clear");
+
+    // Each reset alone with the bit clear
+    seen_link_reset(1'b0);
+    wait_fabric(40);
+    seen_expect(1'b0, "after a link reset alone");
+    seen_fabric_reset(1'b0);
+    wait_fabric(40);
+    seen_expect(1'b0, "after a fabric reset alone");
+
+    // Kept by a link reset and cleared by a fabric reset
+    ecc_phase(inject(2'd0, 2'd2, 8'h01), stl_traffic::PROFILE_RANDOM, stl_traffic::PROFILE_RANDOM, 300, "seen again");
+    reg_write(regs.ADDR_ECC_INJECT, 32'd0);
+    seen_expect(1'b1, "after more uncorrectable lines");
+    seen_link_reset(1'b1);
+    wait_fabric(40);
+    seen_expect(1'b1, "after a link reset");
+    seen_fabric_reset(1'b0);
+    wait_fabric(40);
+    seen_expect(1'b0, "after a fabric reset");
+    $display("bench: RX_UNCORR_SEEN set, held, cleared by one and not zero, kept by the link reset, cleared by the fabric reset");
+  endtask
+
   // REGISTERS
   task automatic ahb_read_burst(input logic [11:0] addresses [4], output logic [31:0] values [4]);
     int address_slot;
@@ -2590,6 +2735,8 @@
     $display("bench: link reset window: %0d of %0d accesses broke the rules", window_faults, window_cases);
     if (window_faults != 0)
       model.fail($sformatf("%0d accesses around the link reset's assertion broke its rules", window_faults));
+    if (revision_b0)
+      uncorr_seen();
   endtask
 
   // BACKPRESSURE
@@ -3362,8 +3509,9 @@
     // Link 3 falls with receive TLPs that wait for outbound credits and one cut off. The flush
     // frees them all, so none of them leaves once the credits come back. Its transmit side stops
     // taking beats inside a five-line TLP, so the current TLP has made only some of its reads,
-    // and the flush must return exactly the line credits of the reads not made.
-    mesh[1].pool_size = stl_pkg::MAX_TLP_LINES;
+    // and the flush must return exactly the line credits of the reads not made. The pool is the
+    // least that the mesh may grant, which in B0 holds the reserve on top.
+    mesh[1].pool_size = stl_pkg::MAX_TLP_LINES + model.reserve;
     configure(stl_pkg::BIF_4X4, 4'b1100, 32'h7766_5544);
     links_up(4'b1111);
     wait_pool(1, "link 3 flush");
