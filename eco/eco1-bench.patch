ECO 1 bench: the loser of a bank conflict leads in the next one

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
