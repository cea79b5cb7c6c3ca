// Gold code generators and early, prompt and late correlators of every user.
module mar_desp_correlators
  import mar_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset_n,
  input  logic                                   test_enable,
  // phase as read in the slot
  input  logic                                   phase_ready,
  input  logic [2:0]                             phase_user,
  input  logic                                   code_late_half,
  input  logic                                   code_carry,
  input  logic [9:0]                             slot_chips,
  input  logic [4:0]                             slot_shift,
  // start of a user
  input  logic                                   start_valid,
  input  logic [2:0]                             start_user,
  input  logic [9:0]                             start_seed,
  output logic                                   bank_busy,
  // rotated sample
  input  logic                                   sample_ready,      // beamformed sample complete
  input  logic                                   rotated_next,
  input  logic                                   rotated_valid,
  input  logic signed [SAMPLE_BITS-1:0]          rotated_i,
  input  logic signed [SAMPLE_BITS-1:0]          rotated_q,
  // sample record, for the regressor snapshot
  output logic                                   record_valid,
  output logic [2:0]                             record_user,
  output logic                                   record_prompt,     // prompt chip bit, 1 for -1
  output logic                                   record_dump,
  // dump
  output logic                                   dump_ready,
  output logic [2:0]                             dump_user,
  output logic [4:0]                             dump_shift,
  output logic [5:0][ACCUMULATOR_BITS-1:0]       dump_value          // PI, PQ, EI, EQ, LI, LQ
);

  localparam int U = USERS_PER_PARTITION;
  localparam int A = ACCUMULATOR_BITS;
  localparam int INDEX_BITS = (U > 4) ? 3 : 2;

  typedef struct packed {
    logic [9:0] g1;
    logic [9:0] g2;
    logic       previous;
    logic [9:0] count;
  } code_state_t;

  code_state_t [U-1:0] code_state;
  code_state_t         current;
  code_state_t         stepped;
  code_state_t         code_next;
  logic [U-1:0]        code_clock;
  logic [U-1:0]        code_load;
  logic                chip;
  logic                chip_following;
  logic                chips_complete;

  // accumulators EI, EQ, PI, PQ, LI, LQ
  logic [U-1:0][5:0][A-1:0] accumulator;
  logic [5:0][A-1:0]   taken;                                 // the recorded user's accumulators
  logic [5:0][A-1:0]   working;
  logic [5:0][A-1:0]   summed;
  logic [5:0][A-1:0]   accumulator_next;
  logic [U-1:0]        accumulator_clock;
  logic [U-1:0]        accumulator_load;
  logic                dump_clock;
  logic                dump_load;
  logic                sum_keep;                              // the sum goes back into the bank

  // sample record, then its copy for the correlation
  logic                early;
  logic                late;
  logic [U-1:0]        record_select;                         // record_user, one-hot
  logic [2:0]          record_chips;                          // early, prompt, late
  logic [4:0]          record_shift;
  logic [2:0]          correlate_user;
  logic [2:0]          correlate_chips;                       // early, prompt, late
  logic                correlate_dump;
  logic [4:0]          correlate_shift;

  // CODE GENERATOR
  assign current = code_state[phase_user[INDEX_BITS-1:0]];
  assign chip = current.g1[9] ^ current.g2[9];
  assign chip_following = current.g1[8] ^ current.g2[8];
  assign chips_complete = current.count >= (slot_chips - 10'd1);

  always_comb begin
    stepped.g1 = {current.g1[8:0], current.g1[2] ^ current.g1[9]};
    stepped.g2 = {current.g2[8:0], current.g2[1] ^ current.g2[2] ^ current.g2[5] ^ current.g2[7] ^ current.g2[8] ^ current.g2[9]};
    stepped.previous = chip;
    stepped.count = chips_complete ? 10'd0 : current.count + 10'd1;
  end

  always_comb begin
    code_next = stepped;
    if (start_valid) begin
      code_next.g1 = '1;
      code_next.g2 = start_seed;
      code_next.previous = 1'b0;
      code_next.count = '0;
    end
  end

  // A register write starts a user only in a cycle in which no user bank loads.
  assign bank_busy = (phase_ready & code_carry) | rotated_valid;

  for (genvar u = 0; u < U; u++) begin : gen_code
    assign code_load[u] = (phase_ready & code_carry & (phase_user == 3'(u))) | (start_valid & (start_user == 3'(u)));

    mar_clock_gate u_code_gate (
      .clk(clk),
      .enable(code_load[u]),
      .test_enable(test_enable),
      .gated_clk(code_clock[u])
    );

    code_state_t state;

    always_ff @(posedge code_clock[u]) begin
      state <= code_next;
    end

    assign code_state[u] = state;
  end

  // SAMPLE RECORD
  assign early = code_late_half ? chip_following : chip;
  assign late = code_late_half ? chip : current.previous;

  logic record_clock;

  mar_clock_gate u_record_gate (
    .clk(clk),
    .enable(phase_ready),
    .test_enable(test_enable),
    .gated_clk(record_clock)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= phase_ready;
    end
  end

  always_ff @(posedge record_clock or negedge reset_n) begin
    if (!reset_n) begin
      record_user <= '0;
      record_select <= U'(1);
      record_chips <= '0;
      record_dump <= 1'b0;
      record_shift <= '0;
    end else if (phase_ready) begin
      record_user <= phase_user;
      for (int u = 0; u < U; u++) begin
        record_select[u] <= phase_user == 3'(u);
      end
      record_chips <= {early, chip, late};
      record_dump <= code_carry & chips_complete;
      record_shift <= slot_shift;
    end
  end

  assign record_prompt = record_chips[1];

  // The record of the next slot arrives before this sample is rotated, so it
  // is copied here, on the clock of the working accumulators.
  logic working_clock;

  mar_clock_gate u_working_gate (
    .clk(clk),
    .enable(sample_ready),
    .test_enable(test_enable),
    .gated_clk(working_clock)
  );

  always_ff @(posedge working_clock or negedge reset_n) begin
    if (!reset_n) begin
      correlate_user <= '0;
      correlate_chips <= '0;
      correlate_dump <= 1'b0;
      correlate_shift <= '0;
    end else if (sample_ready) begin
      correlate_user <= record_user;
      correlate_chips <= record_chips;
      correlate_dump <= record_dump;
      correlate_shift <= record_shift;
    end
  end

  // CORRELATION
  // The user's accumulators are taken out when the sample is complete, two
  // cycles ahead of the sums, to keep the user select off the adders.
  // The banks are selected by a one-hot copy of the user, so that each
  // select bit drives one AND term a bit instead of a tree of multiplexers.
  always_comb begin
    taken = '0;
    for (int u = 0; u < U; u++) begin
      if (record_select[u]) begin
        taken = taken | accumulator[u];
      end
    end
  end

  // A chip of -1 is applied as acc - r = ~(~acc + r). The accumulator is
  // inverted as it is taken out and the sum on the way back, so the chip sign
  // never enters the carry chain.
  always_ff @(posedge working_clock) begin
    for (int c = 0; c < 3; c++) begin
      working[2*c] <= taken[2*c] ^ {A{record_chips[2-c]}};
      working[2*c+1] <= taken[2*c+1] ^ {A{record_chips[2-c]}};
    end
  end

  for (genvar c = 0; c < 3; c++) begin : gen_chip
    logic negative;

    assign negative = correlate_chips[2-c];
    assign summed[2*c] = (working[2*c] + A'(rotated_i)) ^ {A{negative}};
    assign summed[2*c+1] = (working[2*c+1] + A'(rotated_q)) ^ {A{negative}};
  end

  // A start clears a bank only in a cycle without a sum (see bank_busy), so
  // the sum is kept exactly when it is not the last of a dump. That choice is
  // registered a cycle ahead, as it fans out to every accumulator bit.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      sum_keep <= 1'b0;
    end else begin
      sum_keep <= rotated_next & ~correlate_dump;
    end
  end

  assign accumulator_next = sum_keep ? summed : '0;

  for (genvar u = 0; u < U; u++) begin : gen_accumulator
    assign accumulator_load[u] = (rotated_valid & (correlate_user == 3'(u))) | (start_valid & (start_user == 3'(u)));

    mar_clock_gate u_accumulator_gate (
      .clk(clk),
      .enable(accumulator_load[u]),
      .test_enable(test_enable),
      .gated_clk(accumulator_clock[u])
    );

    logic [5:0][A-1:0] sums;

    always_ff @(posedge accumulator_clock[u]) begin
      sums <= accumulator_next;
    end

    assign accumulator[u] = sums;
  end

  // DUMP VALUES
  assign dump_load = rotated_valid & correlate_dump;

  mar_clock_gate u_dump_gate (
    .clk(clk),
    .enable(dump_load),
    .test_enable(test_enable),
    .gated_clk(dump_clock)
  );

  always_ff @(posedge dump_clock) begin
    dump_value <= {summed[2], summed[3], summed[0], summed[1], summed[4], summed[5]};
    dump_user <= correlate_user;
    dump_shift <= correlate_shift;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      dump_ready <= 1'b0;
    end else begin
      dump_ready <= dump_load;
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

  // a user start never meets a sum, which the accumulator clear relies on
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(start_valid & rotated_valid));
      assert (sum_keep == (rotated_valid & ~correlate_dump));
      assert (record_select == U'(1) << record_user);
    end
  end

endmodule
