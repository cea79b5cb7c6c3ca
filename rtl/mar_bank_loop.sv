// Shared carrier and code tracking loop with lock detector, decision error and symbol formation.
module mar_bank_loop
  import mar_pkg::*;
#(
  parameter int AGE_BITS = $clog2(3 * PARTITIONS * USERS_PER_PARTITION + 1)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_enable,
  input  logic [PARTITIONS-1:0]          queue_arrival,
  input  logic [PARTITIONS-1:0][50:0]    queue_arrival_fields,
  input  logic [PARTITIONS-1:0]          queue_occupied,
  input  logic [PARTITIONS-1:0][50:0]    queue_head_fields,
  input  logic [PARTITIONS-1:0][AGE_BITS-1:0] queue_head_age,
  input  logic [PARTITIONS-1:0][47:0]    queue_second,
  output logic [PARTITIONS-1:0]          queue_take,
  input  logic [4:0]                     kp_carrier,
  input  logic [4:0]                     ki_carrier,
  input  logic [4:0]                     kp_code,
  input  logic [4:0]                     ki_code,
  input  logic [15:0]                    reference,
  input  logic [15:0]                    lock_threshold,
  input  logic [3:0]                     adapt_step,
  input  logic [USERS-1:0]               track_enable,
  input  logic                           state_request,
  input  logic                           state_write,
  input  logic [4:0]                     state_user,
  input  logic [1:0]                     state_field,   // 0 carrier integrator, 1 code integrator, 2 lock count
  input  logic [31:0]                    state_data,
  output logic                           state_done,
  output logic [31:0]                    state_read_data,
  output logic                           loop_enable,
  output logic                           loop_write,
  output logic [5:0]                     loop_address,
  output logic [63:0]                    loop_write_data,
  output logic [63:0]                    loop_write_mask,
  input  logic [63:0]                    loop_read_data,
  output logic                           lock_enable,
  output logic                           lock_write,
  output logic [5:0]                     lock_address,
  output logic [3:0]                     lock_write_data,
  input  logic [3:0]                     lock_read_data,
  output logic [USERS-1:0]               locked_users,
  output logic                           lock_lost,
  output logic [PARTITIONS-1:0]          rate_valid,
  output logic [63:0]                    rate_beat,
  output logic [PARTITIONS-1:0]          command_valid,
  output logic [63:0]                    command_beat,
  output logic                           symbol_valid,
  output logic [31:0]                    symbol_word
);

  // Stage k holds a dump k edges after its first beat left the partition,
  // when it did not wait in a queue.
  logic [8:2] stage_valid;
  logic [1:0] stage_partition [2:8];
  logic [2:0] stage_user [2:8];
  logic [4:0] stage_row [2:8];           // global user

  // ARBITRATION
  // A dump is never taken in the cycle after another, nor five cycles after
  // one, because that one's state write then uses the macro pins.
  logic                  issue_allowed;
  logic                  issue;
  logic [PARTITIONS-1:0] queue_ready;
  logic [PARTITIONS-1:0] oldest;
  logic [1:0]            winner;
  logic [50:0]           winner_first;
  logic [2:0]            winner_user;
  logic [4:0]            winner_row;

  assign issue_allowed = !stage_valid[2] && !stage_valid[6];
  assign queue_ready = queue_occupied | queue_arrival;
  assign issue = issue_allowed && |queue_ready;

  // HEAD ORDER
  // The ages of every pair of queue heads are compared a cycle ahead. The
  // result is exact whenever a dump can be issued, because no take happened
  // in the cycle before, so heads changed only by arrival. An empty queue
  // shows age zero, which orders an arrival of that cycle after every head
  // already waiting.
  logic [PARTITIONS-1:0][PARTITIONS-1:0] head_first;   // [q][p], q < p: head q goes before head p

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_first <= '0;
    end else begin
      for (int q = 0; q < PARTITIONS; q++) begin
        for (int p = 0; p < PARTITIONS; p++) begin
          head_first[q][p] <= q < p && queue_head_age[q] >= queue_head_age[p];
        end
      end
    end
  end

  // OLDEST READY DUMP
  // A dump that arrives in this cycle goes after every waiting head, and
  // after the arrivals of lower partitions.
  always_comb begin
    for (int p = 0; p < PARTITIONS; p++) begin
      oldest[p] = queue_ready[p];
      for (int q = 0; q < PARTITIONS; q++) begin
        if (q < p && queue_ready[q] && (!queue_occupied[p] || queue_occupied[q] && head_first[q][p])) begin
          oldest[p] = 1'b0;
        end
        if (q > p && queue_occupied[q] && (!queue_occupied[p] || !head_first[p][q])) begin
          oldest[p] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner = 2'd0;
    winner_first = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (oldest[p]) begin
        winner = winner | 2'(p);
        winner_first = winner_first | (queue_occupied[p] ? queue_head_fields[p] : queue_arrival_fields[p]);
      end
    end
  end

  assign winner_user = winner_first[50:48];
  assign winner_row = 5'(winner * USERS_PER_PARTITION) + 5'(winner_user);

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_take
    assign queue_take[p] = issue_allowed && oldest[p];
  end

  // TRACK ENABLES BY ROW
  logic [31:0] tracked;

  assign tracked = 32'(track_enable);

  // CONTROL PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      for (int k = 2; k <= 8; k++) begin
        stage_partition[k] <= '0;
        stage_user[k] <= '0;
        stage_row[k] <= '0;
      end
    end else begin
      stage_valid <= {stage_valid[7:2], issue};
      if (issue) begin
        stage_partition[2] <= winner;
        stage_user[2] <= winner_user;
        stage_row[2] <= winner_row;
      end
      for (int k = 3; k <= 8; k++) begin
        stage_partition[k] <= stage_partition[k-1];
        stage_user[k] <= stage_user[k-1];
        stage_row[k] <= stage_row[k-1];
      end
    end
  end

  // DUMP VALUES
  logic        first_clk;
  logic        values_clk;
  logic [47:0] first_values;
  logic [95:0] values;

  mar_clock_gate u_first_gate (
    .clk(clk),
    .enable(issue),
    .test_enable(test_enable),
    .gated_clk(first_clk)
  );

  mar_clock_gate u_values_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .test_enable(test_enable),
    .gated_clk(values_clk)
  );

  always_ff @(posedge first_clk) begin
    first_values <= winner_first[47:0];
  end

  logic [47:0] second_values;

  always_comb begin
    second_values = queue_second[0];
    for (int p = 1; p < PARTITIONS; p++) begin
      if (stage_partition[2] == 2'(p)) begin
        second_values = queue_second[p];
      end
    end
  end

  always_ff @(posedge values_clk) begin
    values <= {first_values, second_values};
  end

  // DISCRIMINATORS
  logic signed [15:0] carrier_high;
  logic signed [19:0] carrier_low;
  logic signed [16:0] code_high;
  logic signed [19:0] code_low;

  mar_bank_discriminator u_discriminator (
    .clk(clk),
    .test_enable(test_enable),
    .product_enable(stage_valid[3]),
    .sum_enable(stage_valid[4]),
    .values(values),
    .carrier_high(carrier_high),
    .carrier_low(carrier_low),
    .code_high(code_high),
    .code_low(code_low)
  );

  // PROMPT TERMS
  logic signed [15:0] prompt_i;
  logic signed [15:0] prompt_q;
  logic signed [17:0] prompt_i_wide;
  logic signed [17:0] amplitude;
  logic [12:0]        prompt_i_rounded;
  logic [12:0]        prompt_q_rounded;

  assign prompt_i = values[95:80];
  assign prompt_q = values[79:64];
  assign prompt_i_wide = 18'(prompt_i);
  assign amplitude = prompt_i[15] ? -$signed({2'b00, reference}) : $signed({2'b00, reference});
  assign prompt_i_rounded = {prompt_i[15], prompt_i[15:4]} + 13'(prompt_i[3]);
  assign prompt_q_rounded = {prompt_q[15], prompt_q[15:4]} + 13'(prompt_q[3]);

  function automatic logic [11:0] saturate12(input logic [12:0] scaled);
    if (scaled[12] != scaled[11]) begin
      return scaled[12] ? 12'h800 : 12'h7ff;
    end
    return scaled[11:0];
  endfunction

  logic        prompt_clk;
  logic [16:0] magnitude_i;       // |PI|
  logic [16:0] magnitude_q2;      // 2|PQ|
  logic [11:0] symbol_i;
  logic [11:0] symbol_q;
  logic        error_i_negative;
  logic        error_q_negative;

  mar_clock_gate u_prompt_gate (
    .clk(clk),
    .enable(stage_valid[3]),
    .test_enable(test_enable),
    .gated_clk(prompt_clk)
  );

  // The decision is A*sgn(PI), so eI = A*sgn(PI) - PI is negative exactly
  // when PI lies above +A (PI >= 0) or above -A (PI < 0).
  always_ff @(posedge prompt_clk) begin
    magnitude_i <= prompt_i[15] ? 17'(-prompt_i_wide) : 17'(prompt_i_wide);
    magnitude_q2 <= {prompt_q[15] ? 16'(-17'(prompt_q)) : 16'(prompt_q), 1'b0};
    symbol_i <= saturate12(prompt_i_rounded);
    symbol_q <= saturate12(prompt_q_rounded);
    error_i_negative <= prompt_i_wide > amplitude;
    error_q_negative <= !prompt_q[15] && prompt_q != 16'sd0;
  end

  // STATE OUTPUT REGISTERS
  // Both macros are registered at their pins, and only after a read.
  logic        loop_read_sampled;
  logic        lock_read_sampled;
  logic        loop_output_clk;
  logic [63:0] loop_state;
  logic [3:0]  lock_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_read_sampled <= 1'b0;
      lock_read_sampled <= 1'b0;
    end else begin
      loop_read_sampled <= loop_enable && !loop_write;
      lock_read_sampled <= lock_enable && !lock_write;
    end
  end

  mar_clock_gate u_loop_output_gate (
    .clk(clk),
    .enable(loop_read_sampled),
    .test_enable(test_enable),
    .gated_clk(loop_output_clk)
  );

  always_ff @(posedge loop_output_clk) begin
    loop_state <= loop_read_data;
  end

  always_ff @(posedge clk) begin
    if (lock_read_sampled) begin
      lock_state <= lock_read_data;
    end
  end

  // LOCK DETECTOR
  logic               state_clk;
  logic               lock_up;
  logic [3:0]         lock_count;
  logic signed [31:0] carrier_integrator;
  logic signed [31:0] code_integrator;
  logic [11:0]        held_symbol_i;
  logic [11:0]        held_symbol_q;
  logic [1:0]         held_error;

  mar_clock_gate u_state_gate (
    .clk(clk),
    .enable(stage_valid[4]),
    .test_enable(test_enable),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk) begin
    lock_up <= magnitude_i >= magnitude_q2 && magnitude_i >= {1'b0, lock_threshold};
    lock_count <= lock_state;
    carrier_integrator <= loop_state[63:32];
    code_integrator <= loop_state[31:0];
    held_symbol_i <= symbol_i;
    held_symbol_q <= symbol_q;
    held_error <= {error_q_negative, error_i_negative};
  end

  logic       result_clk;
  logic [3:0] lock_next;
  logic       locked;
  logic [1:0] result_error;
  logic [11:0] result_symbol_i;
  logic [11:0] result_symbol_q;

  mar_clock_gate u_result_gate (
    .clk(clk),
    .enable(stage_valid[5]),
    .test_enable(test_enable),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (lock_up) begin
      lock_next <= (lock_count == 4'd15) ? 4'd15 : lock_count + 4'd1;
      locked <= lock_count >= 4'd7;
    end else begin
      lock_next <= (lock_count < 4'd2) ? 4'd0 : lock_count - 4'd2;
      locked <= lock_count >= 4'd10;
    end
    result_error <= held_error;
    result_symbol_i <= held_symbol_i;
    result_symbol_q <= held_symbol_q;
  end

  // LOCK STATUS
  mar_bank_lock_flags u_lock_flags (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(test_enable),
    .result_clk(result_clk),
    .lock_up(lock_up),
    .lock_count(lock_count),
    .issue(issue),
    .write_back(stage_valid[6]),
    .lock_enable(lock_enable),
    .lock_write(lock_write),
    .lock_address(lock_address),
    .lock_write_data(lock_write_data),
    .locked_users(locked_users),
    .lock_lost(lock_lost)
  );

  // SYMBOL
  assign symbol_valid = stage_valid[6];
  assign symbol_word = {locked, 2'b00, stage_row[6], result_symbol_i, result_symbol_q};

  // LOOP FILTERS
  logic signed [31:0] carrier_integrator_next;
  logic signed [31:0] code_integrator_next;
  logic [28:0]        carrier_rate;
  logic [28:0]        code_rate;

  mar_bank_filter #(
    .DISCRIMINATOR_BITS(32),
    .SIGNED_RATE(1'b1)
  ) u_carrier_filter (
    .clk(clk),
    .test_enable(test_enable),
    .shift_enable(stage_valid[5]),
    .sum_enable(stage_valid[6]),
    .discriminator_high(carrier_high),
    .discriminator_low(carrier_low),
    .integrator(carrier_integrator),
    .integral_shift(ki_carrier),
    .proportional_shift(kp_carrier),
    .integrator_next(carrier_integrator_next),
    .rate(carrier_rate)
  );

  mar_bank_filter #(
    .DISCRIMINATOR_BITS(33),
    .SIGNED_RATE(1'b0)
  ) u_code_filter (
    .clk(clk),
    .test_enable(test_enable),
    .shift_enable(stage_valid[5]),
    .sum_enable(stage_valid[6]),
    .discriminator_high(code_high),
    .discriminator_low(code_low),
    .integrator(code_integrator),
    .integral_shift(ki_code),
    .proportional_shift(kp_code),
    .integrator_next(code_integrator_next),
    .rate(code_rate)
  );

  // REGISTER ACCESS
  // A register access takes a cycle in which the loop neither reads nor
  // writes, and a write waits while a dump of the same user is between its
  // state read and its write-back.
  logic in_flight;
  logic state_grant;
  logic state_busy;
  logic state_lock;               // access to the lock macro
  logic state_is_write;
  logic state_high;               // carrier integrator half
  logic [2:0] state_phase;        // pins loaded, macro sampled, output registered

  always_comb begin
    in_flight = 1'b0;
    for (int k = 2; k <= 5; k++) begin
      if (stage_valid[k] && stage_row[k] == state_user) begin
        in_flight = 1'b1;
      end
    end
  end

  assign state_busy = |state_phase;
  assign state_grant = state_request && !state_busy && !issue && !stage_valid[6] && !(state_write && in_flight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_phase <= '0;
      state_lock <= 1'b0;
      state_is_write <= 1'b0;
      state_high <= 1'b0;
    end else begin
      state_phase <= {state_phase[1:0], state_grant};
      if (state_done) begin
        state_phase <= '0;
      end
      if (state_grant) begin
        state_lock <= state_field == 2'd2;
        state_is_write <= state_write;
        state_high <= state_field == 2'd0;
      end
    end
  end

  assign state_done = state_is_write ? state_phase[1] : state_phase[2];
  assign state_read_data = state_lock ? {28'd0, lock_state}
                         : state_high ? loop_state[63:32] : loop_state[31:0];

  // MACRO PINS
  // Every pin is driven from a flop. A loop read, a loop write and a register
  // access never fall on one edge. The write pins fall in idle cycles, since
  // a disabled macro with its write pin high draws ten times the idle energy.
  logic loop_write_load;
  logic data_clk;

  assign loop_write_load = stage_valid[6] || (state_grant && state_write && state_field != 2'd2);

  mar_clock_gate u_data_gate (
    .clk(clk),
    .enable(loop_write_load),
    .test_enable(test_enable),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (stage_valid[6]) begin
      loop_write_data <= {carrier_integrator_next, code_integrator_next};
    end else begin
      loop_write_data <= {state_data, state_data};
    end
  end

  logic [1:0] mask_half;

  assign loop_write_mask = {{32{mask_half[1]}}, {32{mask_half[0]}}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
      loop_write <= 1'b0;
      loop_address <= '0;
      mask_half <= '0;
      lock_enable <= 1'b0;
      lock_write <= 1'b0;
      lock_address <= '0;
      lock_write_data <= '0;
    end else if (issue) begin
      loop_enable <= 1'b1;
      loop_write <= 1'b0;
      loop_address <= 6'(winner_row);
      lock_enable <= 1'b1;
      lock_write <= 1'b0;
      lock_address <= 6'(winner_row);
    end else if (stage_valid[6]) begin
      loop_enable <= tracked[stage_row[6]];
      loop_write <= 1'b1;
      loop_address <= 6'(stage_row[6]);
      mask_half <= 2'b11;
      lock_enable <= 1'b1;
      lock_write <= 1'b1;
      lock_address <= 6'(stage_row[6]);
      lock_write_data <= lock_next;
    end else if (state_grant) begin
      loop_enable <= state_field != 2'd2;
      loop_write <= state_write;
      loop_address <= 6'(state_user);
      mask_half <= {state_field == 2'd0, state_field == 2'd1};
      lock_enable <= state_field == 2'd2;
      lock_write <= state_write;
      lock_address <= 6'(state_user);
      lock_write_data <= state_data[3:0];
    end else begin
      loop_enable <= 1'b0;
      loop_write <= 1'b0;
      lock_enable <= 1'b0;
      lock_write <= 1'b0;
    end
  end

  // UPDATE BEATS
  logic [3:0] step;
  logic       track_write;
  logic [1:0] command_error;

  assign step = (adapt_step > 4'd11) ? 4'd11 : adapt_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_write <= 1'b0;
      command_error <= '0;
    end else begin
      if (stage_valid[6]) begin
        track_write <= tracked[stage_row[6]];
      end
      if (stage_valid[7]) begin
        command_error <= result_error;
      end
    end
  end

  assign rate_beat = {UPDATE_KIND_RATE, stage_user[7], carrier_rate, code_rate};
  assign command_beat = {UPDATE_KIND_WEIGHT_STEP, stage_user[8], 50'd0, step, 2'b00, command_error};

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_update
    assign rate_valid[p] = stage_valid[7] && track_write && stage_partition[7] == 2'(p);
    assign command_valid[p] = stage_valid[8] && stage_partition[8] == 2'(p);
  end

  // CHECKS
  // A dump's state is read on the edge after stage 2 is loaded and written on
  // the edge after stage 7 is loaded, five cycles apart.
  logic read_pins_wrong;
  logic write_pins_wrong;

  assign read_pins_wrong = !(lock_enable && !lock_write && lock_address == 6'(stage_row[2])
                             && loop_enable && !loop_write && loop_address == 6'(stage_row[2]));
  assign write_pins_wrong = !(lock_enable && lock_write && lock_address == 6'(stage_row[7])
                              && loop_enable == track_write && loop_write && loop_address == 6'(stage_row[7]));

  always_ff @(posedge clk) begin
    read_write_apart: assert ((issue && stage_valid[6]) !== 1'b1);
    register_access_free: assert ((state_grant && (issue || stage_valid[6])) !== 1'b1);
    state_read_pins: assert ((stage_valid[2] && read_pins_wrong) !== 1'b1);
    state_write_pins: assert ((stage_valid[7] && write_pins_wrong) !== 1'b1);
    one_oldest: assert ((|queue_ready && !$onehot(oldest)) !== 1'b1);
  end

  // The registered order must agree with the ages whenever it is used.
  for (genvar q = 0; q < PARTITIONS; q++) begin : g_order_check
    for (genvar p = q + 1; p < PARTITIONS; p++) begin : g_pair
      always_ff @(posedge clk) begin
        head_order_current: assert ((issue_allowed && queue_occupied[q] && queue_occupied[p]
                                     && head_first[q][p] != (queue_head_age[q] >= queue_head_age[p])) !== 1'b1);
      end
    end
  end

endmodule
