--- a/rtl/ec_cfg_regs.sv
+++ b/rtl/ec_cfg_regs.sv
@@ -49,7 +49,7 @@
   localparam logic [15:0] ADAPT_ADDR = 16'h0003;
   localparam logic [15:0] STATUS_ADDR = 16'h0004;
 
-  localparam logic [15:0] ID_VALUE = 16'hEC00;
+  localparam logic [15:0] ID_VALUE = 16'hEC01;             // [15:8] metal revision
   localparam logic [1:0] LPI_RUN = 2'd0;
 
   logic        req_sync;
@@ -68,6 +68,9 @@
   logic        coef_lost;                    // partition reported reset during the access
   logic        coef_end;
   logic        coef_refused;
+  logic        refused_set;
+  logic        refused_clear;
+  logic        refused_seen;
 
   // REQUEST SYNCHRONIZER
   ec_sync #(
@@ -96,7 +99,7 @@
       3'd1: register_value = {22'd0, next_lms_enable, echo_lms_enable};
       3'd2: register_value = {11'd0, loop_delay, sample_delay, 2'd0, symbol_delay};
       3'd3: register_value = {9'd0, dead_zone, 1'b0, mu_next, 1'b0, mu_echo};
-      default: register_value = {10'd0, lpi_state, pair_alive, pair_ready, illegal_seen};
+      default: register_value = {9'd0, refused_seen, lpi_state, pair_alive, pair_ready, illegal_seen};
     endcase
   end
 
@@ -134,6 +137,22 @@
     end
   end
 
+  // REFUSED SEEN
+  // Set by the load of a REFUSED response, not by the held status itself,
+  // which has no reset and may read REFUSED already after rst_sym_n.
+  assign refused_set = (coef_end & coef_refused) | (start & ~coef_start & ~is_register & is_coef);
+  assign refused_clear = start & is_register & held_write & (held_address == STATUS_ADDR) & held_data[14];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      refused_seen <= 1'b0;
+    end else if (refused_set) begin
+      refused_seen <= 1'b1;
+    end else if (refused_clear) begin
+      refused_seen <= 1'b0;
+    end
+  end
+
   // COEFFICIENT ACCESS
   assign coef_end = coef_busy & (coef_phase == 2'd2);
   assign coef_refused = coef_lost | ~pair_alive[coef_pair];
