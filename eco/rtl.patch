diff -ru a/rtl/mar_bank.sv b/rtl/mar_bank.sv
--- a/rtl/mar_bank.sv
+++ b/rtl/mar_bank.sv
@@ -246,6 +246,8 @@
   logic [5:0]  lock_address;
   logic [3:0]  lock_write_data;
   logic [63:0] lock_read_data;
+  logic [USERS-1:0] locked_users;   // LOCKED register
+  logic        lock_lost;           // STATUS.LOCK_LOST event
   logic        symbol_valid;
   logic [31:0] symbol_word;
 
@@ -288,6 +290,8 @@
     .lock_address(lock_address),
     .lock_write_data(lock_write_data),
     .lock_read_data(lock_read_data[3:0]),
+    .locked_users(locked_users),
+    .lock_lost(lock_lost),
     .rate_valid(rate_valid),
     .rate_beat(rate_beat),
     .command_valid(command_valid),
@@ -414,6 +418,8 @@
     .framing(framing),
     .symbol_dropped(symbol_dropped),
     .symbol_level(symbol_level),
+    .locked_users(locked_users),
+    .lock_lost(lock_lost),
     .state_request(state_request),
     .state_write(state_write),
     .state_user(state_user),
diff -ru a/rtl/mar_bank_loop.sv b/rtl/mar_bank_loop.sv
--- a/rtl/mar_bank_loop.sv
+++ b/rtl/mar_bank_loop.sv
@@ -40,6 +40,8 @@
   output logic [5:0]                     lock_address,
   output logic [3:0]                     lock_write_data,
   input  logic [3:0]                     lock_read_data,
+  output logic [USERS-1:0]               locked_users,  // L >= 8 as last written, per global user
+  output logic                           lock_lost,     // a write-back takes L from 8 or more to below 8
   output logic [PARTITIONS-1:0]          rate_valid,
   output logic [63:0]                    rate_beat,
   output logic [PARTITIONS-1:0]          command_valid,
@@ -325,6 +327,7 @@
   logic       result_clk;
   logic [3:0] lock_next;
   logic       locked;
+  logic       lock_fell;
   logic [1:0] result_error;
   logic [11:0] result_symbol_i;
   logic [11:0] result_symbol_q;
@@ -344,6 +347,8 @@
       lock_next <= (lock_count < 4'd2) ? 4'd0 : lock_count - 4'd2;
       locked <= lock_count >= 4'd10;
     end
+    // Only a step down from 8 or 9 crosses below 8.
+    lock_fell <= !lock_up && lock_count[3:1] == 3'b100;
     result_error <= held_error;
     result_symbol_i <= held_symbol_i;
     result_symbol_q <= held_symbol_q;
@@ -508,6 +513,39 @@
     end
   end
 
+  // LOCK STATUS
+  // lock_lost is high in the cycle in which a loop write-back is on the lock
+  // macro's pins, so LOCK_LOST and LOCKED change at the edge that writes the
+  // macro. Each user's LOCKED bit takes bit 3 of every lock word written to
+  // that user's row, by the loop or by a register write, behind a clock gate
+  // of its own.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_lost <= 1'b0;
+    end else begin
+      lock_lost <= !issue && stage_valid[6] && lock_fell;
+    end
+  end
+
+  for (genvar u = 0; u < USERS; u++) begin : g_locked
+    logic locked_clk;
+
+    mar_clock_gate u_locked_gate (
+      .clk(clk),
+      .enable(lock_enable && lock_write && lock_address == 6'(u)),
+      .test_enable(test_enable),
+      .gated_clk(locked_clk)
+    );
+
+    always_ff @(posedge locked_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        locked_users[u] <= 1'b0;
+      end else begin
+        locked_users[u] <= lock_write_data[3];
+      end
+    end
+  end
+
   // UPDATE BEATS
   logic [3:0] step;
   logic       track_write;
diff -ru a/rtl/mar_bank_registers.sv b/rtl/mar_bank_registers.sv
--- a/rtl/mar_bank_registers.sv
+++ b/rtl/mar_bank_registers.sv
@@ -27,6 +27,8 @@
   input  logic                        framing,
   input  logic                        symbol_dropped,
   input  logic [8:0]                  symbol_level,
+  input  logic [USERS-1:0]            locked_users,
+  input  logic                        lock_lost,
   output logic                        state_request,
   output logic                        state_write,
   output logic [4:0]                  state_user,
@@ -102,7 +104,7 @@
   logic [2:0] weight_set;
 
   assign global_user = address[7:3];
-  assign top_area = address < 12'h00b;
+  assign top_area = address <= 12'h00b;
   assign state_area = address[11:8] == 4'h1 && global_user < 5'(USERS) && address[2:0] <= 3'd2;
   assign user_area = address[11:9] == 3'b001 && address[3:0] <= 4'd5;
   assign weight_area = address[11:10] == 2'b10;
@@ -210,11 +212,11 @@
 
   // STATUS AND DROP COUNT
   // An event in the cycle of a clearing write is kept.
-  logic [3:0] status_events;
+  logic [4:0] status_events;
   logic       status_clear;
   logic       dropped_clear;
 
-  assign status_events = {symbol_dropped, framing, overrun, underrun};
+  assign status_events = {lock_lost, symbol_dropped, framing, overrun, underrun};
   assign status_clear = top_write && address[3:0] == 4'h2;
   assign dropped_clear = top_write && address[3:0] == 4'ha;
 
@@ -223,7 +225,7 @@
       status <= '0;
       symbols_dropped <= '0;
     end else begin
-      status <= (status & ~(status_clear ? data[3:0] : 4'd0)) | status_events;
+      status <= (status & ~(status_clear ? data[4:0] : 5'd0)) | status_events;
       if (dropped_clear) begin
         symbols_dropped <= 16'(symbol_dropped);
       end else if (symbol_dropped && symbols_dropped != 16'hffff) begin
@@ -238,7 +240,7 @@
     case (address[3:0])
       4'h0: top_value = IDENTITY;
       4'h1: top_value = {31'd0, run};
-      4'h2: top_value = {23'd0, running, 4'd0, status};
+      4'h2: top_value = {23'd0, running, 3'd0, status};
       4'h3: top_value = {3'd0, ki_code, 3'd0, kp_code, 3'd0, ki_carrier, 3'd0, kp_carrier};
       4'h4: top_value = {16'd0, reference};
       4'h5: top_value = {16'd0, lock_threshold};
@@ -247,6 +249,7 @@
       4'h8: top_value = {29'd0, weight_set};
       4'h9: top_value = {23'd0, symbol_level};
       4'ha: top_value = {16'd0, symbols_dropped};
+      4'hb: top_value = 32'(locked_users);
       default: top_value = '0;
     endcase
   end
