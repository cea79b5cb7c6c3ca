// Sign-LMS weight writer, pipelined across the writer windows of the slots.
module mar_desp_writer
  import mar_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
  input  logic                                          test_enable,
  input  logic                                          frame_active,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                                    frame_cycle,     // window in the frame's idle tail
  input  logic                                          slot_active,     // window in every slot
  input  logic [3:0]                                    slot_cycle,
  input  logic [2:0]                                    slot_user,
  input  logic [7:0]                                    slot_row,
  input  logic [1:0]                                    slot_first_macro,
  input  logic [USERS_PER_PARTITION-1:0][7:0]           user_row,
  input  logic [USERS_PER_PARTITION-1:0][1:0]           user_first_macro,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [USERS_PER_PARTITION-1:0]                user_adapt,
  input  logic [USERS_PER_PARTITION-1:0][63:0]          snapshot,
  // weight-update commands
  input  logic                                          command_valid,
  input  logic [2:0]                                    command_user,
  input  logic [3:0]                                    command_step,
  input  logic [1:0]                                    command_error,   // eQ negative, eI negative
  input  logic                                          register_waiting,
  // weight macros
  input  logic [WEIGHT_MACROS-1:0][47:0]                weight_word,     // registered at the macro pins
  output logic                                          busy,
  output logic                                          claim,           // any access of this cycle is the writer's
  output logic [WEIGHT_MACROS-1:0]                      access,
  output logic [WEIGHT_MACROS-1:0]                      write,           // the access of a macro is a write
  output logic [WEIGHT_MACROS-1:0][7:0]                 row,
  output logic                                          data_load,
  output logic [WEIGHT_MACROS-1:0][47:0]                data
);

  localparam int U = USERS_PER_PARTITION;
  localparam int INDEX_BITS = (U > 4) ? 3 : 2;
  localparam int M = WEIGHT_MACROS;
  localparam int READS = (M == 3) ? 6 : 8;                    // word groups of a set, one word per macro each
  localparam int WORDS = 16;
  localparam bit FRAME_WINDOW = SLOT_CYCLES < READS + 2;      // no room in the slot: use the frame's idle tail
  localparam int WINDOW_CYCLE = FRAME_WINDOW ? USERS_PER_PARTITION * SLOT_CYCLES : READS;
  localparam int W = WEIGHT_BITS;

  // pending commands
  logic [U-1:0]      pending;
  logic [U-1:0][3:0] pending_step;
  logic [U-1:0][1:0] pending_error;

  // window
  logic              window_read;
  logic              window_write;
  logic              idle_read;
  logic              idle_write;
  logic              group_read;
  logic              group_write;
  logic [2:0]        candidate;
  logic [INDEX_BITS-1:0] candidate_index;
  logic [7:0]        candidate_row;
  logic [1:0]        candidate_first_macro;
  logic              offered;
  logic              start_ready;                             // a start if this is a window
  logic              continue_ready;                          // a further read if this is a window
  logic              start;

  // update in progress
  logic [INDEX_BITS-1:0] user;
  logic signed [W:0] power;                                   // 2^mu, held for the update
  logic signed [W:0] power_negated;
  logic [1:0]        error;
  logic [7:0]        first_row;
  logic [1:0]        first_macro;
  logic [3:0]        read_group;                              // next group to read
  logic [2:0]        issue_group;
  logic              read_issue;
  logic              write_due;
  logic [2:0]        write_group;
  logic [M-1:0]      write_exists;
  logic [M-1:0]      read_exists;

  // read tokens
  logic [2:0]        token;
  logic [2:0]        token_group;
  logic [M-1:0]      token_exists;
  logic [M-1:0][1:0][1:0][W:0] addend;                        // per macro and half, real then imaginary: 0 or +-2^mu
  logic [63:0]       regressor;

  // WINDOWS
  if (FRAME_WINDOW) begin : gen_frame_window
    logic [2:0] lowest;

    assign window_read = frame_active & (frame_cycle == 6'(WINDOW_CYCLE));
    assign window_write = frame_active & (frame_cycle == 6'(WINDOW_CYCLE + 1));

    always_comb begin
      lowest = '0;
      for (int u = U - 1; u >= 0; u--) begin
        if (pending[u]) begin
          lowest = 3'(u);
        end
      end
    end

    // The lowest pending user is chosen a cycle ahead to keep the start path short.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        candidate <= '0;
      end else begin
        candidate <= lowest;
      end
    end

    assign candidate_row = user_row[candidate_index];
    assign candidate_first_macro = user_first_macro[candidate_index];
  end else begin : gen_slot_window
    assign window_read = slot_active & (slot_cycle == 4'(WINDOW_CYCLE));
    assign window_write = slot_active & (slot_cycle == 4'(WINDOW_CYCLE + 1));
    assign candidate = slot_user;
    assign candidate_row = slot_row;
    assign candidate_first_macro = slot_first_macro;
  end

  assign candidate_index = candidate[INDEX_BITS-1:0];

  // START
  // An update starts in a window when the writer is idle, no register access to
  // the weights waits and the candidate has a command. Without ADAPT the command is dropped.
  assign offered = window_read & ~busy & pending[candidate_index] & ~register_waiting;
  assign start = offered & user_adapt[candidate_index];
  assign start_ready = ~busy & pending[candidate_index] & ~register_waiting & user_adapt[candidate_index];
  assign continue_ready = busy & (read_group < 4'(READS));
  assign claim = busy | start_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
    end else begin
      for (int u = 0; u < U; u++) begin
        if (command_valid & (command_user == 3'(u))) begin
          pending[u] <= 1'b1;
        end else if (offered & (candidate == 3'(u))) begin
          pending[u] <= 1'b0;
        end
      end
    end
  end

  logic command_clock;

  mar_clock_gate u_command_gate (
    .clk(clk),
    .enable(command_valid),
    .test_enable(test_enable),
    .gated_clk(command_clock)
  );

  always_ff @(posedge command_clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_step <= '0;
      pending_error <= '0;
    end else begin
      for (int u = 0; u < U; u++) begin
        if (command_valid & (command_user == 3'(u))) begin
          pending_step[u] <= command_step;
          pending_error[u] <= command_error;
        end
      end
    end
  end

  // SEQUENCE
  // Without frame timing an update in progress goes on one access at a time,
  // so that a register access behind it is not held up. The update's context
  // follows the candidate while the writer is idle and holds from the start,
  // which keeps the start decision off its registers.
  assign idle_read = ~frame_active & busy & ~write_due & (token == '0) & (read_group < 4'(READS));
  assign idle_write = ~frame_active & write_due;
  assign group_write = window_write | idle_write;
  assign group_read = (window_read & (start_ready | continue_ready)) | idle_read;
  assign read_issue = group_read;
  assign issue_group = busy ? read_group[2:0] : 3'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      user <= '0;
      power <= '0;
      power_negated <= '0;
      error <= '0;
      first_row <= '0;
      first_macro <= '0;
      read_group <= '0;
      write_due <= 1'b0;
      write_group <= '0;
      write_exists <= '0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (group_write & write_due & (write_group == 3'(READS - 1))) begin
        busy <= 1'b0;
      end
      if (~busy) begin
        user <= candidate_index;
        power <= (W + 1)'(1) <<< pending_step[candidate_index];
        power_negated <= -((W + 1)'(1) <<< pending_step[candidate_index]);
        error <= pending_error[candidate_index];
        first_row <= candidate_row;
        first_macro <= candidate_first_macro;
      end
      if (read_issue) begin
        read_group <= 4'(issue_group) + 4'd1;
      end
      if (token[2]) begin
        write_due <= 1'b1;
        write_group <= token_group;
        write_exists <= token_exists;
      end else if (group_write) begin
        write_due <= 1'b0;
      end
    end
  end

  // MACRO ACCESS
  // Macro m holds word M*g + ((m - first macro) mod M) of group g, in row
  // first row + g, or one row on when m comes before the first macro. Rows
  // and word checks are formed for the start, the next read and the write
  // side by side. A read of an idle writer can only be a start, so the busy
  // bit chooses among them. Group 0 has a word in every macro. The window
  // decodes come late from the slot timing, so each access is formed from
  // registered state first.
  for (genvar m = 0; m < M; m++) begin : gen_macro
    logic [1:0] offset;
    logic       next_exists;
    logic [7:0] start_row;
    logic [7:0] next_row;
    logic [7:0] write_row;

    assign offset = (2'(m) >= first_macro) ? 2'(m) - first_macro : 2'(m + M) - first_macro;
    assign next_exists = (5'(M) * 5'(read_group[2:0]) + 5'(offset)) < 5'(WORDS);
    assign read_exists[m] = ~busy | next_exists;
    assign start_row = candidate_row + 8'(2'(m) < candidate_first_macro);
    assign next_row = first_row + 8'(read_group[2:0]) + 8'(2'(m) < first_macro);
    assign write_row = first_row + 8'(write_group) + 8'(2'(m) < first_macro);
    assign row[m] = group_write ? write_row : (busy ? next_row : start_row);
    assign write[m] = group_write & write_due & write_exists[m];
    assign access[m] = (window_read & (start_ready | (continue_ready & next_exists))) | (idle_read & next_exists) | write[m];
  end

  // READ TOKENS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      token <= '0;
      token_group <= '0;
      token_exists <= '0;
    end else begin
      token <= {token[1:0], read_issue};
      if (read_issue) begin
        token_group <= issue_group;
        token_exists <= read_exists;
      end
    end
  end

  // STEP ADDENDS
  // sgn(e) * conj(r) has real part sI*a + sQ*b and imaginary part sQ*a - sI*b,
  // each in {-2, 0, 2}, so each weight field steps by 0 or +-2^mu. The user's
  // snapshot and the word numbers are taken in the cycle after the read and
  // the addends are formed in the next, which keeps the user select apart
  // from the element select. They are due a cycle later.
  function automatic logic [W:0] step_addend(input logic nonzero, input logic negative, input logic [W:0] up, input logic [W:0] down);
    if (!nonzero) begin
      return '0;
    end
    return negative ? down : up;
  endfunction

  logic operand_clock;
  logic addend_clock;

  mar_clock_gate u_operand_gate (
    .clk(clk),
    .enable(token[0]),
    .test_enable(test_enable),
    .gated_clk(operand_clock)
  );

  mar_clock_gate u_addend_gate (
    .clk(clk),
    .enable(token[1]),
    .test_enable(test_enable),
    .gated_clk(addend_clock)
  );

  always_ff @(posedge operand_clock) begin
    if (token[0]) begin
      regressor <= snapshot[user];
    end
  end

  for (genvar m = 0; m < M; m++) begin : gen_code
    logic [1:0] offset;
    logic [3:0] word;

    assign offset = (2'(m) >= first_macro) ? 2'(m) - first_macro : 2'(m + M) - first_macro;

    always_ff @(posedge operand_clock) begin
      if (token[0]) begin
        word <= 4'(5'(M) * 5'(token_group) + 5'(offset));
      end
    end

    for (genvar h = 0; h < 2; h++) begin : gen_half
      logic [4:0] element;
      logic       a_negative;
      logic       b_negative;
      logic       real_first;
      logic       real_second;
      logic       imaginary_first;
      logic       imaginary_second;

      assign element = {word, 1'(h)};
      assign a_negative = regressor[2*element+1];
      assign b_negative = regressor[2*element];
      assign real_first = error[0] ^ a_negative;
      assign real_second = error[1] ^ b_negative;
      assign imaginary_first = error[1] ^ a_negative;
      assign imaginary_second = ~(error[0] ^ b_negative);

      always_ff @(posedge addend_clock) begin
        if (token[1]) begin
          addend[m][h][1] <= step_addend(real_first == real_second, real_first, power, power_negated);
          addend[m][h][0] <= step_addend(imaginary_first == imaginary_second, imaginary_first, power, power_negated);
        end
      end
    end
  end

  // WEIGHT STEP
  function automatic logic [W-1:0] stepped(input logic [W-1:0] weight, input logic [W:0] step);
    logic signed [W:0] sum;
    sum = {weight[W-1], weight} + step;
    if (sum[W] != sum[W-1]) begin
      return sum[W] ? {1'b1, {(W - 1){1'b0}}} : {1'b0, {(W - 1){1'b1}}};
    end
    return sum[W-1:0];
  endfunction

  assign data_load = token[2];

  for (genvar m = 0; m < M; m++) begin : gen_data
    for (genvar h = 0; h < 2; h++) begin : gen_half
      assign data[m][24*h+12 +: 12] = stepped(weight_word[m][24*h+12 +: 12], addend[m][h][1]);
      assign data[m][24*h +: 12] = stepped(weight_word[m][24*h +: 12], addend[m][h][0]);
    end
  end

endmodule
