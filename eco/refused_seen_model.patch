--- a/model/ec_model.sv
+++ b/model/ec_model.sv
@@ -278,6 +278,7 @@
   logic [2:0]  mu_next;
   logic [6:0]  dead_zone;
   logic [3:0]  illegal_seen;
+  logic        refused_seen;
 
   int          west_sample [4];
   logic        west_valid;
@@ -346,11 +347,11 @@
   // Register file read view.
   function automatic logic [23:0] register_value(input logic [15:0] address);
     case (address)
-      16'h0000: return {16'hEC00, 8'(TAIL_TAPS)};
+      16'h0000: return {16'hEC01, 8'(TAIL_TAPS)};
       16'h0001: return {22'd0, control};
       16'h0002: return {11'd0, loop_delay, sample_delay, 2'd0, symbol_delay};
       16'h0003: return {9'd0, dead_zone, 1'b0, mu_next, 1'b0, mu_echo};
-      16'h0004: return {10'd0, lpi_state, pair_alive, pair_ready, illegal_seen};
+      16'h0004: return {9'd0, refused_seen, lpi_state, pair_alive, pair_ready, illegal_seen};
       default: return 24'd0;
     endcase
   endfunction
@@ -378,6 +379,7 @@
       mu_next <= 3'd0;
       dead_zone <= 7'd0;
       illegal_seen <= 4'd0;
+      refused_seen <= 1'b0;
       west_valid <= 1'b0;
       delayed_valid <= 1'b0;
       s5_valid <= 1'b0;
@@ -409,6 +411,8 @@
     end else begin
       logic [3:0] illegal_set;
       logic [3:0] illegal_clear;
+      logic       refused_set;
+      logic       refused_clear;
 
       // LPI controller
       if (pcs_lpi_wake) begin
@@ -446,6 +450,8 @@
       req_sync1 <= req;
       req_sync2 <= req_sync1;
       illegal_clear = 4'd0;
+      refused_set = 1'b0;
+      refused_clear = 1'b0;
 
       if (ack && !req_sync2)
         ack <= 1'b0;
@@ -474,7 +480,10 @@
                   mu_next <= held_data[6:4];
                   dead_zone <= held_data[14:8];
                 end
-                3'd4: illegal_clear = held_data[3:0];
+                3'd4: begin
+                  illegal_clear = held_data[3:0];
+                  refused_clear = held_data[14];
+                end
                 default: ;
               endcase
             end else begin
@@ -489,6 +498,7 @@
           sym_held_status <= {request_write, 5'd0, REFUSED};
           sym_held_data <= 24'd0;
           ack <= 1'b1;
+          refused_set = 1'b1;
         end else begin
           access_phase <= 2'd1;
           access_pair <= request_pair;
@@ -509,6 +519,7 @@
           sym_held_data <= (dead || access_write) ? 24'd0 : coef_rdata[access_pair][23:0];
           ack <= 1'b1;
           access_phase <= 2'd0;
+          refused_set = dead;
         end else begin
           access_dead <= access_dead || !pair_alive[access_pair];
           access_phase <= access_phase + 2'd1;
@@ -516,6 +527,7 @@
       end
 
       illegal_seen <= (illegal_seen & ~illegal_clear) | illegal_set;
+      refused_seen <= (refused_seen & ~refused_clear) | refused_set;
 
       // Gated datapath: sample delay, S5, S6 and E1
       if (gate_open) begin
