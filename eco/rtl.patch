diff -ru orig/rtl/sbe_partition.sv new/rtl/sbe_partition.sv
--- orig/rtl/sbe_partition.sv
+++ new/rtl/sbe_partition.sv
@@ -21,7 +21,7 @@
   input  logic         dc_valid,
   input  logic         dc_accept,
 
-  // bits 15:1 are not read in this revision
+  // bits 13:1 are reserved
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [15:0]  cfg_word,
   /* verilator lint_on UNUSEDSIGNAL */
@@ -191,6 +191,7 @@
     .pass_initial        (pass_initial),
     .read_slot           (read_slot),
     .write_slot          (write_slot),
+    .wall_code           (cfg_word[15:14]),
     .field               (field),
     .sign_field          (sign_field),
     .state_read          (state_read),
diff -ru orig/rtl/update_unit.sv new/rtl/update_unit.sv
--- orig/rtl/update_unit.sv
+++ new/rtl/update_unit.sv
@@ -18,6 +18,7 @@
   input  logic                pass_initial,
   input  logic [1:0]          read_slot,
   input  logic [1:0]          write_slot,
+  input  logic [1:0]          wall_code,
 
   input  logic [15:0][16:0]   field,
   input  logic [15:0][10:0]   sign_field,
@@ -629,10 +630,23 @@
     write_offset <= 4'(step - 5'd7);
   end
 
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
   assign merge_low = write_lane_b ? delay_low[LANE_SPINS-1] : g_lane[0].wall_x[7:0];
   assign merge_clamp = write_lane_b ? delay_clamp[LANE_SPINS-1] : g_lane[0].wall_clamp;
   assign merge_y = write_lane_b ? delay_y[LANE_SPINS-1] : g_lane[0].wall_y;
-  assign merge_momentum = merge_clamp ? 16'd0 : merge_y;
+  assign merge_momentum = merge_clamp ? merge_rebound : merge_y;
   assign initial_low = {spin_centre[write_offset], 7'd0};
 
   assign write_zero = group_write_slot == 2'd0 || group_initial;
diff -ru orig/rtl/ahb_slave.sv new/rtl/ahb_slave.sv
--- orig/rtl/ahb_slave.sv
+++ new/rtl/ahb_slave.sv
@@ -37,7 +37,8 @@
   output logic [31:0] cfg_seed
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5BE0_0001;
+  // revision 2 in the low byte: the wall codes in CONFIG bits 15:14 take effect
+  localparam logic [31:0] ID_VALUE = 32'h5BE0_0002;
 
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_CTRL = 10'h001;
