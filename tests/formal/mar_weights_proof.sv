// Weight macro pins: every word that a pin register takes comes from a read access.
module mar_weights_proof
  import mar_pkg::*;
(
  input  logic                               clk,
  input  logic                               slot_active,
  input  logic [3:0]                         slot_cycle,
  input  logic                               slot_enable,
  input  logic [7:0]                         slot_row,
  input  logic [1:0]                         slot_first_macro,
  input  logic                               writer_busy,
  input  logic                               writer_claim,
  input  logic [WEIGHT_MACROS-1:0]           writer_access,
  input  logic [WEIGHT_MACROS-1:0]           writer_write,
  input  logic [WEIGHT_MACROS-1:0][7:0]      writer_row,
  input  logic                               writer_data_load,
  input  logic [WEIGHT_MACROS-1:0][47:0]     writer_data,
  input  logic                               request_valid,
  input  logic                               request_write,
  input  logic [7:0]                         request_row,
  input  logic [1:0]                         request_macro,
  input  logic                               request_high,
  input  logic [31:0]                        request_data
);

  localparam int M = WEIGHT_MACROS;

  logic                          request_grant;
  logic                          request_done;
  logic [31:0]                   request_read_data;
  logic [M-1:0][47:0]            weight_word;

  // The partition starts from zeros, its reset state, and is not reset again.
  mar_desp_weights u_weights (
    .clk(clk),
    .reset_n(1'b1),
    .test_enable(1'b0),
    .slot_active(slot_active),
    .slot_cycle(slot_cycle),
    .slot_enable(slot_enable),
    .slot_row(slot_row),
    .slot_first_macro(slot_first_macro),
    .writer_busy(writer_busy),
    .writer_claim(writer_claim),
    .writer_access(writer_access),
    .writer_write(writer_write),
    .writer_row(writer_row),
    .writer_data_load(writer_data_load),
    .writer_data(writer_data),
    .request_valid(request_valid),
    .request_write(request_write),
    .request_row(request_row),
    .request_macro(request_macro),
    .request_high(request_high),
    .request_data(request_data),
    .request_grant(request_grant),
    .request_done(request_done),
    .request_read_data(request_read_data),
    .weight_word(weight_word)
  );

  // SCHEDULE
  // The port rules that the module asserts in every bench run, and a writer
  // that writes only where it accesses, as mar_desp_writer builds them.
  always_comb begin
    assume (!(u_weights.lane_read & (|writer_access)));
    assume (!(u_weights.register_issue & (u_weights.lane_read | (|writer_access))));
    assume (!(writer_data_load & u_weights.register_issue & request_write));
    assume (!((|writer_access) & ~writer_claim));
    assume (!(u_weights.register_issue & writer_claim));
    assume ((writer_write & ~writer_access) == '0);
  end

  // PIN CAPTURE
  // A macro takes its pins at the edge after they are registered, and the
  // pin register takes the macro output at the edge after that.
  logic [M-1:0] read_access;                  // the macro's access at the last edge was a read
  logic [M-1:0] captures;
  logic [M-1:0] read_registered;              // a read is in the pin registers

  for (genvar m = 0; m < M; m++) begin : gen_check
    always_ff @(posedge clk) begin
      read_access[m] <= u_weights.gen_macro[m].port_enable & ~u_weights.gen_macro[m].port_write;
    end

    assign captures[m] = u_weights.gen_macro[m].u_word_gate.enable;
    assign read_registered[m] = !u_weights.read_token[m][0]
                                || u_weights.gen_macro[m].port_enable && !u_weights.gen_macro[m].port_write;
  end

  always_comb begin
    assert ((captures & ~read_access) == '0);
    assert (&read_registered);
  end

endmodule
