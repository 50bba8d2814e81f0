diff -ru orig/tb/sbe_tb.sv new/tb/sbe_tb.sv
--- orig/tb/sbe_tb.sv
+++ new/tb/sbe_tb.sv
@@ -972,7 +972,7 @@
     endcase
     wait_fab(3);
     wait_core_awake();
-    read_expect(ADDR_ID, 32'h5BE0_0001, "ID");
+    read_expect(ADDR_ID, 32'h5BE0_0002, "ID");
     read_expect(ADDR_CTRL, 32'h0, "CTRL");
     expect_status(5'b00000, "after reset");
     check_config_reset("after reset");
@@ -988,7 +988,7 @@
 
     // read-only registers ignore writes
     write_ok(ADDR_ID, 32'hFFFF_FFFF);
-    read_expect(ADDR_ID, 32'h5BE0_0001, "ID after a write");
+    read_expect(ADDR_ID, 32'h5BE0_0002, "ID after a write");
     write_ok(ADDR_STATUS, 32'hFFFF_FFFF);
     expect_status(5'b00000, "after a write");
 
@@ -1134,6 +1134,7 @@
       "rollback": test_rollback();
       "backtoback": test_backtoback();
       "walls": test_walls();
+      "ecowalls": test_ecowalls();
       "hostcases": test_hostcases();
       "resets": test_resets();
       "exact_restore": test_exact_restore();
diff -ru orig/tb/sbe_tb_tests.svh new/tb/sbe_tb_tests.svh
--- orig/tb/sbe_tb_tests.svh
+++ new/tb/sbe_tb_tests.svh
@@ -135,6 +135,23 @@
     run_all_records(0);
   endtask
 
+  // partially inelastic walls of the eco revision, every wall code in both modes
+  task automatic test_ecowalls();
+    logic [31:0] config_word;
+    logic [3:0]  codes;
+
+    boot();
+    codes = 4'b0000;
+    for (int i = 0; i < rec(0, REC_COUNT); i++) begin
+      config_word = rec_reg(i, ADDR_CONFIG);
+      codes[config_word[15:14]] = 1'b1;
+      run_record(i, $sformatf("%s case %0d, wall code %0d", test_name, i, config_word[15:14]));
+      read_expect(ADDR_CONFIG, config_word, "CONFIG with the wall code");
+    end
+    if (codes != 4'b1111)
+      fail("the case file does not use every wall code");
+  endtask
+
   // checkpoint restores after single and repeated rejects, and a long run with many
   task automatic test_exact_restore();
     int blocks;
