diff -ruN a/rtl/mar_bank.sv b/rtl/mar_bank.sv
--- a/rtl/mar_bank.sv
+++ b/rtl/mar_bank.sv
@@ -246,6 +246,8 @@
   logic [5:0]  lock_address;
   logic [3:0]  lock_write_data;
   logic [63:0] lock_read_data;
+  logic [USERS-1:0] locked_users;
+  logic        lock_lost;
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
@@ -398,7 +402,7 @@
     .held_data(held_data),
     .core_ack(core_ack),
     .core_busy(core_busy),
-    .answer(answer),
+    .answer_out(answer),
     .run(run),
     .kp_carrier(kp_carrier),
     .ki_carrier(ki_carrier),
@@ -414,6 +418,8 @@
     .framing(framing),
     .symbol_dropped(symbol_dropped),
     .symbol_level(symbol_level),
+    .locked_users(locked_users),
+    .lock_lost(lock_lost),
     .state_request(state_request),
     .state_write(state_write),
     .state_user(state_user),
diff -ruN a/rtl/mar_bank_lock_flags.sv b/rtl/mar_bank_lock_flags.sv
--- a/rtl/mar_bank_lock_flags.sv
+++ b/rtl/mar_bank_lock_flags.sv
@@ -0,0 +1,60 @@
+// Per-user lock flags and lock-loss event beside the loop's lock macro.
+module mar_bank_lock_flags
+  import mar_pkg::*;
+(
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             test_enable,
+  input  logic             result_clk,     // loop result stage
+  input  logic             lock_up,
+  input  logic [3:0]       lock_count,
+  input  logic             issue,
+  input  logic             write_back,     // loop stage 6
+  input  logic             lock_enable,
+  input  logic             lock_write,
+  input  logic [5:0]       lock_address,
+  input  logic [3:0]       lock_write_data,
+  output logic [USERS-1:0] locked_users,
+  output logic             lock_lost
+);
+
+  // RESULT STAGE
+  // Only a step down from 8 or 9 ends below 8.
+  logic lock_fell;
+
+  always_ff @(posedge result_clk) begin
+    lock_fell <= !lock_up && lock_count[3:1] == 3'b100;
+  end
+
+  // WRITE-BACK
+  // lock_lost is high while the write-back is on the macro pins, so that
+  // LOCK_LOST and LOCKED change at the edge that writes the macro.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lock_lost <= 1'b0;
+    end else begin
+      lock_lost <= !issue && write_back && lock_fell;
+    end
+  end
+
+  // LOCKED
+  for (genvar u = 0; u < USERS; u++) begin : g_user
+    logic user_clk;
+
+    mar_clock_gate u_gate (
+      .clk(clk),
+      .enable(lock_enable && lock_write && lock_address == 6'(u)),
+      .test_enable(test_enable),
+      .gated_clk(user_clk)
+    );
+
+    always_ff @(posedge user_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        locked_users[u] <= 1'b0;
+      end else begin
+        locked_users[u] <= lock_write_data[3];
+      end
+    end
+  end
+
+endmodule
diff -ruN a/rtl/mar_bank_lock_status.sv b/rtl/mar_bank_lock_status.sv
--- a/rtl/mar_bank_lock_status.sv
+++ b/rtl/mar_bank_lock_status.sv
@@ -0,0 +1,51 @@
+// Lock-loss status bit and LOCKED read of the register block.
+module mar_bank_lock_status
+  import mar_pkg::*;
+(
+  input  logic             clk,
+  input  logic             rst_n,
+  input  logic             answer_clk,     // gated clock of the answer register
+  input  logic             decode,         // access in its decode cycle
+  input  logic             write,
+  input  logic [11:0]      address,
+  input  logic             clear,          // write data bit 4
+  input  logic             lock_lost,
+  input  logic [USERS-1:0] locked_users,
+  input  logic [31:0]      answer,
+  output logic [31:0]      answer_out
+);
+
+  localparam logic [11:0] STATUS_ADDRESS = 12'h002;
+  localparam logic [11:0] LOCKED_ADDRESS = 12'h00b;
+
+  logic status_access;
+  logic status_read;
+  logic locked_read;
+  logic lost;
+
+  assign status_access = decode && address == STATUS_ADDRESS;
+  assign status_read = status_access && !write;
+  assign locked_read = decode && !write && address == LOCKED_ADDRESS;
+
+  // A loss in the cycle of a clearing write is kept.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lost <= 1'b0;
+    end else begin
+      lost <= (lost && !(status_access && write && clear)) || lock_lost;
+    end
+  end
+
+  // READ
+  // Both fields read zero in the rest of the register block, so they are
+  // held beside the answer, loaded with it, and joined after it. The answer's
+  // own read path is the slowest in the block and is left as it is.
+  logic [USERS-1:0] held;
+
+  always_ff @(posedge answer_clk) begin
+    held <= (locked_read ? locked_users : '0) | USERS'({status_read && lost, 4'd0});
+  end
+
+  assign answer_out = answer | 32'(held);
+
+endmodule
diff -ruN a/rtl/mar_bank_loop.sv b/rtl/mar_bank_loop.sv
--- a/rtl/mar_bank_loop.sv
+++ b/rtl/mar_bank_loop.sv
@@ -40,6 +40,8 @@
   output logic [5:0]                     lock_address,
   output logic [3:0]                     lock_write_data,
   input  logic [3:0]                     lock_read_data,
+  output logic [USERS-1:0]               locked_users,
+  output logic                           lock_lost,
   output logic [PARTITIONS-1:0]          rate_valid,
   output logic [63:0]                    rate_beat,
   output logic [PARTITIONS-1:0]          command_valid,
@@ -349,6 +351,24 @@
     result_symbol_q <= held_symbol_q;
   end
 
+  // LOCK STATUS
+  mar_bank_lock_flags u_lock_flags (
+    .clk(clk),
+    .rst_n(rst_n),
+    .test_enable(test_enable),
+    .result_clk(result_clk),
+    .lock_up(lock_up),
+    .lock_count(lock_count),
+    .issue(issue),
+    .write_back(stage_valid[6]),
+    .lock_enable(lock_enable),
+    .lock_write(lock_write),
+    .lock_address(lock_address),
+    .lock_write_data(lock_write_data),
+    .locked_users(locked_users),
+    .lock_lost(lock_lost)
+  );
+
   // SYMBOL
   assign symbol_valid = stage_valid[6];
   assign symbol_word = {locked, 2'b00, stage_row[6], result_symbol_i, result_symbol_q};
diff -ruN a/rtl/mar_bank_registers.sv b/rtl/mar_bank_registers.sv
--- a/rtl/mar_bank_registers.sv
+++ b/rtl/mar_bank_registers.sv
@@ -11,7 +11,7 @@
   input  logic [31:0]                 held_data,
   output logic                        core_ack,
   output logic                        core_busy,
-  output logic [31:0]                 answer,
+  output logic [31:0]                 answer_out,
   output logic                        run,
   output logic [4:0]                  kp_carrier,
   output logic [4:0]                  ki_carrier,
@@ -27,6 +27,8 @@
   input  logic                        framing,
   input  logic                        symbol_dropped,
   input  logic [8:0]                  symbol_level,
+  input  logic [USERS-1:0]            locked_users,
+  input  logic                        lock_lost,
   output logic                        state_request,
   output logic                        state_write,
   output logic [4:0]                  state_user,
@@ -334,10 +336,27 @@
     .gated_clk(answer_clk)
   );
 
+  logic [31:0] answer;
+
   always_ff @(posedge answer_clk) begin
     answer <= answer_next;
   end
 
+  // LOCK STATUS
+  mar_bank_lock_status u_lock_status (
+    .clk(clk),
+    .rst_n(rst_n),
+    .answer_clk(answer_clk),
+    .decode(access == DECODE),
+    .write(write),
+    .address(address),
+    .clear(data[4]),
+    .lock_lost(lock_lost),
+    .locked_users(locked_users),
+    .answer(answer),
+    .answer_out(answer_out)
+  );
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       access <= IDLE;
