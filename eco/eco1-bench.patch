ECO 1 bench: the loser of a bank conflict leads in the next one

--- a/tb/bank_xbar_tb.sv
+++ b/tb/bank_xbar_tb.sv
@@ -4,8 +4,10 @@
 module bank_xbar_tb;
 
   localparam int CYCLES = 4000;
+  localparam int RESET_CYCLES = 4;
 
   logic         clk = 1'b0;
+  logic         rst_n = 1'b0;
   logic [1:0]   req_valid = '0;
   logic [3:0]   req_bank = '0;
   logic [15:0]  req_addr = '0;
@@ -19,6 +21,8 @@
   bank_xbar #(
     .LANES (2)
   ) dut (
+    .clk        (clk),
+    .rst_n      (rst_n),
     .req_valid  (req_valid),
     .req_bank   (req_bank),
     .req_addr   (req_addr),
@@ -39,6 +43,9 @@
   logic last_conflict = 1'b0;
   logic [1:0] last_grant = '0;
   logic [31:0] random_state = 32'h1234_5678;
+  int   reset_start = -1;
+  int   reset_conflicts = 0;
+  logic reset_checked = 1'b0;
 
   function automatic void fail(input string message);
     errors++;
@@ -90,17 +97,27 @@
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
@@ -108,20 +125,43 @@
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
-
-    // Random requests, each held until it is granted, as the lanes do
+    drive(2'b11, 2'd0, 8'h14, 2'd0, 8'h24);
+    #0.1 check_cycle("fourth conflict");
+    if (grant !== 2'b10)
+      fail("lane 1 did not lead after losing the third conflict");
+    step();
+
+    // Reset for one cycle after a conflict that lane 0 wins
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
+
+    // Random requests, each held until it is granted, as the lanes do. In
+    // the second half the core reset is held for a few cycles from a cycle
+    // in which lane 1 leads, and both lanes ask for one bank throughout it.
+    // The reset is synchronous, so lane 1 still wins in its first cycle and
+    // lane 0 in the others.
     $display("[%t] %0d random cycles", $realtime, CYCLES);
     for (int n = 0; n < CYCLES; n++) begin
       logic [31:0] draw;
@@ -133,10 +173,30 @@
           req_addr[8*l +: 8] = draw[15:8];
         end
       end
+
+      // Hold the reset with both lanes on one bank
+      if (reset_start < 0 && n >= CYCLES / 2 && lead) begin
+        reset_start = n;
+        $display("[%t] core reset for %0d cycles from random cycle %0d, lane 1 leading", $realtime, RESET_CYCLES, n);
+      end
+      rst_n = !(reset_start >= 0 && n < reset_start + RESET_CYCLES);
+      if (!rst_n) begin
+        req_valid = 2'b11;
+        req_bank[3:2] = req_bank[1:0];
+        reset_conflicts++;
+      end
       for (int b = 0; b < 4; b++)
         bank_rdata[64*b +: 64] = {next_random(), next_random()};
       read_bank = next_random();
-      #0.1 check_cycle($sformatf("random cycle %0d", n));
+      #0.1 check_cycle($sformatf("random cycle %0d%s", n, rst_n ? "" : " in reset"));
+
+      // Check that lane 0 wins the first conflict after the reset
+      if (reset_start >= 0 && rst_n && !reset_checked && last_conflict) begin
+        reset_checked = 1'b1;
+        $display("[%t] first conflict after the reset in random cycle %0d, granted %b", $realtime, n, grant);
+        if (grant !== 2'b01)
+          fail($sformatf("random cycle %0d: the first conflict after the reset granted %b, lane 0 must lead", n, grant));
+      end
       for (int l = 0; l < 2; l++)
         if (read_data[60*l +: 60] !== bank_rdata[64*read_bank[2*l +: 2] +: 60])
           fail($sformatf("lane %0d reads 0x%015h from bank %0d, which holds 0x%015h", l, read_data[60*l +: 60],
@@ -144,7 +204,10 @@
       step();
     end
 
-    $display("[%t] %0d conflicts, %0d of them in the cycle after another", $realtime, conflicts, repeats);
+    $display("[%t] %0d conflicts, %0d of them in the cycle after another, %0d in the core reset", $realtime,
+             conflicts, repeats, reset_conflicts);
+    if (!reset_checked)
+      fail("no conflict followed a core reset in the random cycles");
     if (conflicts < CYCLES / 10 || repeats == 0)
       fail($sformatf("only %0d conflicts in %0d cycles, %0d of them in the cycle after another", conflicts, CYCLES, repeats));
     if (errors == 0)
--- a/tb/nnp_engine_bank_tb.sv	2026-12-21 21:59:09.580935330 +0000
+++ b/tb/nnp_engine_bank_tb.sv	2026-12-21 21:59:09.597142542 +0000
@@ -6,6 +6,7 @@
   parameter int PARTITION = 0
 ) (
   input logic        clk,
+  input logic        rst_n,
   input logic        checks_on,
   input logic [1:0]  req_valid,
   input logic [3:0]  req_bank,
@@ -18,7 +19,10 @@
   int   repeats = 0;
   int   wins [2] = '{0, 0};
   int   errors = 0;
+  int   handovers = 0;
   logic lead = 1'b0;
+  logic lost_before = 1'b0;
+  logic last_loser = 1'b0;
   logic holding = 1'b0;
   logic loser = 1'b0;
   logic [1:0] held_bank = '0;
@@ -30,6 +34,31 @@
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
+  // Check that the loser of each conflict wins the next one
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      lost_before <= 1'b0;
+    end else if (checks_on && &req_valid === 1'b1 && req_bank[1:0] === req_bank[3:2] && ^grant === 1'b1) begin
+      if (lost_before) begin
+        if (grant[last_loser] === 1'b1)
+          handovers++;
+        else
+          report($sformatf("conflict %0d: lane %0d lost the previous conflict and lost again", conflicts, last_loser));
+      end
+      lost_before <= 1'b1;
+      last_loser <= grant[0];
+    end
+  end
+
   always @(posedge clk) begin
     logic conflict;
     logic winner;
@@ -84,6 +113,7 @@
 
   bank_monitor #(.PARTITION(0)) u_monitor0 (
     .clk       (bench.core_clk),
+    .rst_n     (bench.dut.u_part0.rst_n),
     .checks_on (bench.core_checks_on),
     .req_valid (bench.dut.u_part0.u_xbar.req_valid),
     .req_bank  (bench.dut.u_part0.u_xbar.req_bank),
@@ -94,6 +124,7 @@
 
   bank_monitor #(.PARTITION(1)) u_monitor1 (
     .clk       (bench.core_clk),
+    .rst_n     (bench.dut.u_part1.rst_n),
     .checks_on (bench.core_checks_on),
     .req_valid (bench.dut.u_part1.u_xbar.req_valid),
     .req_bank  (bench.dut.u_part1.u_xbar.req_bank),
@@ -104,6 +135,7 @@
 
   bank_monitor #(.PARTITION(2)) u_monitor2 (
     .clk       (bench.core_clk),
+    .rst_n     (bench.dut.u_part2.rst_n),
     .checks_on (bench.core_checks_on),
     .req_valid (bench.dut.u_part2.u_xbar.req_valid),
     .req_bank  (bench.dut.u_part2.u_xbar.req_bank),
@@ -114,6 +146,7 @@
 
   bank_monitor #(.PARTITION(3)) u_monitor3 (
     .clk       (bench.core_clk),
+    .rst_n     (bench.dut.u_part3.rst_n),
     .checks_on (bench.core_checks_on),
     .req_valid (bench.dut.u_part3.u_xbar.req_valid),
     .req_bank  (bench.dut.u_part3.u_xbar.req_bank),
@@ -149,6 +182,8 @@
     report_counts(1, u_monitor1.conflicts, u_monitor1.repeats, u_monitor1.wins[0], u_monitor1.wins[1]);
     report_counts(2, u_monitor2.conflicts, u_monitor2.repeats, u_monitor2.wins[0], u_monitor2.wins[1]);
     report_counts(3, u_monitor3.conflicts, u_monitor3.repeats, u_monitor3.wins[0], u_monitor3.wins[1]);
+    bench.note($sformatf("bank monitor: the loser of a conflict won the next one %0d, %0d, %0d and %0d times in partitions 0 to 3",
+                         u_monitor0.handovers, u_monitor1.handovers, u_monitor2.handovers, u_monitor3.handovers));
     if (last_accept > first_accept)
       bench.note($sformatf("bank monitor: %0d records accepted in cycles %0d to %0d, %0.1f neighbors per kcycle",
                            accepted, first_accept, last_accept, 1000.0 * accepted / (last_accept - first_accept + 1)));
--- a/tb/nnp_engine_tb.sv	2026-12-21 21:59:09.587728177 +0000
+++ b/tb/nnp_engine_tb.sv	2026-12-21 21:59:09.821422595 +0000
@@ -2144,8 +2144,9 @@
 
     note($sformatf("test %s, core_clk %0.3f ns, fab_clk 2.5 ns", test_name, core_period_ns));
     case (test_name)
-      "workload", "small_atoms", "edge", "conflict", "lanes_apart", "bank0", "multiframe", "cutoff", "tiny", "single":
+      "workload", "small_atoms", "edge", "lanes_apart", "bank0", "multiframe", "cutoff", "tiny", "single":
         case_name = test_name;
+      "conflict":    case_name = "conflict_alternating";
       "reset_core":  case_name = "lanes_apart";
       "reset_fab":   case_name = "lanes_apart";
       "busy_access": case_name = "tiny";
