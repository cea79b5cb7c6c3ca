// Dump scaling and the dump bus output register of a despreader partition.
module mar_desp_dump
  import mar_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                dump_ready,
  input  logic [2:0]                          dump_user,
  input  logic [4:0]                          dump_shift,
  input  logic [5:0][ACCUMULATOR_BITS-1:0]    dump_value,     // PI, PQ, EI, EQ, LI, LQ
  input  logic                                answer_valid,
  input  logic [63:0]                         answer_beat,
  output logic                                answer_taken,
  output logic [63:0]                         dump_data,
  output logic                                dump_valid
);

  localparam int A = ACCUMULATOR_BITS;
  localparam int D = DUMP_BITS;

  logic                shift_valid;
  logic                shift_second;
  logic                round_valid;
  logic                round_second;
  logic [4:0]          shift_amount;
  logic [2:0][A-1:0]   selected;
  logic signed [A-1:0] shifted [3];
  logic signed [A-1:0] rounded [3];
  logic [2:0][D-1:0]   saturated;

  // Three values a beat go through one shifter in two cycles.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shift_valid <= 1'b0;
      shift_second <= 1'b0;
      round_valid <= 1'b0;
      round_second <= 1'b0;
    end else begin
      shift_valid <= dump_ready | (shift_valid & ~shift_second);
      shift_second <= shift_valid & ~shift_second;
      round_valid <= shift_valid;
      round_second <= shift_second;
    end
  end

  // SHIFT
  assign selected = (shift_valid & ~shift_second) ? dump_value[2:0] : dump_value[5:3];
  assign shift_amount = (dump_shift == 5'd0) ? 5'd0 : dump_shift - 5'd1;

  for (genvar v = 0; v < 3; v++) begin : gen_value
    logic signed [A-1:0] value;
    logic signed [A-1:0] incremented;

    assign value = selected[2-v];

    always_ff @(posedge clk) begin
      if (dump_ready | shift_valid) begin
        shifted[v] <= value >>> shift_amount;
      end
    end

    // ROUND
    assign incremented = shifted[v] + A'(1);

    always_ff @(posedge clk) begin
      if (shift_valid) begin
        rounded[v] <= (dump_shift == 5'd0) ? shifted[v] : incremented >>> 1;
      end
    end

    // SATURATE
    always_comb begin
      if (rounded[v] > A'(2 ** (D - 1) - 1)) begin
        saturated[v] = {1'b0, {(D - 1){1'b1}}};
      end else if (rounded[v] < -A'(2 ** (D - 1))) begin
        saturated[v] = {1'b1, {(D - 1){1'b0}}};
      end else begin
        saturated[v] = rounded[v][D-1:0];
      end
    end
  end

  // OUTPUT REGISTER
  // Dump beats go first and a register answer takes the next free cycle.
  assign answer_taken = answer_valid & ~round_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dump_valid <= 1'b0;
      dump_data <= '0;
    end else begin
      dump_valid <= round_valid | answer_valid;
      if (round_valid) begin
        dump_data <= {round_second ? DUMP_KIND_SECOND : DUMP_KIND_FIRST, dump_user, 10'd0, saturated[0], saturated[1], saturated[2]};
      end else if (answer_valid) begin
        dump_data <= answer_beat;
      end
    end
  end

endmodule
