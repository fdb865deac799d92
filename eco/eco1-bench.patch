ECO 1 bench: the loser of a bank conflict leads in the next one

diff -ruN a/tb/bank_xbar_tb.sv b/tb/bank_xbar_tb.sv
--- a/tb/bank_xbar_tb.sv
+++ b/tb/bank_xbar_tb.sv
@@ -6,6 +6,7 @@
   localparam int CYCLES = 4000;
 
   logic         clk = 1'b0;
+  logic         rst_n = 1'b0;
   logic [1:0]   req_valid = '0;
   logic [3:0]   req_bank = '0;
   logic [15:0]  req_addr = '0;
@@ -19,6 +20,8 @@
   bank_xbar #(
     .LANES (2)
   ) dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
     .req_valid  (req_valid),
     .req_bank   (req_bank),
     .req_addr   (req_addr),
@@ -90,17 +93,27 @@
     req_addr = {addr1, addr0};
   endtask
 
+  // The loser of a conflict leads from the next edge on, and a reset gives
+  // the lead to lane 0.
   task automatic step();
     @(posedge clk);
+    if (!rst_n)
+      lead = 1'b0;
+    else if (last_conflict)
+      lead = ~lead;
     #0.1;
   endtask
 
   initial begin
     $timeformat(-9, 1, " ns", 11);
     step();
+    step();
+    rst_n = 1'b1;
 
-    // Two lanes on one bank: lane 0 wins, and lane 1 holds its request until
-    // lane 0 has moved to another bank.
+    // Two lanes on one bank: lane 0 wins the first conflict after reset, and
+    // lane 1, which holds its request, wins the next one in the cycle after.
+    // From then on the lead goes to the loser of each conflict, and cycles
+    // without a conflict leave it.
     $display("[%t] directed conflicts", $realtime);
     drive(2'b11, 2'd2, 8'h10, 2'd2, 8'h21);
     #0.1 check_cycle("first conflict");
@@ -108,18 +121,39 @@
     drive(2'b11, 2'd2, 8'h11, 2'd2, 8'h21);
     #0.1 check_cycle("lane 0 on the same bank again");
     step();
-    drive(2'b11, 2'd3, 8'h12, 2'd2, 8'h21);
-    #0.1 check_cycle("lane 0 on another bank");
+    drive(2'b11, 2'd3, 8'h12, 2'd0, 8'h22);
+    #0.1 check_cycle("lanes on different banks");
     step();
-    drive(2'b11, 2'd1, 8'h13, 2'd1, 8'h22);
-    #0.1 check_cycle("second conflict");
+    drive(2'b11, 2'd1, 8'h13, 2'd1, 8'h23);
+    #0.1 check_cycle("third conflict");
     step();
-    drive(2'b10, 2'd0, 8'h00, 2'd1, 8'h22);
+    drive(2'b10, 2'd0, 8'h00, 2'd1, 8'h23);
     #0.1 check_cycle("loser alone");
     step();
     drive(2'b00, 2'd0, 8'h00, 2'd0, 8'h00);
     #0.1 check_cycle("no request");
     step();
+    drive(2'b11, 2'd0, 8'h14, 2'd0, 8'h24);
+    #0.1 check_cycle("fourth conflict");
+    if (grant !== 2'b10)
+      fail("lane 1 did not lead after losing the third conflict");
+    step();
+
+    // a reset in the middle gives the lead back to lane 0
+    drive(2'b00, 2'd0, 8'h00, 2'd0, 8'h00);
+    #0.1 check_cycle("before reset");
+    if (lead !== 1'b0)
+      fail("lane 0 should lead after losing the fourth conflict");
+    drive(2'b11, 2'd3, 8'h15, 2'd3, 8'h25);
+    #0.1 check_cycle("fifth conflict");
+    rst_n = 1'b0;
+    step();
+    rst_n = 1'b1;
+    drive(2'b11, 2'd1, 8'h16, 2'd1, 8'h26);
+    #0.1 check_cycle("conflict after reset");
+    if (grant !== 2'b01)
+      fail("lane 0 did not lead after the reset");
+    step();
 
     // Random requests, each held until it is granted, as the lanes do
     $display("[%t] %0d random cycles", $realtime, CYCLES);
diff -ruN a/tb/nnp_engine_bank_tb.sv b/tb/nnp_engine_bank_tb.sv
--- a/tb/nnp_engine_bank_tb.sv
+++ b/tb/nnp_engine_bank_tb.sv
@@ -6,6 +6,7 @@
   parameter int PARTITION = 0
 ) (
   input logic        clk,
+  input logic        rst_n,
   input logic        checks_on,
   input logic [1:0]  req_valid,
   input logic [3:0]  req_bank,
@@ -29,6 +30,15 @@
       nnp_engine_bank_tb.bench.fail($sformatf("partition %0d bank arbitration: %s", PARTITION, message));
   endfunction
 
+  // The lane that lost a conflict leads in the next one, and a core reset
+  // gives the lead to lane 0.
+  always @(posedge clk) begin
+    if (!rst_n)
+      lead <= 1'b0;
+    else if (&req_valid === 1'b1 && req_bank[1:0] === req_bank[3:2])
+      lead <= ~lead;
+  end
+
   always @(posedge clk) begin
     logic conflict;
     logic winner;
@@ -79,6 +89,7 @@
 
   bank_monitor #(.PARTITION(0)) u_monitor0 (
     .clk       (bench.core_clk),
+    .rst_n     (bench.dut.u_part0.rst_n),
     .checks_on (bench.core_checks_on),
     .req_valid (bench.dut.u_part0.u_xbar.req_valid),
     .req_bank  (bench.dut.u_part0.u_xbar.req_bank),
@@ -89,6 +100,7 @@
 
   bank_monitor #(.PARTITION(1)) u_monitor1 (
     .clk       (bench.core_clk),
+    .rst_n     (bench.dut.u_part1.rst_n),
     .checks_on (bench.core_checks_on),
     .req_valid (bench.dut.u_part1.u_xbar.req_valid),
     .req_bank  (bench.dut.u_part1.u_xbar.req_bank),
@@ -99,6 +111,7 @@
 
   bank_monitor #(.PARTITION(2)) u_monitor2 (
     .clk       (bench.core_clk),
+    .rst_n     (bench.dut.u_part2.rst_n),
     .checks_on (bench.core_checks_on),
     .req_valid (bench.dut.u_part2.u_xbar.req_valid),
     .req_bank  (bench.dut.u_part2.u_xbar.req_bank),
@@ -109,6 +122,7 @@
 
   bank_monitor #(.PARTITION(3)) u_monitor3 (
     .clk       (bench.core_clk),
+    .rst_n     (bench.dut.u_part3.rst_n),
     .checks_on (bench.core_checks_on),
     .req_valid (bench.dut.u_part3.u_xbar.req_valid),
     .req_bank  (bench.dut.u_part3.u_xbar.req_bank),
