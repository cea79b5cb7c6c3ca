// Port cluster beside one partition: dump bus input registers and update bus output registers.
module mar_bank_cluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [63:0] dump_data,
  input  logic        dump_valid,
  output logic [63:0] dump_beat,
  output logic        dump_beat_valid,
  input  logic        rate_valid,
  input  logic [63:0] rate_beat,
  input  logic        command_valid,
  input  logic [63:0] command_beat,
  input  logic        register_valid,
  input  logic [63:0] register_beat,
  output logic [63:0] upd_data,
  output logic        upd_valid
);

  // DUMP INPUT
  logic dump_clk;

  mar_clock_gate u_dump_gate (
    .clk(clk),
    .enable(dump_valid),
    .test_enable(test_enable),
    .gated_clk(dump_clk)
  );

  always_ff @(posedge dump_clk) begin
    dump_beat <= dump_data;
  end

  // UPDATE OUTPUT
  // The loop and the register block never offer two beats for one edge, so
  // the sources are merged without priority.
  logic        update_any;
  logic [63:0] update_beat;
  logic        update_clk;

  assign update_any = rate_valid || command_valid || register_valid;
  assign update_beat = ({64{rate_valid}} & rate_beat)
                       | ({64{command_valid}} & command_beat)
                       | ({64{register_valid}} & register_beat);

  mar_clock_gate u_update_gate (
    .clk(clk),
    .enable(update_any),
    .test_enable(test_enable),
    .gated_clk(update_clk)
  );

  always_ff @(posedge update_clk) begin
    upd_data <= update_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_beat_valid <= 1'b0;
      upd_valid <= 1'b0;
    end else begin
      dump_beat_valid <= dump_valid;
      upd_valid <= update_any;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    update_sources_exclusive: assert ((rate_valid && command_valid || (rate_valid || command_valid) && register_valid) !== 1'b1);
  end

endmodule
