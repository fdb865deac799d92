ECO 2: the atom energy saturates at 16 bits and sets STATUS[4]

diff -ruN a/rtl/engine/engine_regs.sv b/rtl/engine/engine_regs.sv
--- a/rtl/engine/engine_regs.sv
+++ b/rtl/engine/engine_regs.sv
@@ -25,7 +25,7 @@
   // Counters and energy
   input  logic             nbr_accepted,
   input  logic             energy_valid,
-  input  logic [15:0]      energy_value,
+  input  logic [20:0]      energy_value,
 
   // Partition load bus
   output logic             cfg_valid,
@@ -68,7 +68,9 @@
   logic [1:0]  read_part;
   logic [23:0] cutoff;
   logic        energy_arrived;
-  logic [15:0] energy_arrival;
+  logic [20:0] energy_arrival;
+  logic        energy_saturated;
+  logic        energy_overflow;
   logic        energy_taken;
   logic [15:0] energy_atom;
   logic [15:0] energy_low;
@@ -105,7 +107,7 @@
   always_comb begin
     case (req_addr[2:0])
       REG_CTRL: register_rdata = {26'd0, table_select, 2'd0, drain, enable};
-      REG_STATUS: register_rdata = {26'd0, enable, 1'b0, nbr_overflow, clearing, draining, engine_idle};
+      REG_STATUS: register_rdata = {26'd0, enable, energy_overflow, nbr_overflow, clearing, draining, engine_idle};
       REG_FRAME: register_rdata = {25'd0, frame};
       REG_ENERGY_RUN: register_rdata = energy_run;
       REG_ENERGY_FRAME: register_rdata = energy_frame;
@@ -246,7 +248,21 @@
       energy_arrival <= energy_value;
     end
     if (energy_arrived) begin
-      energy_atom <= energy_arrival;
+      energy_atom <= energy_saturated ? {energy_arrival[20], {15{!energy_arrival[20]}}} : energy_arrival[15:0];
+    end
+  end
+
+  // Saturate the atom energy at 16 bits, and keep a sticky flag of it. A new
+  // overflow wins over a clear in the same cycle, so that none is lost.
+  assign energy_saturated = energy_arrival[20:15] != {6{energy_arrival[15]}};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      energy_overflow <= 1'b0;
+    end else if (energy_arrived && energy_saturated) begin
+      energy_overflow <= 1'b1;
+    end else if (state == IDLE && req_valid && req_write && is_register && req_addr[2:0] == REG_STATUS && req_wdata[4]) begin
+      energy_overflow <= 1'b0;
     end
   end
 
diff -ruN a/rtl/engine/fit_net.sv b/rtl/engine/fit_net.sv
--- a/rtl/engine/fit_net.sv
+++ b/rtl/engine/fit_net.sv
@@ -23,7 +23,7 @@
 
   // Atom energy, one atom per pulse
   output logic             energy_valid,
-  output logic [15:0]      energy_value,
+  output logic [20:0]      energy_value,
 
   output logic             idle
 );
@@ -88,7 +88,7 @@
   logic [3:0]          slot_full;
   logic [3:0][7:0]     x_value;
   logic [3:0][15:0]    grad_value;
-  logic [3:0][15:0]    row_energy;
+  logic [3:0][18:0]    row_energy;
   logic                inputs_done;
   logic                beat_ready;
 
@@ -121,7 +121,7 @@
   logic [63:0]         weight_word;
   logic [1:0]          w3_clk;
   logic [1:0][63:0]    w3;
-  logic [11:0]         b3;
+  logic [15:0]         b3;
 
   logic [2:0]          operand_select;
   logic                m_bias;
@@ -135,10 +135,10 @@
 
   logic [3:0]          energy_pending;
   logic [3:0]          energy_pick;
-  logic [15:0]         energy_sum;
+  logic [18:0]         energy_sum;
   logic                pick_valid;
-  logic [15:0]         pick_energy;
-  logic [15:0]         atom_energy;
+  logic [18:0]         pick_energy;
+  logic [20:0]         raw_energy;
 
   // Convert descriptor values to inputs, x = sat8(D >>> 5)
   always_comb begin
@@ -468,10 +468,10 @@
     assign w3[h] = stored;
   end
 
-  // Keep only the bits of b3 that reach the wrapped 16-bit energy
+  // Keep all of b3, which the saturation needs
   always_ff @(posedge clk) begin
     if (ctrl_m.valid && ctrl_m.kind == K_B3) begin
-      b3 <= weight_word[11:0];
+      b3 <= weight_word[15:0];
     end
   end
 
@@ -579,12 +579,14 @@
     end
   end
 
-  // Keep the low 16 bits, so that the atom energy wraps
-  assign atom_energy = pick_energy + {b3, 4'd0};
+  // Keep the whole raw energy. The register block saturates it, one stage
+  // on, since the add, the range test and the clamp missed the period in one
+  // cycle.
+  assign raw_energy = {{2{pick_energy[18]}}, pick_energy} + {b3[15], b3, 4'd0};
 
   always_ff @(posedge clk) begin
     if (pick_valid) begin
-      energy_value <= atom_energy;
+      energy_value <= raw_energy;
     end
   end
 
diff -ruN a/rtl/engine/fit_row.sv b/rtl/engine/fit_row.sv
--- a/rtl/engine/fit_row.sv
+++ b/rtl/engine/fit_row.sv
@@ -29,7 +29,7 @@
   input  logic        energy_capture,
 
   output logic [15:0] grad_value,
-  output logic [15:0] energy_value
+  output logic [18:0] energy_value
 );
 
   localparam logic [2:0] OP_X = 3'd0;
@@ -231,7 +231,7 @@
 
   always_ff @(posedge clk) begin
     if (member && energy_capture) begin
-      energy_value <= dot_sum[15:0];
+      energy_value <= dot_sum[18:0];
     end
   end
 
diff -ruN a/rtl/engine/nnp_engine.sv b/rtl/engine/nnp_engine.sv
--- a/rtl/engine/nnp_engine.sv
+++ b/rtl/engine/nnp_engine.sv
@@ -75,7 +75,7 @@
   logic       fit_idle;
   logic       accum_idle;
   logic       energy_valid;
-  logic [15:0] energy_value;
+  logic [20:0] energy_value;
 
   // Load bus and weight port
   logic        cfg_valid;
