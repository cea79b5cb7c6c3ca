// Multi-access return-link despreader bank: sample assembly, four despreader partitions, shared tracking loop, symbol buffer and register port.
module mar_bank
  import mar_pkg::*;
(
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic [63:0] fe_beat,
  input  logic        fe_valid,
  input  logic        fe_first,
  output logic [31:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

endmodule
