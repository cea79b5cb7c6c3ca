// Sign-LMS weight writer, pipelined across the writer windows of the slots.
module mar_desp_writer
  import mar_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          reset_n,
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
  output logic [WEIGHT_MACROS-1:0]                      access,
  output logic                                          write,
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
  logic              start;

  // update in progress
  logic [INDEX_BITS-1:0] user;
  logic [3:0]        step;
  logic [1:0]        error;
  logic [7:0]        first_row;
  logic [1:0]        first_macro;
  logic [3:0]        read_group;                              // next group to read
  logic [2:0]        issue_group;
  logic              read_issue;
  logic              write_due;
  logic [2:0]        write_group;
  logic [M-1:0]      write_exists;
  logic [2:0]        access_group;
  logic [7:0]        access_row;
  logic [1:0]        access_first_macro;
  logic [M-1:0]      read_exists;

  // read tokens
  logic [2:0]        token;
  logic [2:0]        token_group;
  logic [M-1:0]      token_exists;
  logic [M-1:0][7:0] step_code;                               // per half: real nonzero, real negative, imaginary nonzero, imaginary negative
  logic [63:0]       regressor;
  logic signed [W:0] power;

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

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pending <= '0;
      pending_step <= '0;
      pending_error <= '0;
    end else begin
      for (int u = 0; u < U; u++) begin
        if (command_valid & (command_user == 3'(u))) begin
          pending[u] <= 1'b1;
          pending_step[u] <= command_step;
          pending_error[u] <= command_error;
        end else if (offered & (candidate == 3'(u))) begin
          pending[u] <= 1'b0;
        end
      end
    end
  end

  // SEQUENCE
  // Without frame timing an update in progress goes on one access at a time,
  // so that a register access behind it is not held up.
  assign idle_read = ~frame_active & busy & ~write_due & (token == '0) & (read_group < 4'(READS));
  assign idle_write = ~frame_active & write_due;
  assign group_write = window_write | idle_write;
  assign group_read = (window_read & (start | (busy & (read_group < 4'(READS))))) | idle_read;
  assign read_issue = group_read;
  assign issue_group = start ? 3'd0 : read_group[2:0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      user <= '0;
      step <= '0;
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
        user <= candidate_index;
        step <= pending_step[candidate_index];
        error <= pending_error[candidate_index];
        first_row <= candidate_row;
        first_macro <= candidate_first_macro;
      end else if (group_write & write_due & (write_group == 3'(READS - 1))) begin
        busy <= 1'b0;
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
  // first row + g, or one row on when m comes before the first macro.
  assign access_group = group_write ? write_group : issue_group;
  assign access_row = start ? candidate_row : first_row;
  assign access_first_macro = start ? candidate_first_macro : first_macro;
  assign write = group_write;

  for (genvar m = 0; m < M; m++) begin : gen_macro
    logic [1:0] offset;

    assign offset = (2'(m) >= access_first_macro) ? 2'(m) - access_first_macro : 2'(m + M) - access_first_macro;
    assign read_exists[m] = (5'(M) * 5'(access_group) + 5'(offset)) < 5'(WORDS);
    assign row[m] = access_row + 8'(access_group) + 8'(2'(m) < access_first_macro);
    assign access[m] = (read_issue & read_exists[m]) | (group_write & write_due & write_exists[m]);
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

  // STEP CODES
  // sgn(e) * conj(r) has real part sI*a + sQ*b and imaginary part sQ*a - sI*b,
  // each in {-2, 0, 2}, coded as nonzero and negative.
  assign regressor = snapshot[user];

  for (genvar m = 0; m < M; m++) begin : gen_code
    logic [1:0] offset;
    logic [3:0] word;

    assign offset = (2'(m) >= first_macro) ? 2'(m) - first_macro : 2'(m + M) - first_macro;
    assign word = 4'(5'(M) * 5'(token_group) + 5'(offset));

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

      always_ff @(posedge clk) begin
        if (token[0]) begin
          step_code[m][4*h +: 4] <= {real_first == real_second, real_first, imaginary_first == imaginary_second, imaginary_first};
        end
      end
    end
  end

  // WEIGHT STEP
  assign power = (W + 1)'(1) <<< step;

  function automatic logic [W-1:0] stepped(input logic [W-1:0] weight, input logic nonzero, input logic negative, input logic signed [W:0] amount);
    logic signed [W:0] sum;
    sum = {weight[W-1], weight};
    if (nonzero) begin
      sum = negative ? sum - amount : sum + amount;
    end
    if (sum[W] != sum[W-1]) begin
      return sum[W] ? {1'b1, {(W - 1){1'b0}}} : {1'b0, {(W - 1){1'b1}}};
    end
    return sum[W-1:0];
  endfunction

  assign data_load = token[2];

  for (genvar m = 0; m < M; m++) begin : gen_data
    for (genvar h = 0; h < 2; h++) begin : gen_half
      assign data[m][24*h+12 +: 12] = stepped(weight_word[m][24*h+12 +: 12], step_code[m][4*h+3], step_code[m][4*h+2], power);
      assign data[m][24*h +: 12] = stepped(weight_word[m][24*h +: 12], step_code[m][4*h+1], step_code[m][4*h], power);
    end
  end

endmodule
