ECO 1: bank priority alternates after each conflict

diff -ruN a/rtl/partition/bank_xbar.sv b/rtl/partition/bank_xbar.sv
--- a/rtl/partition/bank_xbar.sv
+++ b/rtl/partition/bank_xbar.sv
@@ -2,6 +2,9 @@
 module bank_xbar #(
   parameter int LANES = 2
 ) (
+  input  logic                clk,
+  input  logic                rst_n,
+
   // Lane requests
   input  logic [LANES-1:0]    req_valid,
   input  logic [2*LANES-1:0]  req_bank,
@@ -18,27 +21,63 @@
   input  logic [255:0]        bank_rdata
 );
 
-  logic [3:0] request [LANES];
-  logic [3:0] taken [LANES];
-  logic [3:0] win [LANES];
+  localparam int LANE_BITS = LANES > 1 ? $clog2(LANES) : 1;
+
+  logic [3:0]           request [LANES];
+  logic [3:0]           taken [LANES];
+  logic [3:0]           win [LANES];
+  logic [3:0]           contested;
+  logic [LANE_BITS-1:0] first_lane;
+  logic [LANE_BITS-1:0] next_first;
 
-  // Fixed priority: the lowest lane wins a bank, a loser holds its request
+  // Place of each lane in the order that starts at the leading lane
+  function automatic int unsigned rank(int unsigned lane, logic [LANE_BITS-1:0] first);
+    return (lane + LANES - int'(first)) % LANES;
+  endfunction
+
+  // A lane wins a bank unless a lane ahead of it in the rotating order asks
+  // for the same bank. A loser holds its request.
   always_comb begin
     for (int l = 0; l < LANES; l++) begin
       for (int b = 0; b < 4; b++) begin
         request[l][b] = req_valid[l] && req_bank[2*l +: 2] == 2'(b);
       end
     end
-    taken[0] = 4'd0;
-    for (int l = 1; l < LANES; l++) begin
-      taken[l] = taken[l-1] | request[l-1];
-    end
     for (int l = 0; l < LANES; l++) begin
+      taken[l] = 4'd0;
+      for (int m = 0; m < LANES; m++) begin
+        if (rank(m, first_lane) < rank(l, first_lane)) begin
+          taken[l] = taken[l] | request[m];
+        end
+      end
       win[l] = request[l] & ~taken[l];
       grant[l] = |win[l];
     end
   end
 
+  // Hand the lead to the lane after the winner of a conflict. With up to
+  // three lanes at most one bank is contested in a cycle.
+  always_comb begin
+    contested = 4'd0;
+    for (int l = 0; l < LANES; l++) begin
+      contested = contested | (request[l] & ~win[l]);
+    end
+    next_first = first_lane;
+    for (int l = 0; l < LANES; l++) begin
+      if ((win[l] & contested) != 4'd0) begin
+        next_first = LANE_BITS'((l + 1) % LANES);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      first_lane <= '0;
+    end else begin
+      first_lane <= next_first;
+    end
+  end
+
   // Winning address to each bank
   always_comb begin
     bank_ce = 4'd0;
diff -ruN a/rtl/partition/nnp_partition.sv b/rtl/partition/nnp_partition.sv
--- a/rtl/partition/nnp_partition.sv
+++ b/rtl/partition/nnp_partition.sv
@@ -265,6 +265,8 @@
   bank_xbar #(
     .LANES (LANES)
   ) u_xbar (
+    .clk        (clk),
+    .rst_n      (rst_n),
     .req_valid  (req_valid),
     .req_bank   (req_bank),
     .req_addr   (req_addr),
