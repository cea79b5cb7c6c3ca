// Second-order loop filter with power-of-two gains for one tracking loop.
module mar_bank_filter #(
  parameter int DISCRIMINATOR_BITS = 32,
  parameter bit SIGNED_RATE = 1'b1             // 0 clamps the rate to 0 .. 2^29-1
) (
  input  logic                                 clk,
  input  logic                                 test_enable,
  input  logic                                 shift_enable,     // discriminator valid
  input  logic                                 sum_enable,       // shifted terms valid
  input  logic signed [DISCRIMINATOR_BITS-1:0] discriminator,
  input  logic signed [31:0]                   integrator,
  input  logic [4:0]                           integral_shift,
  input  logic [4:0]                           proportional_shift,
  output logic signed [31:0]                   integrator_next,
  output logic [28:0]                          rate
);

  localparam int SUM_BITS = DISCRIMINATOR_BITS + 2;

  // SHIFTED TERMS
  logic                                 shift_clk;
  logic signed [DISCRIMINATOR_BITS-1:0] integral_term;
  logic signed [DISCRIMINATOR_BITS-1:0] proportional_term;
  logic signed [31:0]                   integrator_held;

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
  logic signed [SUM_BITS-2:0] integral_sum;
  logic signed [SUM_BITS-1:0] total_sum;
  logic                       over_high;
  logic                       over_low;

  assign integral_sum = (SUM_BITS-1)'(integrator_held) + (SUM_BITS-1)'(integral_term);
  assign total_sum = SUM_BITS'(integrator_held) + SUM_BITS'(integral_term) + SUM_BITS'(proportional_term);
  assign over_high = !integral_sum[SUM_BITS-2] && integral_sum[SUM_BITS-3:31] != '0;
  assign over_low = integral_sum[SUM_BITS-2] && integral_sum[SUM_BITS-3:31] != '1;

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
