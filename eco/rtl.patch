diff -ru orig/rtl/sbe_partition.sv new/rtl/sbe_partition.sv
--- orig/rtl/sbe_partition.sv
+++ new/rtl/sbe_partition.sv
@@ -18,7 +18,7 @@
   input  logic         dc_valid,
   input  logic         dc_accept,
 
-  // bits 15:1 are not read in this revision
+  // bits 13:1 are reserved
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [15:0]  cfg_word,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -187,6 +187,7 @@
     .pass_initial        (pass_initial),
     .pass_restore        (pass_restore),
     .checkpoint_slot     (checkpoint_slot),
+    .wall_code           (cfg_word[15:14]),
     .field               (field),
     .sign_field          (sign_field),
     .state_read          (state_read),
diff -ru orig/rtl/update_unit.sv new/rtl/update_unit.sv
--- orig/rtl/update_unit.sv
+++ new/rtl/update_unit.sv
@@ -18,6 +18,7 @@
   input  logic                pass_initial,
   input  logic                pass_restore,
   input  logic                checkpoint_slot,
+  input  logic [1:0]          wall_code,
 
   input  logic [15:0][16:0]   field,
   input  logic [15:0][10:0]   sign_field,
@@ -583,8 +584,21 @@
   assign merge_y = write_lane_b ? delay_y[LANE_SPINS-1] : g_lane[0].wall_y;
   assign merge_read_y = write_lane_b ? y_queue_b[0] : y_queue_a[0];
 
+  // wall code 0 zeroes the momentum, codes 1 to 3 reflect it as -(y >>> code).
+  // the code holds still during a run, so it is sampled in every cycle and has no reset.
+  logic [1:0]         wall_code_q;
+  logic signed [15:0] merge_shifted;
+  logic [15:0]        merge_rebound;
+
+  always_ff @(posedge clk) begin
+    wall_code_q <= wall_code;
+  end
+
+  assign merge_shifted = $signed(merge_y) >>> wall_code_q;
+  assign merge_rebound = wall_code_q == 2'd0 ? 16'd0 : 16'(-merge_shifted);
+
   always_ff @(posedge lane_clk) begin
-    state_write_data <= {merge_x, merge_clamp ? 16'd0 : merge_y, merge_read_y, merge_read_y};
+    state_write_data <= {merge_x, merge_clamp ? merge_rebound : merge_y, merge_read_y, merge_read_y};
     state_write_address <= {group_index, write_offset};
     state_write_mask <= {32'hffff_ffff, group_candidate ? 16'hffff : 16'h0000, group_candidate ? 16'h0000 : 16'hffff};
   end
