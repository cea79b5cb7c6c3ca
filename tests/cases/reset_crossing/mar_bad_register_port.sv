// Register port front end whose status synchronizers the core reset clears, a reset crossing that the check must find.
module mar_bad_register_port (
  input  logic        reg_clk,
  input  logic        rst_n,            // register port reset, synchronized
  input  logic        core_rst_n,       // core reset, synchronized to reg_clk
  input  logic        test_enable,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        held_write,
  output logic [11:0] held_address,
  output logic [31:0] held_data,
  input  logic        core_ack,
  input  logic        core_busy,
  input  logic [31:0] answer
);

  // CORE STATUS SYNCHRONIZERS
  // These run through a register port reset, so that an access still in the
  // core is seen before a new request is taken. The core reset clears them
  // at once, so no acknowledge is taken while the core is in reset.
  logic ack_sync;
  logic busy_sync;

  mar_sync u_ack_sync (
    .clk(reg_clk),
    .rst_n(core_rst_n),
    .d(core_ack),
    .q(ack_sync)
  );

  mar_sync u_busy_sync (
    .clk(reg_clk),
    .rst_n(core_rst_n),
    .d(core_busy),
    .q(busy_sync)
  );

  // HANDSHAKE
  logic take;
  logic finish;

  assign take = reg_req && !request && !reg_ack && !ack_sync && !busy_sync;
  assign finish = request && ack_sync;

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        reg_ack <= 1'b1;
      end else if (!reg_req) begin
        reg_ack <= 1'b0;
      end
    end
  end

  // HELD REQUEST
  logic hold_clk;

  mar_clock_gate u_hold_gate (
    .clk(reg_clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_write <= reg_we;
    held_address <= reg_addr;
    held_data <= reg_wdata;
  end

  // READ DATA
  // A write leaves the last read's data, which also keeps an answer discarded
  // by a register port reset off the port.
  logic read_clk;

  mar_clock_gate u_read_gate (
    .clk(reg_clk),
    .enable(finish && !held_write),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= answer;
    end
  end

endmodule
