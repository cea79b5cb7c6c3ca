// Bank wrapper that times the bank's abstract as one macro with every port brought out.
module mar_bank_wrapper (
  input         clk,
  input         reg_clk,
  input         rst_n,
  input         reg_rst_n,
  input  [63:0] fe_beat,
  input         fe_valid,
  input         fe_first,
  output [31:0] sym_data,
  output        sym_valid,
  input         sym_ready,
  input         reg_req,
  input         reg_we,
  input  [11:0] reg_addr,
  input  [31:0] reg_wdata,
  output        reg_ack,
  output [31:0] reg_rdata,
  input  [4:0]  scan_in,
  output [4:0]  scan_out,
  input         scan_en,
  input         test_mode
);

  mar_bank u_bank (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .fe_beat(fe_beat),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

endmodule
