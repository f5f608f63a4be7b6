--- a/tests/replay/replay_tb.sv
+++ b/tests/replay/replay_tb.sv
@@ -4,6 +4,7 @@
 
   localparam real SYM_HALF = 4.0;
   localparam real RESET_LENGTH = 48.0;       // 40 ns at the partition too when it leaves a cycle early
+  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
   localparam logic [15:0] COEF_ADDRESS = 16'h1205;   // partition C, echo tap 5
   localparam logic [23:0] KNOWN = 24'h012345;
   localparam logic [23:0] WRITTEN = 24'h06abcd;
@@ -200,6 +201,8 @@
     int replayed;
     logic [23:0] rdata;
     logic [23:0] value;
+    logic [23:0] flags;
+    logic [23:0] cleared;
     string outcome;
     write = name == "normal_write" || name == "early_write";
     early = name == "early_write" || name == "early_read";
@@ -237,8 +240,17 @@
     else
       expect_that(value == 24'd0, $sformatf("the coefficient reads %06h, not the 0 of the reset", value));
 
-    $display("REPLAY case %s release %s answer %s expected %s requests %0d value %06h checks %0d verdict %s%s",
-             name, early ? "early" : "normal", outcome, expected, replayed, value, checks,
+    // STATUS[14] is set by the REFUSED answer alone, and a write of 1 clears it.
+    access(1'b0, STATUS_ADDRESS, 24'd0, status, flags);
+    expect_that(status == OK && flags[23:15] == 9'd0, $sformatf("STATUS reads %06h, bits 23:15 must be 0", flags));
+    expect_that(flags[14] == (outcome == "REFUSED"),
+                $sformatf("STATUS[14] is %0d after the answer %s", flags[14], outcome));
+    access(1'b1, STATUS_ADDRESS, 24'h004000, status, rdata);
+    access(1'b0, STATUS_ADDRESS, 24'd0, status, cleared);
+    expect_that(status == OK && cleared[14] == 1'b0, "STATUS[14] must clear when 1 is written to it");
+
+    $display("REPLAY case %s release %s answer %s expected %s requests %0d flag %0d value %06h checks %0d verdict %s%s",
+             name, early ? "early" : "normal", outcome, expected, replayed, flags[14], value, checks,
              failures == 0 ? "pass" : "FAIL", failures == 0 ? "" : {": ", problem});
   endtask
 
