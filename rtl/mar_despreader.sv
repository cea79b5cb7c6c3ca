// One despreader partition: beamforming, carrier wipe-off, code correlation and weight adaptation for its users.
module mar_despreader
  import mar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] elem_beat,
  input  logic        elem_valid,
  input  logic        elem_first,
  input  logic [63:0] upd_data,
  input  logic        upd_valid,
  output logic [63:0] dump_data,
  output logic        dump_valid,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

endmodule
