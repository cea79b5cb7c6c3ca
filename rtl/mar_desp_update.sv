// Update bus decoder and register access unit of a despreader partition.
module mar_desp_update
  import mar_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  input  logic [63:0] update_data,                            // from the input register
  input  logic        update_valid,
  // rate updates
  output logic        rate_valid,
  output logic [2:0]  rate_user,
  output logic [57:0] rate_word,                              // carrier rate 57:29, code rate 28:0
  // weight-update commands
  output logic        command_valid,
  output logic [2:0]  command_user,
  output logic [3:0]  command_step,
  output logic [1:0]  command_error,                          // eQ negative, eI negative
  // register request
  output logic        request_write,
  output logic [2:0]  request_user,
  output logic [31:0] request_data,
  output logic        request_users,                          // CONFIG or CODE_SEED waits
  output logic        request_seed,
  output logic        request_nco,                            // NCO word half waits
  output logic [5:0]  request_nco_row,
  output logic        request_nco_high,
  output logic        request_weights,                        // weight waits
  output logic [7:0]  request_row,                            // weight row, or the first row of a new set
  output logic [1:0]  request_macro,
  output logic        request_weight_high,
  input  logic        users_done,
  input  logic [31:0] users_read_data,
  input  logic        nco_grant,
  input  logic        nco_done,
  input  logic [31:0] nco_read_data,
  input  logic        weights_grant,
  input  logic        weights_done,
  input  logic [31:0] weights_read_data,
  // answer to the dump bus
  output logic        answer_valid,
  output logic [63:0] answer_beat,
  input  logic        answer_taken
);

  localparam int U = USERS_PER_PARTITION;
  localparam int MAX_STEP = 11;
  localparam bit DENSE = WEIGHT_MACROS == 3;

  localparam logic [1:0] TARGET_NONE = 2'd0;
  localparam logic [1:0] TARGET_USERS = 2'd1;
  localparam logic [1:0] TARGET_NCO = 2'd2;
  localparam logic [1:0] TARGET_WEIGHTS = 2'd3;

  logic [2:0]  kind;
  logic [2:0]  beat_user;
  logic        beat_user_legal;
  logic        register_beat;

  logic        captured;                                      // request in the decode stage
  logic [15:0] address;
  logic        pending;                                       // request decoded, not yet taken
  logic [1:0]  target;
  logic [2:0]  element_user;
  logic [2:0]  field_user;
  logic [3:0]  field;
  logic        weight_address;
  logic        user_address;
  logic [1:0]  decoded_target;
  logic [2:0]  set;
  logic [3:0]  word;
  logic        done;
  logic [31:0] read_data;

  // BEAT DECODE
  assign kind = update_data[63:61];
  assign beat_user = update_data[60:58];
  assign beat_user_legal = beat_user < 3'(U);

  assign rate_valid = update_valid & (kind == UPDATE_KIND_RATE) & beat_user_legal;
  assign rate_user = beat_user;
  assign rate_word = update_data[57:0];

  assign command_valid = update_valid & (kind == UPDATE_KIND_WEIGHT_STEP) & beat_user_legal;
  assign command_user = beat_user;
  assign command_step = (update_data[7:4] > 4'(MAX_STEP)) ? 4'(MAX_STEP) : update_data[7:4];
  assign command_error = update_data[1:0];

  assign register_beat = update_valid & ((kind == UPDATE_KIND_WRITE) | (kind == UPDATE_KIND_READ));

  // REQUEST CAPTURE
  logic beat_clock;
  logic decode_clock;

  mar_clock_gate u_beat_gate (
    .clk(clk),
    .enable(register_beat),
    .test_enable(test_enable),
    .gated_clk(beat_clock)
  );

  mar_clock_gate u_decode_gate (
    .clk(clk),
    .enable(captured),
    .test_enable(test_enable),
    .gated_clk(decode_clock)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      captured <= 1'b0;
    end else begin
      captured <= register_beat;
    end
  end

  always_ff @(posedge beat_clock or negedge reset_n) begin
    if (!reset_n) begin
      request_write <= 1'b0;
      address <= '0;
      request_data <= '0;
    end else if (register_beat) begin
      request_write <= kind == UPDATE_KIND_WRITE;
      address <= update_data[47:32];
      request_data <= update_data[31:0];
    end
  end

  // ADDRESS DECODE
  assign element_user = address[7:5];
  assign field_user = address[6:4];
  assign field = address[3:0];
  assign weight_address = address[15] & (address[14:11] == '0) & (element_user < 3'(U));
  assign user_address = ~address[15] & (address[14:7] == '0) & (field_user < 3'(U)) & (field <= 4'd5);

  always_comb begin
    decoded_target = TARGET_NONE;
    if (weight_address) begin
      decoded_target = TARGET_WEIGHTS;
    end else if (user_address) begin
      decoded_target = (field <= 4'd1) ? TARGET_USERS : TARGET_NCO;
    end
  end

  // Weight row of the dense store, and for CONFIG writes the first row of the new set.
  assign set = weight_address ? address[10:8] : request_data[6:4];
  assign word = weight_address ? address[4:1] : 4'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
    end else begin
      if (captured) begin
        pending <= 1'b1;
      end else if (done | nco_grant | weights_grant) begin
        pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge decode_clock or negedge reset_n) begin
    if (!reset_n) begin
      target <= TARGET_NONE;
      request_user <= '0;
      request_seed <= 1'b0;
      request_nco_row <= '0;
      request_nco_high <= 1'b0;
      request_weight_high <= 1'b0;
    end else if (captured) begin
      target <= decoded_target;
      request_user <= weight_address ? element_user : field_user;
      request_seed <= field == 4'd1;
      request_nco_row <= {2'b00, field_user, field[2]};
      request_nco_high <= ~field[0];
      request_weight_high <= address[0];
    end
  end

  assign request_users = pending & (target == TARGET_USERS);
  assign request_nco = pending & (target == TARGET_NCO);
  assign request_weights = pending & (target == TARGET_WEIGHTS);

  // WEIGHT ROW
  if (DENSE) begin : gen_dense
    // Global word g = 16*n + w of set n lies in row g div 3 of macro g mod 3,
    // and g = 15*n + (n + w), so only a 6-bit value is divided.
    logic [5:0] set_number;
    logic [5:0] set_number_q;
    logic [5:0] dense_word_q;
    logic [7:0] five_sets;

    assign set_number = {weight_address ? element_user : field_user, set};

    always_ff @(posedge decode_clock or negedge reset_n) begin
      if (!reset_n) begin
        set_number_q <= '0;
        dense_word_q <= '0;
      end else if (captured) begin
        set_number_q <= set_number;
        dense_word_q <= set_number + 6'(word);
      end
    end

    assign five_sets = {set_number_q, 2'b0} + 8'(set_number_q);
    assign request_row = five_sets + 8'(dense_word_q / 6'd3);
    assign request_macro = 2'(dense_word_q % 6'd3);
  end else begin : gen_split
    logic [7:0] split_row;

    always_ff @(posedge decode_clock or negedge reset_n) begin
      if (!reset_n) begin
        split_row <= '0;
      end else if (captured) begin
        split_row <= {element_user[1:0], set, word[3:1]};
      end
    end

    assign request_row = split_row;
    assign request_macro = {1'b0, word[0]};
  end

  // ANSWER
  // The read data is chosen by the target, which holds until the answer. The
  // beat follows the request while no answer waits, so the done flags only
  // set the valid bit. The top sends a request only after the previous answer
  // has arrived, so a request never completes while an answer waits.
  assign done = (pending & (target == TARGET_NONE)) | users_done | nco_done | weights_done;

  always_comb begin
    case (target)
      TARGET_USERS: read_data = users_read_data;
      TARGET_NCO: read_data = nco_read_data;
      TARGET_WEIGHTS: read_data = weights_read_data;
      default: read_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      answer_valid <= 1'b0;
      answer_beat <= '0;
    end else begin
      if (done) begin
        answer_valid <= 1'b1;
      end else if (answer_taken) begin
        answer_valid <= 1'b0;
      end
      if (~answer_valid) begin
        answer_beat <= {DUMP_KIND_READ, 13'd0, request_write ? 16'd0 : request_data[15:0], request_write ? 32'd0 : read_data};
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

  // no request completes while its predecessor's answer waits
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(done & answer_valid));
    end
  end

endmodule
