// Lock-loss status bit and LOCKED read of the register block.
module mar_bank_lock_status
  import mar_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             answer_clk,     // gated clock of the answer register
  input  logic             decode,         // access in its decode cycle
  input  logic             write,
  input  logic [11:0]      address,
  input  logic             clear,          // write data bit 4
  input  logic             lock_lost,
  input  logic [USERS-1:0] locked_users,
  input  logic [31:0]      answer,
  output logic [31:0]      answer_out
);

  localparam logic [11:0] STATUS_ADDRESS = 12'h002;
  localparam logic [11:0] LOCKED_ADDRESS = 12'h00b;

  logic status_access;
  logic status_read;
  logic locked_read;
  logic lost;

  assign status_access = decode && address == STATUS_ADDRESS;
  assign status_read = status_access && !write;
  assign locked_read = decode && !write && address == LOCKED_ADDRESS;

  // A loss in the cycle of a clearing write is kept.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lost <= 1'b0;
    end else begin
      lost <= (lost && !(status_access && write && clear)) || lock_lost;
    end
  end

  // READ
  // Both fields read zero in the rest of the register block, so they are
  // held beside the answer, loaded with it, and joined after it. The answer's
  // own read path is the slowest in the block and is left as it is.
  logic [USERS-1:0] held;

  always_ff @(posedge answer_clk) begin
    held <= (locked_read ? locked_users : '0) | USERS'({status_read && lost, 4'd0});
  end

  assign answer_out = answer | 32'(held);

endmodule
