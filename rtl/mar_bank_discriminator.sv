// Costas carrier and early-minus-late power code discriminators of the tracking loop.
module mar_bank_discriminator (
  input  logic               clk,
  input  logic               test_enable,
  input  logic               product_enable,   // values valid
  input  logic               sum_enable,       // products valid
  input  logic [95:0]        values,           // PI, PQ, EI, EQ, LI, LQ
  output logic signed [15:0] carrier_high,     // Dc = carrier_high * 2^16 + carrier_low
  output logic signed [19:0] carrier_low,
  output logic signed [16:0] code_high,        // Dk = code_high * 2^16 + code_low
  output logic signed [19:0] code_low
);

  // Every 16-bit factor is split into a signed upper byte and an unsigned
  // lower byte, so that one stage holds 8x8 products and the next their sum.
  logic signed [7:0] prompt_i_high;
  logic signed [7:0] prompt_q_high;
  logic [7:0]        prompt_i_low;
  logic [7:0]        prompt_q_low;
  logic signed [7:0] part_high [4];            // EI, EQ, LI, LQ
  logic [7:0]        part_low [4];

  assign prompt_i_high = values[95:88];
  assign prompt_i_low = values[87:80];
  assign prompt_q_high = values[79:72];
  assign prompt_q_low = values[71:64];

  for (genvar k = 0; k < 4; k++) begin : g_part
    assign part_high[k] = values[63-16*k:56-16*k];
    assign part_low[k] = values[55-16*k:48-16*k];
  end

  // BYTE PRODUCTS
  logic               product_clk;
  logic signed [15:0] carrier_high_high;
  logic signed [15:0] carrier_high_low;
  logic signed [15:0] carrier_low_high;
  logic [15:0]        carrier_low_low;
  logic [14:0]        square_high [4];          // upper byte squared
  logic signed [15:0] square_cross [4];         // upper times lower byte
  logic [15:0]        square_low [4];           // lower byte squared

  mar_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_enable),
    .test_enable(test_enable),
    .gated_clk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    carrier_high_high <= 16'(prompt_i_high * prompt_q_high);
    carrier_high_low <= 16'(prompt_i_high * $signed({1'b0, prompt_q_low}));
    carrier_low_high <= 16'($signed({1'b0, prompt_i_low}) * prompt_q_high);
    carrier_low_low <= 16'(prompt_i_low * prompt_q_low);
    for (int k = 0; k < 4; k++) begin
      square_high[k] <= 15'(part_high[k] * part_high[k]);
      square_cross[k] <= 16'(part_high[k] * $signed({1'b0, part_low[k]}));
      square_low[k] <= 16'(part_low[k] * part_low[k]);
    end
  end

  // PRODUCT SUMS
  // Every term is cut at bit 16, and the lower and upper parts are summed
  // apart. The lower sum keeps its carries in its upper four bits, so that
  // the loop filter finishes the discriminator with one short addition.
  logic        sum_clk;
  logic [15:0] code_low_term [4][2];            // cross and lower byte product below bit 16
  logic [16:0] code_high_term [4][2];           // upper byte squared and cross product above bit 16

  for (genvar k = 0; k < 4; k++) begin : g_term
    assign code_low_term[k][0] = {square_cross[k][6:0], 9'd0};
    assign code_low_term[k][1] = square_low[k];
    assign code_high_term[k][0] = 17'(square_high[k]);
    assign code_high_term[k][1] = 17'($signed(square_cross[k][15:7]));
  end

  mar_clock_gate u_sum_gate (
    .clk(clk),
    .enable(sum_enable),
    .test_enable(test_enable),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    carrier_low <= 20'(carrier_low_low) + 20'({carrier_high_low[7:0], 8'd0}) + 20'({carrier_low_high[7:0], 8'd0});
    carrier_high <= carrier_high_high + 16'($signed(carrier_high_low[15:8])) + 16'($signed(carrier_low_high[15:8]));
    code_low <= 20'(code_low_term[0][0]) + 20'(code_low_term[0][1]) + 20'(code_low_term[1][0]) + 20'(code_low_term[1][1])
                - 20'(code_low_term[2][0]) - 20'(code_low_term[2][1]) - 20'(code_low_term[3][0]) - 20'(code_low_term[3][1]);
    code_high <= code_high_term[0][0] + code_high_term[0][1] + code_high_term[1][0] + code_high_term[1][1]
                 - code_high_term[2][0] - code_high_term[2][1] - code_high_term[3][0] - code_high_term[3][1];
  end

endmodule
