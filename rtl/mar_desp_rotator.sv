// Carrier wipe-off of the beamformed sample.
module mar_desp_rotator
  import mar_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          test_enable,
  input  logic                          phase_ready,
  input  logic [7:0]                    phase,                // carrier phase bits 31:24
  input  logic                          sample_valid,
  input  logic signed [SAMPLE_BITS-1:0] sample_i,
  input  logic signed [SAMPLE_BITS-1:0] sample_q,
  output logic                          rotated_next,         // rotated_valid in the next cycle
  output logic                          rotated_valid,
  output logic signed [SAMPLE_BITS-1:0] rotated_i,
  output logic signed [SAMPLE_BITS-1:0] rotated_q
);

  localparam int SCALE_SHIFT = 8;
  localparam int ROUNDING = 128;
  localparam int PRODUCT_BITS = SAMPLE_BITS + SCALE_SHIFT;   // the sums fit, as |y| <= 2^20
  localparam int PARTIAL_BITS = SAMPLE_BITS + 4;
  localparam int LANE_READS = (WEIGHT_MACROS == 3) ? 6 : 8;    // the sample is complete LANE_READS + 5 cycles into the slot

  logic [1:0] quadrant;
  logic [5:0] index;
  logic [7:0] sine_low;                                       // T[i]
  logic [7:0] sine_high;                                      // T[63-i]
  logic [7:0] cosine;                                         // magnitudes and signs
  logic [7:0] sine;
  logic       cosine_negative;
  logic       sine_negative;

  // operands of the second pair: yI*sin and yQ*cos
  logic signed [SAMPLE_BITS-1:0] second_i;
  logic signed [SAMPLE_BITS-1:0] second_q;

  logic       first_pair;                                     // tokens: products of the pairs, then the sums
  logic       second_pair;
  logic       second_sum;
  logic signed [SAMPLE_BITS-1:0] in_phase_operand;            // yI, then yI again
  logic signed [SAMPLE_BITS-1:0] quadrature_operand;          // yQ, then yQ again
  logic [7:0] in_phase_factor;                                // cos, then sin
  logic [7:0] quadrature_factor;                              // sin, then cos
  logic       in_phase_negative;
  logic       quadrature_negative;
  logic [1:0][PARTIAL_BITS-1:0] in_phase_product;             // partial products, high digit first, inverted when negative
  logic [1:0][PARTIAL_BITS-1:0] quadrature_product;
  logic       in_phase_product_negative;
  logic       quadrature_product_negative;
  logic [PRODUCT_BITS-1:0] sum_constant;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PRODUCT_BITS-1:0] sum;                               // bits below the scale shift round only
  /* verilator lint_on UNUSEDSIGNAL */

  // QUARTER-WAVE TABLE
  // T[i] = round(255 * sin(2 * pi * (i + 0.5) / 256))
  function automatic logic [7:0] quarter_sine(input logic [5:0] i);
    case (i)
      6'd0: quarter_sine = 8'd3;
      6'd1: quarter_sine = 8'd9;
      6'd2: quarter_sine = 8'd16;
      6'd3: quarter_sine = 8'd22;
      6'd4: quarter_sine = 8'd28;
      6'd5: quarter_sine = 8'd34;
      6'd6: quarter_sine = 8'd41;
      6'd7: quarter_sine = 8'd47;
      6'd8: quarter_sine = 8'd53;
      6'd9: quarter_sine = 8'd59;
      6'd10: quarter_sine = 8'd65;
      6'd11: quarter_sine = 8'd71;
      6'd12: quarter_sine = 8'd77;
      6'd13: quarter_sine = 8'd83;
      6'd14: quarter_sine = 8'd89;
      6'd15: quarter_sine = 8'd95;
      6'd16: quarter_sine = 8'd100;
      6'd17: quarter_sine = 8'd106;
      6'd18: quarter_sine = 8'd112;
      6'd19: quarter_sine = 8'd117;
      6'd20: quarter_sine = 8'd123;
      6'd21: quarter_sine = 8'd128;
      6'd22: quarter_sine = 8'd134;
      6'd23: quarter_sine = 8'd139;
      6'd24: quarter_sine = 8'd144;
      6'd25: quarter_sine = 8'd149;
      6'd26: quarter_sine = 8'd154;
      6'd27: quarter_sine = 8'd159;
      6'd28: quarter_sine = 8'd164;
      6'd29: quarter_sine = 8'd169;
      6'd30: quarter_sine = 8'd174;
      6'd31: quarter_sine = 8'd178;
      6'd32: quarter_sine = 8'd183;
      6'd33: quarter_sine = 8'd187;
      6'd34: quarter_sine = 8'd191;
      6'd35: quarter_sine = 8'd195;
      6'd36: quarter_sine = 8'd199;
      6'd37: quarter_sine = 8'd203;
      6'd38: quarter_sine = 8'd207;
      6'd39: quarter_sine = 8'd210;
      6'd40: quarter_sine = 8'd214;
      6'd41: quarter_sine = 8'd217;
      6'd42: quarter_sine = 8'd220;
      6'd43: quarter_sine = 8'd223;
      6'd44: quarter_sine = 8'd226;
      6'd45: quarter_sine = 8'd229;
      6'd46: quarter_sine = 8'd232;
      6'd47: quarter_sine = 8'd234;
      6'd48: quarter_sine = 8'd237;
      6'd49: quarter_sine = 8'd239;
      6'd50: quarter_sine = 8'd241;
      6'd51: quarter_sine = 8'd243;
      6'd52: quarter_sine = 8'd245;
      6'd53: quarter_sine = 8'd247;
      6'd54: quarter_sine = 8'd248;
      6'd55: quarter_sine = 8'd249;
      6'd56: quarter_sine = 8'd251;
      6'd57: quarter_sine = 8'd252;
      6'd58: quarter_sine = 8'd253;
      6'd59: quarter_sine = 8'd253;
      6'd60: quarter_sine = 8'd254;
      6'd61: quarter_sine = 8'd255;
      6'd62: quarter_sine = 8'd255;
      6'd63: quarter_sine = 8'd255;
    endcase
  endfunction

  assign quadrant = phase[7:6];
  assign index = phase[5:0];
  assign sine_low = quarter_sine(index);
  assign sine_high = quarter_sine(~index);

  logic table_clock;

  mar_clock_gate u_table_gate (
    .clk(clk),
    .enable(phase_ready),
    .test_enable(test_enable),
    .gated_clk(table_clock)
  );

  always_ff @(posedge table_clock) begin
    if (phase_ready) begin
      cosine <= quadrant[0] ? sine_low : sine_high;
      sine <= quadrant[0] ? sine_high : sine_low;
      cosine_negative <= quadrant[0] ^ quadrant[1];
      sine_negative <= quadrant[1];
    end
  end

  // OPERANDS
  // One multiplier takes yI and the other yQ. They form yI*cos and yQ*sin in
  // the first cycle, then yI*sin and yQ*cos. At U = 6 the sample and the
  // phase of the next slot arrive in between, so the second pair's operands
  // are held.
  assign first_pair = sample_valid;

  if (SLOT_CYCLES > LANE_READS) begin : gen_direct
    assign second_i = sample_i;
    assign second_q = sample_q;
  end else begin : gen_held
    always_ff @(posedge clk) begin
      if (first_pair) begin
        second_i <= sample_i;
        second_q <= sample_q;
      end
    end
  end

  assign in_phase_operand = second_pair ? second_i : sample_i;
  assign quadrature_operand = second_pair ? second_q : sample_q;

  // The factors are registered ahead of the multipliers: those of the first
  // pair in every cycle without a sample, those of the second pair with it.
  // No phase arrives in the cycle before a sample, so the first pair still
  // sees the phase of its own slot.
  always_ff @(posedge clk) begin
    in_phase_factor <= first_pair ? sine : cosine;
    quadrature_factor <= first_pair ? cosine : sine;
    in_phase_negative <= first_pair ? ~sine_negative : cosine_negative;
    quadrature_negative <= first_pair ? cosine_negative : sine_negative;
  end

  // PRODUCTS
  // Each product y * T is kept as two partial products, y * T[3:0] and
  // y * T[7:4], which splits the multiplier across two stages. A negative
  // product is stored inverted, so that its sign has a small fanout in the sums.
  function automatic logic [1:0][PARTIAL_BITS-1:0] partials(input logic signed [SAMPLE_BITS-1:0] value, input logic [7:0] factor, input logic negative);
    logic signed [PARTIAL_BITS-1:0] high;
    logic signed [PARTIAL_BITS-1:0] low;
    high = value * signed'({1'b0, factor[7:4]});
    low = value * signed'({1'b0, factor[3:0]});
    return {high, low} ^ {(2 * PARTIAL_BITS){negative}};
  endfunction

  logic product_clock;

  mar_clock_gate u_product_gate (
    .clk(clk),
    .enable(first_pair | second_pair),
    .test_enable(test_enable),
    .gated_clk(product_clock)
  );

  always_ff @(posedge product_clock) begin
    if (first_pair | second_pair) begin
      in_phase_product <= partials(in_phase_operand, in_phase_factor, in_phase_negative);
      quadrature_product <= partials(quadrature_operand, quadrature_factor, quadrature_negative);
      in_phase_product_negative <= in_phase_negative;
      quadrature_product_negative <= quadrature_negative;
    end
  end

  // SUMS
  // rI = (yI*cos + yQ*sin + 128) >>> 8 and rQ = (yQ*cos - yI*sin + 128) >>> 8.
  // An inverted partial product is one short of its negative, and that one
  // is in the constant term. The bits below the high digit are then ones.
  function automatic logic [1:0][PRODUCT_BITS-1:0] signed_terms(input logic [1:0][PARTIAL_BITS-1:0] product, input logic negative);
    signed_terms[1] = {(PRODUCT_BITS - 4)'(signed'(product[1])), {4{negative}}};
    signed_terms[0] = PRODUCT_BITS'(signed'(product[0]));
  endfunction

  assign sum_constant = PRODUCT_BITS'(ROUNDING) + PRODUCT_BITS'({in_phase_product_negative, 1'b0}) + PRODUCT_BITS'({quadrature_product_negative, 1'b0});

  mar_desp_adder_tree #(.TERMS(5), .WIDTH(PRODUCT_BITS)) u_sum (
    .term({signed_terms(in_phase_product, in_phase_product_negative), signed_terms(quadrature_product, quadrature_product_negative), sum_constant}),
    .sum(sum)
  );

  logic in_phase_clock;
  logic quadrature_clock;

  mar_clock_gate u_in_phase_gate (
    .clk(clk),
    .enable(second_pair),
    .test_enable(test_enable),
    .gated_clk(in_phase_clock)
  );

  mar_clock_gate u_quadrature_gate (
    .clk(clk),
    .enable(second_sum),
    .test_enable(test_enable),
    .gated_clk(quadrature_clock)
  );

  always_ff @(posedge in_phase_clock) begin
    if (second_pair) begin
      rotated_i <= sum[SCALE_SHIFT +: SAMPLE_BITS];
    end
  end

  always_ff @(posedge quadrature_clock) begin
    if (second_sum) begin
      rotated_q <= sum[SCALE_SHIFT +: SAMPLE_BITS];
    end
  end

  assign rotated_next = second_sum;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      second_pair <= 1'b0;
      second_sum <= 1'b0;
      rotated_valid <= 1'b0;
    end else begin
      second_pair <= first_pair;
      second_sum <= second_pair;
      rotated_valid <= second_sum;
    end
  end

  // ASSERTIONS
  // Checks start once the reset has been seen, so that an unknown start state is not judged.
  logic checking;
  logic phase_last;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b0;
      phase_last <= 1'b0;
    end else begin
      checking <= 1'b1;
      phase_last <= phase_ready;
    end
  end

  // the first pair's factors were registered before a new phase could replace them
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(first_pair & phase_last));
    end
  end

endmodule
