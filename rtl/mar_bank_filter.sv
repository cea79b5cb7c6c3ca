// Second-order loop filter with power-of-two gains for one tracking loop.
module mar_bank_filter #(
  parameter int DISCRIMINATOR_BITS = 32,
  parameter bit SIGNED_RATE = 1'b1             // 0 clamps the rate to 0 .. 2^29-1
) (
  input  logic                                  clk,
  input  logic                                  test_enable,
  input  logic                                  shift_enable,        // discriminator parts valid
  input  logic                                  sum_enable,          // shifted terms valid
  input  logic signed [DISCRIMINATOR_BITS-17:0] discriminator_high,  // upper part without the lower carries
  input  logic signed [19:0]                    discriminator_low,   // signed sum of the parts below bit 16
  input  logic signed [31:0]                    integrator,
  input  logic [4:0]                            integral_shift,
  input  logic [4:0]                            proportional_shift,
  output logic signed [31:0]                    integrator_next,
  output logic [28:0]                           rate
);

  localparam int SUM_BITS = DISCRIMINATOR_BITS + 2;

  // SHIFTED TERMS
  // The carries of the lower part are added here, ahead of the gain shifts.
  logic signed [DISCRIMINATOR_BITS-17:0] discriminator_upper;
  logic signed [DISCRIMINATOR_BITS-1:0]  discriminator;
  logic                                  shift_clk;
  logic signed [DISCRIMINATOR_BITS-1:0]  integral_term;
  logic signed [DISCRIMINATOR_BITS-1:0]  proportional_term;
  logic signed [31:0]                    integrator_held;

  assign discriminator_upper = discriminator_high + (DISCRIMINATOR_BITS-16)'($signed(discriminator_low[19:16]));
  assign discriminator = {discriminator_upper, discriminator_low[15:0]};

  mar_clock_gate u_shift_gate (
    .clk(clk),
    .enable(shift_enable),
    .test_enable(test_enable),
    .gated_clk(shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    integral_term <= discriminator >>> integral_shift;
    proportional_term <= discriminator >>> proportional_shift;
    integrator_held <= integrator;
  end

  // INTEGRATOR
  // Mapping for area turns a plain addition of this width into one ripple
  // chain, which does not fit the cycle together with the saturation. The
  // sum is therefore split at bit 16, and the upper part and its overflow
  // flags are formed for both carries out of the lower part, which then picks
  // them by AND-OR. The sum with carry is written as left - ~right, so that
  // synthesis neither merges it with the sum without carry nor shares the
  // two behind a multiplexer.
  localparam int HIGH_BITS = SUM_BITS - 17;

  logic signed [SUM_BITS-2:0]  integrator_wide;
  logic signed [SUM_BITS-2:0]  integral_wide;
  logic [16:0]                 low_sum;
  logic [HIGH_BITS-1:0]        high_without_carry;
  logic [HIGH_BITS-1:0]        high_with_carry;
  logic                        carry;
  logic                        high_without_above;
  logic                        high_without_below;
  logic                        high_with_above;
  logic                        high_with_below;
  logic signed [31:0]          integral_sum;
  logic signed [SUM_BITS-1:0]  total_sum;
  logic                        over_high;
  logic                        over_low;

  assign integrator_wide = (SUM_BITS-1)'(integrator_held);
  assign integral_wide = (SUM_BITS-1)'(integral_term);
  assign low_sum = {1'b0, integrator_wide[15:0]} + {1'b0, integral_wide[15:0]};
  assign high_without_carry = integrator_wide[SUM_BITS-2:16] + integral_wide[SUM_BITS-2:16];
  assign high_with_carry = integrator_wide[SUM_BITS-2:16] - ~integral_wide[SUM_BITS-2:16];
  assign carry = low_sum[16];

  // beyond 32-bit signed, for either carry
  assign high_without_above = !high_without_carry[HIGH_BITS-1] && high_without_carry[HIGH_BITS-2:15] != '0;
  assign high_without_below = high_without_carry[HIGH_BITS-1] && high_without_carry[HIGH_BITS-2:15] != '1;
  assign high_with_above = !high_with_carry[HIGH_BITS-1] && high_with_carry[HIGH_BITS-2:15] != '0;
  assign high_with_below = high_with_carry[HIGH_BITS-1] && high_with_carry[HIGH_BITS-2:15] != '1;

  assign integral_sum = {({16{!carry}} & high_without_carry[15:0]) | ({16{carry}} & high_with_carry[15:0]), low_sum[15:0]};
  assign over_high = !carry && high_without_above || carry && high_with_above;
  assign over_low = !carry && high_without_below || carry && high_with_below;
  assign total_sum = SUM_BITS'(integrator_held) + SUM_BITS'(integral_term) + SUM_BITS'(proportional_term);

  always_comb begin
    if (over_high) begin
      integrator_next = 32'sh7fff_ffff;
    end else if (over_low) begin
      integrator_next = 32'sh8000_0000;
    end else begin
      integrator_next = integral_sum[31:0];
    end
  end

  // RATE
  // When the integrator saturates, the proportional term has the same sign as
  // the integral term, so the rate saturates the same way and the second sum
  // can be taken from the unsaturated integrator.
  logic                      sum_clk;
  logic signed [SUM_BITS-1:0] rate_sum;
  logic                      rate_high;
  logic                      rate_low;

  mar_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    rate_sum <= total_sum;
    rate_high <= over_high;
    rate_low <= over_low;
  end

  logic sum_negative;
  logic sum_above;
  logic sum_below;

  assign sum_negative = rate_sum[SUM_BITS-1];

  if (SIGNED_RATE) begin : g_signed
    assign sum_above = !sum_negative && rate_sum[SUM_BITS-2:28] != '0;
    assign sum_below = sum_negative && rate_sum[SUM_BITS-2:28] != '1;

    always_comb begin
      if (rate_high || sum_above) begin
        rate = 29'h0fff_ffff;
      end else if (rate_low || sum_below) begin
        rate = 29'h1000_0000;
      end else begin
        rate = rate_sum[28:0];
      end
    end
  end else begin : g_unsigned
    assign sum_above = !sum_negative && rate_sum[SUM_BITS-2:29] != '0;
    assign sum_below = sum_negative;

    always_comb begin
      if (rate_high || sum_above) begin
        rate = 29'h1fff_ffff;
      end else if (rate_low || sum_below) begin
        rate = '0;
      end else begin
        rate = rate_sum[28:0];
      end
    end
  end

endmodule
