// Per-user lock flags and lock-loss event beside the loop's lock macro.
module mar_bank_lock_flags
  import mar_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             result_clk,     // loop result stage
  input  logic             lock_up,
  input  logic [3:0]       lock_count,
  input  logic             issue,
  input  logic             write_back,     // loop stage 6
  input  logic             lock_enable,
  input  logic             lock_write,
  input  logic [5:0]       lock_address,
  input  logic [3:0]       lock_write_data,
  output logic [USERS-1:0] locked_users,
  output logic             lock_lost
);

  // RESULT STAGE
  // Only a step down from 8 or 9 ends below 8.
  logic lock_fell;

  always_ff @(posedge result_clk) begin
    lock_fell <= !lock_up && lock_count[3:1] == 3'b100;
  end

  // WRITE-BACK
  // lock_lost is high while the write-back is on the macro pins, so that
  // LOCK_LOST and LOCKED change at the edge that writes the macro.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= !issue && write_back && lock_fell;
    end
  end

  // LOCKED
  for (genvar u = 0; u < USERS; u++) begin : g_user
    logic user_clk;

    mar_clock_gate u_gate (
      .clk(clk),
      .enable(lock_enable && lock_write && lock_address == 6'(u)),
      .test_enable(test_enable),
      .gated_clk(user_clk)
    );

    always_ff @(posedge user_clk or negedge rst_n) begin
      if (!rst_n) begin
        locked_users[u] <= 1'b0;
      end else begin
        locked_users[u] <= lock_write_data[3];
      end
    end
  end

endmodule
