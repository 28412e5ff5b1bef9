--- a/tb/aucuba_tb.sv
+++ b/tb/aucuba_tb.sv
@@ -1201,7 +1201,7 @@
       $display("BENCH FAIL");
       $finish;
     end
-    directory = "tests/cases";
+    directory = "build/fix/readback_lost/tests/cases";
     void'($value$plusargs("cases=%s", directory));
     path = {directory, "/", test_name, ".hex"};
     for (int k = 0; k < CASE_WORDS; k++)
