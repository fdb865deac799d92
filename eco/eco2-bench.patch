ECO 2 bench: saturated atom energy and the sticky STATUS[4] flag

diff -ruN a/tb/nnp_engine_tb.sv b/tb/nnp_engine_tb.sv
--- a/tb/nnp_engine_tb.sv
+++ b/tb/nnp_engine_tb.sv
@@ -466,6 +466,8 @@
   int          case_frames = 0;
   int          case_atoms[MAX_FRAMES];
   logic [31:0] case_energy[MAX_FRAMES];
+  logic [31:0] case_energy_base[MAX_FRAMES];
+  int          case_saturated_atoms[MAX_FRAMES];
   logic        case_overflow[MAX_FRAMES];
   logic [23:0] case_rc2 = 24'hFFFFFF;
 
@@ -527,7 +529,7 @@
     int    number;
     bit    seen_frames;
     bit    seen_rc2;
-    bit    seen[4][MAX_FRAMES];
+    bit    seen[6][MAX_FRAMES];
 
     path = {case_dir, "/case.txt"};
     fd = $fopen(path, "r");
@@ -536,7 +538,7 @@
     seen_frames = 1'b0;
     seen_rc2 = 1'b0;
     for (int f = 0; f < MAX_FRAMES; f++)
-      for (int k = 0; k < 4; k++)
+      for (int k = 0; k < 6; k++)
         seen[k][f] = 1'b0;
 
     while ($fgets(line, fd) > 0) begin
@@ -566,6 +568,12 @@
         end else if (key.len() > 7 && key.substr(0, 6) == "atoms_f") begin
           kind = 3;
           frame = key.substr(7, key.len() - 1).atoi();
+        end else if (key.len() > 18 && key.substr(0, 17) == "energy_saturated_f") begin
+          kind = 4;
+          frame = key.substr(18, key.len() - 1).atoi();
+        end else if (key.len() > 17 && key.substr(0, 16) == "saturated_atoms_f") begin
+          kind = 5;
+          frame = key.substr(17, key.len() - 1).atoi();
         end
         if (kind < 0)
           continue;
@@ -574,9 +582,11 @@
         void'($sscanf(value, "%d", number));
         case (kind)
           0: frame_record_count[frame] = number;
-          1: case_energy[frame] = number;
+          1: case_energy_base[frame] = number;
           2: case_overflow[frame] = (number != 0);
-          default: case_atoms[frame] = number;
+          3: case_atoms[frame] = number;
+          4: case_energy[frame] = number;
+          default: case_saturated_atoms[frame] = number;
         endcase
         seen[kind][frame] = 1'b1;
       end
@@ -588,9 +598,16 @@
     if (!seen_rc2)
       fatal($sformatf("%s: missing 'rc2' line", path));
     for (int f = 0; f < case_frames; f++)
-      for (int k = 0; k < 4; k++)
+      for (int k = 0; k < 6; k++)
         if (!seen[k][f])
-          fatal($sformatf("%s: frame %0d lacks one of records, energy, overflow, atoms", path, f));
+          fatal($sformatf("%s: frame %0d lacks one of records, energy, overflow, atoms, saturated energy, saturated atoms",
+                          path, f));
+
+    // The frame energies to expect are the saturated ones. A frame in which
+    // no atom saturates must give the base revision's energy.
+    for (int f = 0; f < case_frames; f++)
+      if (case_saturated_atoms[f] == 0 && case_energy[f] !== case_energy_base[f])
+        fatal($sformatf("%s: frame %0d saturates no atom, but its energy differs between the revisions", path, f));
   endtask
 
   // Load every file of the case and check that its frames close their atoms.
@@ -783,6 +800,7 @@
   int drain_last_cycle = 0;
   int drain_first_cycle = 0;
   bit overflow_expected = 1'b0;
+  bit energy_overflow_expected = 1'b0;
 
   task automatic wait_core(input int cycles);
     repeat (cycles) @(posedge core_clk);
@@ -849,6 +867,7 @@
     check_reset_values();
     atoms_expected = 0;
     overflow_expected = 1'b0;
+    energy_overflow_expected = 1'b0;
   endtask
 
   // Load the table words of every segment that an in-cutoff record of the
@@ -1062,6 +1081,7 @@
     check_run();
     atoms_expected += case_atoms[frame];
     overflow_expected = case_overflow[frame];
+    energy_overflow_expected |= case_saturated_atoms[frame] > 0;
   endtask
 
   // Check the status and counters once nothing is in flight.
@@ -1073,8 +1093,8 @@
       fail($sformatf("STATUS 0x%08h, expected idle, not draining, not clearing, enabled", status));
     if (status[STATUS_OVERFLOW] !== overflow_expected)
       fail($sformatf("STATUS.overflow %0d, expected %0d", status[STATUS_OVERFLOW], overflow_expected));
-    if (status[STATUS_ENERGY_OV])
-      fail("STATUS energy overflow set in the base design");
+    if (status[STATUS_ENERGY_OV] !== energy_overflow_expected)
+      fail($sformatf("STATUS energy overflow %0d, expected %0d", status[STATUS_ENERGY_OV], energy_overflow_expected));
     check_add(REG_ENERGY_RUN, 32'hFFFF_FFFF, 32'h0, "ENERGY_RUN after the drain");
     check_add(REG_NBR_COUNT, 32'hFFFF_FFFF, 32'(accepted_total - accepted_base), "NBR_COUNT");
     check_add(REG_ATOM_COUNT, 32'hFFFF_FFFF, 32'(atoms_expected), "ATOM_COUNT");
@@ -1091,6 +1111,16 @@
       check_reg(REG_STATUS, 32'h1 << STATUS_OVERFLOW, 32'h0, "STATUS.overflow after W1C");
       overflow_expected = 1'b0;
     end
+    clear_energy_overflow();
+  endtask
+
+  task automatic clear_energy_overflow();
+    if (energy_overflow_expected) begin
+      step = "energy overflow clear";
+      reg_write(REG_STATUS, 32'h1 << STATUS_ENERGY_OV);
+      check_reg(REG_STATUS, 32'h1 << STATUS_ENERGY_OV, 32'h0, "STATUS energy overflow after W1C");
+      energy_overflow_expected = 1'b0;
+    end
   endtask
 
   // Send one frame and drain it right after its last record.
@@ -1171,20 +1201,56 @@
 
   // Frames of the energy case. ENERGY_RUN is read before each drain, once
   // every atom of the frame has been counted, so a frame of one atom shows
-  // that atom's e_atom.
+  // that atom's e_atom. The overflow flag must be set by then, and must
+  // survive a write of 0 to it and the drain. It is cleared after each frame that
+  // set it, so that the next one has to set it again. After the last frame
+  // it must also survive a fabric reset and fall with a core reset.
   task automatic run_energy_frames(input int first_number);
     int frame_number;
+    logic [31:0] status;
     for (int f = 0; f < case_frames; f++) begin
       frame_number = first_number + f;
       step = $sformatf("energy frame %0d", f);
       send_records(frame_first_record[f], frame_first_record[f] + frame_record_count[f] - 1);
       wait_atoms(atoms_expected + case_atoms[f]);
-      check_reg(REG_ENERGY_RUN, 32'hFFFF_FFFF, case_energy[f], $sformatf("ENERGY_RUN before drain %0d", frame_number));
+      check_add(REG_ENERGY_RUN, 32'hFFFF_FFFF, case_energy[f], $sformatf("ENERGY_RUN before drain %0d", frame_number));
+      check_add(REG_STATUS, 32'h1 << STATUS_ENERGY_OV, 32'(energy_overflow_expected || case_saturated_atoms[f] > 0) << STATUS_ENERGY_OV,
+                $sformatf("STATUS energy overflow before drain %0d", frame_number));
+      check_run();
+
+      // writes 0 to the flag, and clears only the neighbor overflow bit
+      reg_write(REG_STATUS, 32'h1 << STATUS_OVERFLOW);
       start_drain(1'b1);
       finish_drain(f, frame_number, 1'b0);
-      note($sformatf("energy frame %0d: E_frame %0d over %0d atoms", f, signed'(case_energy[f]), case_atoms[f]));
+      note($sformatf("energy frame %0d: E_frame %0d over %0d atoms, %0d of them saturated", f, signed'(case_energy[f]),
+                     case_atoms[f], case_saturated_atoms[f]));
       check_quiet_state();
+      if (f < case_frames - 1)
+        clear_energy_overflow();
     end
+    if (!energy_overflow_expected)
+      fatal("the last frame of the energy case leaves the overflow flag clear");
+
+    step = "STATUS in the first cycle after a fabric reset";
+    @(posedge fab_clk);
+    #(DRIVE_SKEW_NS);
+    fab_rst_n = 1'b0;
+    ahb_checks_on = 1'b0;
+    repeat (8) @(posedge fab_clk);
+    ahb_release_fab_reset = 1'b1;
+    begin
+      logic error;
+      ahb_single(1'b0, REG_STATUS, 32'h0, HSIZE_WORD, status, error);
+      if (error)
+        fail("read of STATUS in the first cycle after a fabric reset got ERROR");
+      else if (status[STATUS_ENERGY_OV] !== 1'b1 || !status[STATUS_IDLE] || !status[STATUS_ENABLE])
+        fail($sformatf("STATUS 0x%08h in the first cycle after a fabric reset, expected idle, enabled, energy overflow", status));
+      else
+        note($sformatf("STATUS 0x%08h in the first cycle after a fabric reset", status));
+    end
+    ahb_release_fab_reset = 1'b0;
+    ahb_checks_on = 1'b1;
+    reset_engine();
   endtask
 
   function automatic real per_kcycle(input int count, input int first, input int last);
@@ -1408,6 +1474,7 @@
     check_reset_values();
     atoms_expected = 0;
     overflow_expected = 1'b0;
+    energy_overflow_expected = 1'b0;
 
     // tables and weights survive, CUTOFF does not
     check_memories("after core reset");
@@ -1488,6 +1555,7 @@
     check_reset_values();
     atoms_expected = 0;
     overflow_expected = 1'b0;
+    energy_overflow_expected = 1'b0;
   endtask
 
   // Core reset at every core cycle of a register read, from its address
@@ -1856,6 +1924,8 @@
       for (int m = 0; m < 3; m++)
         expected_force[slot][a][21 * m +: 21] = 21'(expected_force[frame][a][21 * m +: 21] * 21'(count));
     case_energy[slot] = case_energy[frame] * 32'(count);
+    case_energy_base[slot] = case_energy_base[frame] * 32'(count);
+    case_saturated_atoms[slot] = case_saturated_atoms[frame] * count;
     case_atoms[slot] = case_atoms[frame] * count;
     case_overflow[slot] = 1'b0;
   endfunction
