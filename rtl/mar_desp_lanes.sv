// Beamforming lanes and adder tree that form the slot user's beamformed sample.
module mar_desp_lanes
  import mar_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_enable,
  input  logic [63:0]                            element_beat,
  input  logic                                   element_valid,
  input  logic                                   element_valid_copy,      // for the beat gate
  input  logic                                   slot_active,
  input  logic [3:0]                             slot_cycle,
  input  logic                                   slot_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                             slot_first_macro,        // rotation of the dense store
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WEIGHT_MACROS-1:0][47:0]         weight_word,       // registered at the macro pins
  output logic                                   sample_valid,
  output logic signed [SAMPLE_BITS-1:0]          sample_i,
  output logic signed [SAMPLE_BITS-1:0]          sample_q
);

  localparam int M = WEIGHT_MACROS;
  localparam bit DENSE = M == 3;
  localparam int READS = DENSE ? 6 : 8;                       // weight read cycles a slot
  localparam int PRODUCT_BITS = WEIGHT_BITS + ELEMENT_BITS + 1;       // complex lane product, 17
  localparam int LANE_SUM_BITS = PRODUCT_BITS + 3;

  // tokens: weight read issued at cycle k, then one stage a cycle
  logic            read_issue;
  logic [4:0]      token;
  logic [4:0]      token_first;
  logic [4:0]      token_last;

  logic [63:0]     beat;
  logic [LANES-1:0][7:0] lane_select;
  logic [LANES-1:0][7:0] lane_staged;
  logic [LANES-1:0][7:0] lane_element;
  logic signed [PRODUCT_BITS-2:0] product_ii [LANES];      // wI*xI
  logic signed [PRODUCT_BITS-2:0] product_qq [LANES];      // wQ*xQ
  logic signed [PRODUCT_BITS-2:0] product_iq [LANES];      // wI*xQ
  logic signed [PRODUCT_BITS-2:0] product_qi [LANES];      // wQ*xI
  logic signed [LANE_SUM_BITS-1:0] lane_sum_i;
  logic signed [LANE_SUM_BITS-1:0] lane_sum_q;
  logic [LANE_SUM_BITS-1:0] tree_i;
  logic [LANE_SUM_BITS-1:0] tree_q;

  // TOKENS
  assign read_issue = slot_active & slot_enable & (slot_cycle < 4'(READS));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      token <= '0;
      token_first <= '0;
      token_last <= '0;
    end else begin
      token <= {token[3:0], read_issue};
      token_first <= {token_first[3:0], read_issue & (slot_cycle == 4'd0)};
      token_last <= {token_last[3:0], read_issue & (slot_cycle == 4'(READS - 1))};
    end
  end

  // STAGE CLOCKS
  // The beat gate takes the second copy of the input valid bit, which keeps
  // the first copy's fanout as it was.
  logic       beat_clock;
  logic [4:0] stage_clock;

  mar_clock_gate u_beat_gate (
    .clk(clk),
    .enable(element_valid_copy),
    .test_enable(test_enable),
    .gated_clk(beat_clock)
  );

  for (genvar k = 0; k < 5; k++) begin : gen_stage_gate
    mar_clock_gate u_gate (
      .clk(clk),
      .enable(token[k]),
      .test_enable(test_enable),
      .gated_clk(stage_clock[k])
    );
  end

  // ELEMENT BEATS
  always_ff @(posedge beat_clock) begin
    if (element_valid) begin
      beat <= element_beat;
    end
  end

  if (DENSE) begin : gen_dense
    // Beats come every cycle and group c needs elements 6c to 6c+5, which can
    // straddle two beats, so the previous beat is kept as well.
    logic [63:0] beat_previous;
    logic [15:0][7:0] window;
    logic [3:0] window_base;
    logic [2:0] token_word;                                   // group c
    logic [1:0] token_macro;                                  // first macro of the set

    always_ff @(posedge clk) begin
      token_word <= slot_cycle[2:0];
      token_macro <= slot_first_macro;
    end

    always_ff @(posedge beat_clock) begin
      if (element_valid) begin
        beat_previous <= beat;
      end
    end

    assign window = {beat, beat_previous};

    always_comb begin
      case (token_word)
        3'd0: window_base = 4'd8;
        3'd1: window_base = 4'd6;
        3'd2: window_base = 4'd4;
        3'd3: window_base = 4'd2;
        3'd4: window_base = 4'd8;
        default: window_base = 4'd14;
      endcase
    end

    // Lane pair m serves macro m, which holds word 3c + ((m - first macro) mod 3).
    for (genvar m = 0; m < M; m++) begin : gen_pair
      logic [1:0] offset;
      logic       word_exists;

      assign offset = (2'(m) >= token_macro) ? 2'(m) - token_macro : 2'(m) + 2'd3 - token_macro;
      assign word_exists = ({token_word, 2'b00} - {2'b00, token_word} + {3'b000, offset}) < 5'd16;

      for (genvar h = 0; h < 2; h++) begin : gen_half
        assign lane_select[2*m+h] = word_exists ? window[window_base + 4'({offset, 1'b0}) + 4'(h)] : 8'd0;
      end
    end
  end else begin : gen_split
    // Word k of macro m holds elements 4k+2m and 4k+2m+1 of beat k/2.
    logic token_odd;

    always_ff @(posedge clk) begin
      token_odd <= slot_cycle[0];
    end

    for (genvar l = 0; l < LANES; l++) begin : gen_lane
      assign lane_select[l] = token_odd ? beat[8*(4+l) +: 8] : beat[8*l +: 8];
    end
  end

  always_ff @(posedge stage_clock[0]) begin
    if (token[0]) begin
      lane_staged <= lane_select;
    end
  end

  always_ff @(posedge stage_clock[1]) begin
    if (token[1]) begin
      lane_element <= lane_staged;
    end
  end

  // LANE PRODUCTS
  for (genvar l = 0; l < LANES; l++) begin : gen_product
    logic signed [WEIGHT_BITS-1:0] weight_i;
    logic signed [WEIGHT_BITS-1:0] weight_q;
    logic signed [ELEMENT_BITS-1:0] element_i;
    logic signed [ELEMENT_BITS-1:0] element_q;

    assign weight_i = weight_word[l/2][24*(l%2)+12 +: 12];
    assign weight_q = weight_word[l/2][24*(l%2) +: 12];
    assign element_i = lane_element[l][7:4];
    assign element_q = lane_element[l][3:0];

    always_ff @(posedge stage_clock[2]) begin
      if (token[2]) begin
        product_ii[l] <= weight_i * element_i;
        product_qq[l] <= weight_q * element_q;
        product_iq[l] <= weight_i * element_q;
        product_qi[l] <= weight_q * element_i;
      end
    end
  end

  // ADDER TREE
  // I sums wI*xI - wQ*xQ over the lanes, with -wQ*xQ added inverted and the
  // ones collected in the constant term.
  logic [2*LANES:0][LANE_SUM_BITS-1:0] terms_i;
  logic [2*LANES-1:0][LANE_SUM_BITS-1:0] terms_q;

  for (genvar l = 0; l < LANES; l++) begin : gen_term
    assign terms_i[2*l] = LANE_SUM_BITS'(product_ii[l]);
    assign terms_i[2*l+1] = ~LANE_SUM_BITS'(product_qq[l]);
    assign terms_q[2*l] = LANE_SUM_BITS'(product_iq[l]);
    assign terms_q[2*l+1] = LANE_SUM_BITS'(product_qi[l]);
  end

  assign terms_i[2*LANES] = LANE_SUM_BITS'(LANES);

  mar_desp_adder_tree #(.TERMS(2 * LANES + 1), .WIDTH(LANE_SUM_BITS)) u_tree_i (
    .term(terms_i),
    .sum(tree_i)
  );

  mar_desp_adder_tree #(.TERMS(2 * LANES), .WIDTH(LANE_SUM_BITS)) u_tree_q (
    .term(terms_q),
    .sum(tree_q)
  );

  always_ff @(posedge stage_clock[3]) begin
    if (token[3]) begin
      lane_sum_i <= tree_i;
      lane_sum_q <= tree_q;
    end
  end

  // SAMPLE ACCUMULATION
  // The first sum is chosen after the adder, which keeps the wide fanout of
  // the first-read token off the carry chain.
  always_ff @(posedge stage_clock[4]) begin
    if (token[4]) begin
      sample_i <= token_first[4] ? SAMPLE_BITS'(lane_sum_i) : sample_i + SAMPLE_BITS'(lane_sum_i);
      sample_q <= token_first[4] ? SAMPLE_BITS'(lane_sum_q) : sample_q + SAMPLE_BITS'(lane_sum_q);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= token[4] & token_last[4];
    end
  end

endmodule
