// Two-clock top around the bad register port, with the core reset synchronized onto reg_clk as well.
module mar_bad_bank (
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        scan_en,
  input  logic        test_mode
);

  // RESETS
  logic core_rst_n;
  logic register_rst_n;
  logic core_rst_n_register;        // core reset as seen on reg_clk
  logic test_enable;

  assign test_enable = scan_en || test_mode;

  mar_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  mar_reset_sync u_register_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(register_rst_n)
  );

  mar_reset_sync u_core_reset_register (
    .clk(reg_clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n_register)
  );

  // REGISTER PORT
  logic        request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] answer;

  mar_bad_register_port u_register_port (
    .reg_clk(reg_clk),
    .rst_n(register_rst_n),
    .core_rst_n(core_rst_n_register),
    .test_enable(test_enable),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .held_write(held_write),
    .held_address(held_address),
    .held_data(held_data),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .answer(answer)
  );

  // CORE HANDSHAKE
  // Stands in for the core's register access: busy from a synchronized
  // request until it falls, and one acknowledge per access.
  logic request_sync;

  mar_sync u_request_sync (
    .clk(clk),
    .rst_n(core_rst_n),
    .d(request),
    .q(request_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
    end else if (request_sync) begin
      core_busy <= 1'b1;
      core_ack <= core_busy;
    end else begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
    end
  end

  // ANSWER
  logic answer_clk;

  mar_clock_gate u_answer_gate (
    .clk(clk),
    .enable(request_sync && !core_busy && !held_write),
    .test_enable(test_enable),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    answer <= {20'd0, held_address};
  end

endmodule
