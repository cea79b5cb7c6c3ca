// Dump scaling and the dump bus output register of a despreader partition.
module mar_desp_dump
  import mar_pkg::*;
(
  input  logic                                clk,
  input  logic                                reset_n,
  input  logic                                test_enable,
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

  logic                dump_start;                            // values in, first beat to be shifted
  logic                shift_valid;
  logic                shift_second;
  logic                shift_first;                           // first beat out, second group in
  logic [4:0]          shift_amount;
  logic [2:0][A-1:0]   selected;
  logic signed [A-1:0] shifted [3];
  logic [2:0][D-1:0]   saturated;

  // START
  // At U = 5 the first beat leaves one cycle later. The rate update of the
  // fourth dump in a slot then reaches the NCO at slot cycle 1 instead of 0,
  // which keeps the loop latency under contention within 18 cycles.
  if (USERS_PER_PARTITION == 5) begin : gen_delayed
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        dump_start <= 1'b0;
      end else begin
        dump_start <= dump_ready;
      end
    end
  end else begin : gen_direct
    assign dump_start = dump_ready;
  end

  // Three values a beat go through one shifter in two cycles.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      shift_valid <= 1'b0;
      shift_second <= 1'b0;
      shift_first <= 1'b0;
    end else begin
      shift_valid <= dump_start | (shift_valid & ~shift_second);
      shift_second <= shift_valid & ~shift_second;
      shift_first <= dump_start;
    end
  end

  // SHIFT
  // The value is shifted by d - 1 here and the last bit is rounded off below.
  // The group select has a register of its own, as it fans out to 99 bits.
  assign selected = shift_first ? dump_value[2:0] : dump_value[5:3];
  assign shift_amount = (dump_shift == 5'd0) ? 5'd0 : dump_shift - 5'd1;

  logic shift_load;
  logic shift_clock;

  assign shift_load = dump_start | shift_valid;

  mar_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_load),
    .test_enable(test_enable),
    .gated_clk(shift_clock)
  );

  for (genvar v = 0; v < 3; v++) begin : gen_value
    logic signed [A-1:0] value;
    logic [D-1:0]        rounded;
    logic                above;
    logic                below;

    assign value = selected[2-v];

    always_ff @(posedge shift_clock) begin
      if (shift_load) begin
        shifted[v] <= value >>> shift_amount;
      end
    end

    // ROUND AND SATURATE
    // With s the shifted value, the rounded result is (s + 1) >>> 1, whose low
    // 16 bits are s[16:1] + s[0]. The limits are compared on s directly: the
    // result exceeds 32767 for s >= 65535 and lies below -32768 for s < -65537.
    assign rounded = shifted[v][D:1] + D'(shifted[v][0]);

    always_comb begin
      if (dump_shift == 5'd0) begin
        above = shifted[v] > A'(2 ** (D - 1) - 1);
        below = shifted[v] < -A'(2 ** (D - 1));
        saturated[v] = shifted[v][D-1:0];
      end else begin
        above = shifted[v] >= A'(2 ** D - 1);
        below = shifted[v] < -A'(2 ** D + 1);
        saturated[v] = rounded;
      end
      if (above) begin
        saturated[v] = {1'b0, {(D - 1){1'b1}}};
      end
      if (below) begin
        saturated[v] = {1'b1, {(D - 1){1'b0}}};
      end
    end
  end

  // OUTPUT REGISTER
  // Dump beats go first and a register answer takes the next free cycle.
  assign answer_taken = answer_valid & ~shift_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dump_valid <= 1'b0;
      dump_data <= '0;
    end else begin
      dump_valid <= shift_valid | answer_valid;
      if (shift_valid) begin
        dump_data <= {shift_second ? DUMP_KIND_SECOND : DUMP_KIND_FIRST, dump_user, 10'd0, saturated[0], saturated[1], saturated[2]};
      end else if (answer_valid) begin
        dump_data <= answer_beat;
      end
    end
  end

  // ASSERTIONS
  // Checks start once the reset has been seen, so that an unknown start state is not judged.
  logic checking;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // a dump starts only after the previous one has left
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (shift_first == (shift_valid & ~shift_second));
    end
  end

endmodule
