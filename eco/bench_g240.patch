--- a/tb/lrc_tb.sv
+++ b/tb/lrc_tb.sv
@@ -3664,8 +3664,9 @@
   endtask
 
   task automatic test_window();
-    window_case(4600.0);
-    window_case(4690.0);
+    // 994 and 1,013 clk_phy cycles at the 240 MHz grade's 4.1666 ns
+    window_case(4142.0);
+    window_case(4221.0);
   endtask
 
   // Cases found by the protocol models
