--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -24,6 +24,9 @@
   localparam int A_ADAPT = 16'h0003;
   localparam int A_STATUS = 16'h0004;
 
+  localparam int ID_VALUE = 'hEC01 << 8 | TAIL_TAPS;   // metal revision 0x01 in [15:8]
+  localparam int REFUSED_SEEN = 1 << 14;                // STATUS bit, write 1 to clear
+
   localparam int SM_ZERO = 0;
   localparam int SM_RAND = 1;
   localparam int SM_CONST = 2;
@@ -1520,9 +1523,9 @@
         if (received < 4)
           check(1'b0, $sformatf("scan cycle %0d: the ID read got %0d of 4 response bytes with clk_mgmt stopped", n, received));
         else
-          check(response[0] == 8'h00 && {response[1], response[2], response[3]} == 24'('hEC00 << 8 | TAIL_TAPS),
+          check(response[0] == 8'h00 && {response[1], response[2], response[3]} == 24'(ID_VALUE),
                 $sformatf("scan cycle %0d: the ID read answered %02h %02h%02h%02h, expected 00 %06h", n,
-                          response[0], response[1], response[2], response[3], 24'('hEC00 << 8 | TAIL_TAPS)));
+                          response[0], response[1], response[2], response[3], 24'(ID_VALUE)));
       end
 
       if (n == 100) begin
@@ -1849,6 +1852,9 @@
         check(got == expect_value,
               $sformatf("after rst_sym_n alone at offset %0d the coefficient is %0d, expected %0d (%s answered %s, loaded %0.1f ns after the fall)",
                         j, got, expect_value, wr ? "write" : "read", status_name(status), margin));
+
+        // rst_sym_n clears the flag, and only a REFUSED answer loaded after it sets it again.
+        check_refused_seen(status == REFUSED, $sformatf("after rst_sym_n alone at offset %0d, answer %s", j, status_name(status)));
       end
       default: begin
         check(!after, "no transfer may be answered across both resets");
@@ -1902,6 +1908,7 @@
       p = rnd_range(0, 3);
       idx = rnd_range(0, 1) ? rnd_range(0, ECHO_TAPS - 1) : NEXT_INDEX_BASE + rnd_range(0, 23);
       known = coef_format(idx, rnd()) | 1;
+      if (kind != 1) set_refused_seen();
       coef_write(p, idx, known);
       fork
         begin
@@ -1921,6 +1928,8 @@
           coef_write(p, idx, known);
         end
       end
+      if (kind == 0) check_refused_seen(1'b1, "after the sweep of rst_mgmt_n alone");
+      if (kind == 2) check_refused_seen(1'b0, "after the sweep of both resets");
     end
     coef_read(p, idx, rdata);
     check(rdata == known, "coefficient after the read sweep");
@@ -1928,6 +1937,17 @@
     if (kind == 1) begin
       $display("replayed coefficient accesses: %0d REFUSED, %0d OK", replay_refused, replay_ok);
       check(replay_refused + replay_ok > 0, "the sweep must replay a coefficient access");
+
+      // The held status has no reset and still reads REFUSED after this pulse,
+      // which must not set the flag again.
+      set_refused_seen();
+      reset_edge(3);
+      rst_sym_n = 1'b0;
+      #(40.0);
+      rst_sym_n = 1'b1;
+      cycles(10);
+      wait_idle();
+      check_refused_seen(1'b0, "after rst_sym_n with REFUSED left in the held status");
     end
   endtask
 
@@ -1966,6 +1986,23 @@
     check(value == 0, "ADAPT must be 0 after rst_sym_n");
   endtask
 
+  // REFUSED SEEN
+  task automatic check_refused_seen(bit expected, string where);
+    int value;
+    reg_read(A_STATUS, value);
+    check((value >> 15) == 0, $sformatf("STATUS[23:15] read 0x%0h %s", value >> 15, where));
+    check(value[14] == expected, $sformatf("STATUS[14] is %0d %s, expected %0d", value[14], where, expected));
+  endtask
+
+  // A partition held in reset refuses one read, so that the flag is set.
+  task automatic set_refused_seen();
+    int value;
+    rst_pair_n[3] = 1'b0;
+    coef_read(3, 0, value, REFUSED);
+    rst_pair_n[3] = 1'b1;
+    cycles(8);
+  endtask
+
   task automatic run_reset_traffic();
     int status;
     int data;
@@ -2004,7 +2041,7 @@
         end
       end
     join
-    check(status == OK && data == ('hEC00 << 8 | TAIL_TAPS), "ID read across rst_sym_n");
+    check(status == OK && data == ID_VALUE, "ID read across rst_sym_n");
     check(edges == 2, $sformatf("cfg_in_ready rose %0d clk_mgmt edges after rst_sym_n, expected 2", edges));
     $display("rst_sym_n alone: cfg_in_ready back after %0d clk_mgmt edges", edges);
     reg_write(A_STATUS, 15);
@@ -2081,7 +2118,7 @@
         rst_mgmt_n = 1'b1;
       end
     join
-    check(status == OK && data == ('hEC00 << 8 | TAIL_TAPS), "ID read across rst_mgmt_n");
+    check(status == OK && data == ID_VALUE, "ID read across rst_mgmt_n");
     reg_read(A_ADAPT, adapt);
     check(adapt == 0 || adapt == adapt_word(3, 3, 9), "ADAPT after rst_mgmt_n must be old or new");
     reg_read(A_DELAY, value);
@@ -2161,7 +2198,7 @@
         rst_pair_n = 4'hf;
       end
     join
-    check(status == OK && data == ('hEC00 << 8 | TAIL_TAPS), "ID read across all resets");
+    check(status == OK && data == ID_VALUE, "ID read across all resets");
     check_defaults();
     for (int p = 0; p < 4; p++) begin
       coef_read(p, p, value);
@@ -2381,12 +2418,17 @@
     join
     if (idx < 0) begin
       check(done && status == OK && ((data >> 12) & 3) == expect_lpi, $sformatf("STATUS read during the drain shows LPI state %0d", (data >> 12) & 3));
+      check(data[14] == 1'b0, "no access was refused since the last clear");
     end else begin
       check(done && status == REFUSED, $sformatf("coefficient access during the drain answered %0d", status));
     end
     until_cycle(q + sh_L + 12);
     ovr_wake[(cyc + 2) & HM] = 1'b1;
     cycles(10);
+    if (idx >= 0) begin
+      check_refused_seen(1'b1, "after an access refused in the drain");
+      reg_write(A_STATUS, REFUSED_SEEN);
+    end
   endtask
 
   function automatic int next_pattern(int p, int i);
@@ -2407,8 +2449,10 @@
     bit prev_flag;
     int n_ok;
     int n_ref;
+    bit seen;
     bp_en = 1'b1;
     gap_en = 1'b1;
+    check_refused_seen(1'b0, "after power-on");
 
     for (int p = 0; p < 4; p++) sym_mode[p] = SM_RAND;
     smp_mode = XM_RAND;
@@ -2451,7 +2495,7 @@
       check(value == adapt_word(2, 2, 0), "ADDRESS writes must change nothing");
       reg_write(A_ID, 24'h123456, -1);
       reg_read(A_ID, value);
-      check(value == ('hEC00 << 8 | TAIL_TAPS), "ID is read-only");
+      check(value == ID_VALUE, "ID is read-only");
       reg_write(A_DELAY, 24'hffffff);
       reg_read(A_DELAY, value);
       check(value == 24'h001ff3, "DELAY keeps only its fields");
@@ -2489,6 +2533,13 @@
     coef_read(0, 2, value, REFUSED);
     reg_read(A_STATUS, value);
     check(((value >> 12) & 3) == QUIET, "STATUS shows QUIET");
+    check(value[14], "a coefficient access refused in QUIET sets STATUS[14]");
+    reg_write(A_STATUS, 24'hffffff & ~REFUSED_SEEN);
+    check_refused_seen(1'b1, "after a STATUS write with bit 14 low");
+    // A set and a clear of STATUS[14] never meet at one edge from the port, since
+    // each needs a transfer of its own and one transfer is in flight at a time.
+    reg_write(A_STATUS, REFUSED_SEEN);
+    check_refused_seen(1'b0, "after writing 1 to it");
     reg_write(A_ADAPT, adapt_word(2, 2, 0));
     for (int c = cyc; c < cyc + 600; c++) ovr_quiet[c & HM] = 1'b0;
     ovr_wake[(cyc + 2) & HM] = 1'b1;
@@ -2513,16 +2564,19 @@
     coef_read(0, 4, value);
     reg_read(A_STATUS, value);
     check(((value >> 8) & 15) == 4'b1101, "STATUS shows partition B in reset");
+    check(value[14], "an access to a partition in reset sets STATUS[14]");
     reset_edge(1);
     rst_pair_n[1] = 1'b1;
     cycles(10);
     coef_read(1, 4, value);
     check(value == 0, "coefficients are 0 after a partition reset");
+    check_refused_seen(1'b1, "after the partition left reset");
 
     // REFUSED: partition reset during the access
     gap_en = 1'b0;
     n_ok = 0;
     n_ref = 0;
+    seen = 1'b1;
     for (int j = 0; j < 16; j++) begin
       bit wr;
       wr = j % 2;
@@ -2545,6 +2599,12 @@
       cycles(12);
       coef_read(2, 5, value);
       check(value == 0 || (wr && status == OK && value == 22222), "a partition reset leaves the coefficient 0 unless the write followed it");
+      seen |= status == REFUSED;
+      check_refused_seen(seen, $sformatf("after a partition reset during an access answered %s", status_name(status)));
+      if (j % 3 == 2) begin
+        reg_write(A_STATUS, REFUSED_SEEN);
+        seen = 1'b0;
+      end
       $display("TABLE pair_access transfer=%s offset=%0d pulse_ns=%0.2f status=%s value=%s", wr ? "write" : "read", j, rst_len[4],
                status_name(status), wr ? value_name(value, 11111 + j, 22222) : status == OK ? value_name(data, 11111 + j, -1) : "-");
     end
@@ -2565,6 +2625,7 @@
     reg_read(A_STATUS, value);
     check((value & 15) == 4'b0100, "W1C clears only the written flag");
     check(((value >> 4) & 255) == 8'hff, "W1C leaves ready and alive");
+    check((value >> 14) == 0, "W1C of every high bit clears STATUS[14] and leaves [23:15] at 0");
     reg_write(A_STATUS, 4);
     reg_read(A_STATUS, value);
     check((value & 15) == 0, "W1C clears the flag");
@@ -2871,9 +2932,9 @@
       "latency": watchdog_cycles = 8000;
       "lpi": watchdog_cycles = 16000;
       "reset_mgmt": watchdog_cycles = 24000;
-      "reset_sym": watchdog_cycles = 24000;
+      "reset_sym": watchdog_cycles = 30000;
       "reset_both": watchdog_cycles = 24000;
-      "hazards": watchdog_cycles = 30000;
+      "hazards": watchdog_cycles = 34000;
       "reset_traffic": watchdog_cycles = 20000;
       "fullscale": watchdog_cycles = 40000;
       default: watchdog_cycles = 16000;
