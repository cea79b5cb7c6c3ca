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
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,                                // chains are stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  localparam int U = USERS_PER_PARTITION;
  localparam int M = WEIGHT_MACROS;
  localparam int DUMP_OFFSET = (U == 5) ? 18 : ((M == 3) ? 17 : 19);   // slot start to the first dump beat

  logic        reset_n;
  logic        test_enable;

  // input registers
  logic [63:0] element_beat;
  logic        element_valid;
  logic        element_first;
  logic        element_valid_copy;
  logic        element_first_copy;
  logic [63:0] update_data;
  logic        update_valid;

  // frame and slot
  logic        frame_active;
  logic [5:0]  frame_cycle;
  logic [3:0]  slot_cycle;
  logic [3:0]  cycle_count;
  logic        slot_active;
  logic        context_load;
  logic [2:0]  context_user;
  logic [2:0]  slot_user;
  logic        slot_enable;
  logic [4:0]  slot_shift;
  logic [9:0]  slot_chips;
  logic [7:0]  slot_row;
  logic [1:0]  slot_first_macro;
  logic [U-1:0]      user_adapt;
  logic [U-1:0][7:0] user_row;
  logic [U-1:0][1:0] user_first_macro;

  // update bus
  logic        rate_valid;
  logic [2:0]  rate_user;
  logic [57:0] rate_word;
  logic        command_valid;
  logic [2:0]  command_user;
  logic [3:0]  command_step;
  logic [1:0]  command_error;

  // register access
  logic        request_write;
  logic [2:0]  request_user;
  logic [31:0] request_data;
  logic        request_users;
  logic        request_seed;
  logic        request_nco;
  logic [5:0]  request_nco_row;
  logic        request_nco_high;
  logic        request_weights;
  logic [7:0]  request_row;
  logic [1:0]  request_macro;
  logic        request_weight_high;
  logic        users_done;
  logic [31:0] users_read_data;
  logic        nco_grant;
  logic        nco_done;
  logic [31:0] nco_read_data;
  logic        weights_grant;
  logic        weights_done;
  logic [31:0] weights_read_data;
  logic        answer_valid;
  logic [63:0] answer_beat;
  logic        answer_taken;

  // user start
  logic        start_valid;
  logic [2:0]  start_user;
  logic [9:0]  start_seed;
  logic        bank_busy;

  // NCO
  logic        phase_ready;
  logic [2:0]  phase_user;
  logic [7:0]  carrier_angle;
  logic        code_late_half;
  logic        code_carry;

  // weights
  logic [M-1:0][47:0] weight_word;
  logic        writer_busy;
  logic        writer_claim;
  logic [M-1:0] writer_access;
  logic [M-1:0] writer_write;
  logic [M-1:0][7:0] writer_row;
  logic        writer_data_load;
  logic [M-1:0][47:0] writer_data;
  logic [U-1:0][63:0] snapshot;

  // sample path
  logic        sample_valid;
  logic signed [SAMPLE_BITS-1:0] sample_i;
  logic signed [SAMPLE_BITS-1:0] sample_q;
  logic        rotated_next;
  logic        rotated_valid;
  logic signed [SAMPLE_BITS-1:0] rotated_i;
  logic signed [SAMPLE_BITS-1:0] rotated_q;
  logic        record_valid;
  logic [2:0]  record_user;
  logic        record_prompt;
  logic        record_dump;
  logic        dump_ready;
  logic [2:0]  dump_user;
  logic [4:0]  dump_shift;
  logic [5:0][ACCUMULATOR_BITS-1:0] dump_value;

  // RESET AND TEST
  mar_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(reset_n)
  );

  assign test_enable = scan_en | test_mode;

  assign scan_out = '0;

  // INPUT REGISTERS
  // The valid and first bits are registered twice. The copies drive only the
  // clock gate enables of the lane beat and the sign snapshot, so that the
  // nets of element_valid and element_first, which start the worst path,
  // keep their loads. Both blocks are kept, or synthesis merges the copies.
  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      element_valid <= 1'b0;
      element_first <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      element_valid <= elem_valid;
      element_first <= elem_first;
      update_valid <= upd_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      element_valid_copy <= 1'b0;
      element_first_copy <= 1'b0;
    end else begin
      element_valid_copy <= elem_valid;
      element_first_copy <= elem_first;
    end
  end

  always_ff @(posedge clk) begin
    element_beat <= elem_beat;
    update_data <= upd_data;
  end

  // FRAME AND USERS
  mar_desp_sequencer u_sequencer (
    .clk(clk),
    .reset_n(reset_n),
    .element_valid(element_valid),
    .element_first(element_first),
    .frame_active(frame_active),
    .frame_cycle(frame_cycle),
    .slot_cycle(slot_cycle),
    .cycle_count(cycle_count),
    .slot_active(slot_active),
    .context_load(context_load),
    .context_user(context_user)
  );

  mar_desp_users u_users (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .context_load(context_load),
    .context_user(context_user),
    .slot_user(slot_user),
    .slot_enable(slot_enable),
    .slot_shift(slot_shift),
    .slot_chips(slot_chips),
    .slot_row(slot_row),
    .slot_first_macro(slot_first_macro),
    .user_adapt(user_adapt),
    .user_row(user_row),
    .user_first_macro(user_first_macro),
    .request_valid(request_users),
    .request_write(request_write),
    .request_user(request_user),
    .request_seed(request_seed),
    .request_data(request_data),
    .request_row(request_row),
    .request_first_macro(request_macro),
    .bank_busy(bank_busy),
    .request_done(users_done),
    .request_read_data(users_read_data),
    .start_valid(start_valid),
    .start_user(start_user),
    .start_seed(start_seed)
  );

  mar_desp_update u_update (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .update_data(update_data),
    .update_valid(update_valid),
    .rate_valid(rate_valid),
    .rate_user(rate_user),
    .rate_word(rate_word),
    .command_valid(command_valid),
    .command_user(command_user),
    .command_step(command_step),
    .command_error(command_error),
    .request_write(request_write),
    .request_user(request_user),
    .request_data(request_data),
    .request_users(request_users),
    .request_seed(request_seed),
    .request_nco(request_nco),
    .request_nco_row(request_nco_row),
    .request_nco_high(request_nco_high),
    .request_weights(request_weights),
    .request_row(request_row),
    .request_macro(request_macro),
    .request_weight_high(request_weight_high),
    .users_done(users_done),
    .users_read_data(users_read_data),
    .nco_grant(nco_grant),
    .nco_done(nco_done),
    .nco_read_data(nco_read_data),
    .weights_grant(weights_grant),
    .weights_done(weights_done),
    .weights_read_data(weights_read_data),
    .answer_valid(answer_valid),
    .answer_beat(answer_beat),
    .answer_taken(answer_taken)
  );

  // NCO
  mar_desp_nco u_nco (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .slot_active(slot_active),
    .slot_cycle(slot_cycle),
    .slot_user(slot_user),
    .slot_enable(slot_enable),
    .rate_valid(rate_valid),
    .rate_user(rate_user),
    .rate_word(rate_word),
    .request_valid(request_nco),
    .request_write(request_write),
    .request_row(request_nco_row),
    .request_high(request_nco_high),
    .request_data(request_data),
    .request_grant(nco_grant),
    .request_done(nco_done),
    .request_read_data(nco_read_data),
    .phase_ready(phase_ready),
    .phase_user(phase_user),
    .carrier_angle(carrier_angle),
    .code_late_half(code_late_half),
    .code_carry(code_carry)
  );

  // WEIGHTS
  mar_desp_weights u_weights (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .slot_active(slot_active),
    .slot_cycle(slot_cycle),
    .slot_enable(slot_enable),
    .slot_row(slot_row),
    .slot_first_macro(slot_first_macro),
    .writer_busy(writer_busy),
    .writer_claim(writer_claim),
    .writer_access(writer_access),
    .writer_write(writer_write),
    .writer_row(writer_row),
    .writer_data_load(writer_data_load),
    .writer_data(writer_data),
    .request_valid(request_weights),
    .request_write(request_write),
    .request_row(request_row),
    .request_macro(request_macro),
    .request_high(request_weight_high),
    .request_data(request_data),
    .request_grant(weights_grant),
    .request_done(weights_done),
    .request_read_data(weights_read_data),
    .weight_word(weight_word)
  );

  mar_desp_writer u_writer (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .frame_active(frame_active),
    .frame_cycle(frame_cycle),
    .slot_active(slot_active),
    .slot_cycle(slot_cycle),
    .slot_user(slot_user),
    .slot_row(slot_row),
    .slot_first_macro(slot_first_macro),
    .user_row(user_row),
    .user_first_macro(user_first_macro),
    .user_adapt(user_adapt),
    .snapshot(snapshot),
    .command_valid(command_valid),
    .command_user(command_user),
    .command_step(command_step),
    .command_error(command_error),
    .register_waiting(request_weights),
    .weight_word(weight_word),
    .busy(writer_busy),
    .claim(writer_claim),
    .access(writer_access),
    .write(writer_write),
    .row(writer_row),
    .data_load(writer_data_load),
    .data(writer_data)
  );

  // SAMPLE PATH
  mar_desp_lanes u_lanes (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .element_beat(element_beat),
    .element_valid(element_valid),
    .element_valid_copy(element_valid_copy),
    .slot_active(slot_active),
    .slot_cycle(slot_cycle),
    .slot_enable(slot_enable),
    .slot_first_macro(slot_first_macro),
    .weight_word(weight_word),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q)
  );

  mar_desp_rotator u_rotator (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .phase_ready(phase_ready),
    .phase(carrier_angle),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .rotated_next(rotated_next),
    .rotated_valid(rotated_valid),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q)
  );

  mar_desp_correlators u_correlators (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .phase_ready(phase_ready),
    .phase_user(phase_user),
    .code_late_half(code_late_half),
    .code_carry(code_carry),
    .slot_chips(slot_chips),
    .slot_shift(slot_shift),
    .start_valid(start_valid),
    .start_user(start_user),
    .start_seed(start_seed),
    .bank_busy(bank_busy),
    .sample_ready(sample_valid),
    .rotated_next(rotated_next),
    .rotated_valid(rotated_valid),
    .rotated_i(rotated_i),
    .rotated_q(rotated_q),
    .record_valid(record_valid),
    .record_user(record_user),
    .record_prompt(record_prompt),
    .record_dump(record_dump),
    .dump_ready(dump_ready),
    .dump_user(dump_user),
    .dump_shift(dump_shift),
    .dump_value(dump_value)
  );

  mar_desp_snapshot u_snapshot (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .element_beat(element_beat),
    .element_valid(element_valid),
    .slot_cycle(slot_cycle[2:0]),
    .element_valid_copy(element_valid_copy),
    .element_first_copy(element_first_copy),
    .cycle_count(cycle_count),
    .phase_ready(phase_ready),
    .phase(carrier_angle[7:5]),
    .record_valid(record_valid),
    .record_user(record_user),
    .record_prompt(record_prompt),
    .record_dump(record_dump),
    .snapshot(snapshot)
  );

  // DUMP BUS
  mar_desp_dump u_dump (
    .clk(clk),
    .reset_n(reset_n),
    .test_enable(test_enable),
    .dump_ready(dump_ready),
    .dump_user(dump_user),
    .dump_shift(dump_shift),
    .dump_value(dump_value),
    .answer_valid(answer_valid),
    .answer_beat(answer_beat),
    .answer_taken(answer_taken),
    .dump_data(dump_data),
    .dump_valid(dump_valid)
  );

  // ASSERTIONS
  logic [DUMP_OFFSET-1:0]      slot_start_history;
  logic [DUMP_OFFSET-1:0][2:0] slot_user_history;

  always_ff @(posedge clk) begin
    slot_start_history <= {slot_start_history[DUMP_OFFSET-2:0], slot_active & slot_enable & (slot_cycle == 4'd0)};
    slot_user_history <= {slot_user_history[DUMP_OFFSET-2:0], slot_user};
  end

  // Checks start once the reset has been seen, so that an unknown start state is not judged.
  logic checking;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // the first dump beat leaves a fixed number of cycles after its slot starts
  always_ff @(posedge clk) begin
    if (checking & dump_valid & (dump_data[63:61] == DUMP_KIND_FIRST)) begin
      assert (slot_start_history[DUMP_OFFSET-1] & (slot_user_history[DUMP_OFFSET-1] == dump_data[60:58]));
    end
  end

endmodule
