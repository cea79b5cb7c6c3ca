// User registers of a despreader partition and the context of the slot in progress.
module mar_desp_users
  import mar_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     test_enable,
  // slot context
  input  logic                                     context_load,
  input  logic [2:0]                               context_user,
  output logic [2:0]                               slot_user,
  output logic                                     slot_enable,
  output logic [4:0]                               slot_shift,
  output logic [9:0]                               slot_chips,
  output logic [7:0]                               slot_row,            // first weight row of the user's set
  output logic [1:0]                               slot_first_macro,
  // per-user settings for the weight writer
  output logic [USERS_PER_PARTITION-1:0]           user_adapt,
  output logic [USERS_PER_PARTITION-1:0][7:0]      user_row,
  output logic [USERS_PER_PARTITION-1:0][1:0]      user_first_macro,
  // register access
  input  logic                                     request_valid,
  input  logic                                     request_write,
  input  logic [2:0]                               request_user,
  input  logic                                     request_seed,        // CODE_SEED, else CONFIG
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                              request_data,        // fields only
  input  logic [7:0]                               request_row,         // dense store only
  input  logic [1:0]                               request_first_macro,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                     bank_busy,           // a user bank loads this cycle
  output logic                                     request_done,
  output logic [31:0]                              request_read_data,
  // start of a user
  output logic                                     start_valid,
  output logic [2:0]                               start_user,
  output logic [9:0]                               start_seed
);

  localparam int U = USERS_PER_PARTITION;
  localparam int INDEX_BITS = (U > 4) ? 3 : 2;
  localparam bit DENSE = WEIGHT_MACROS == 3;
  localparam int MIN_CHIPS = 16;

  logic [U-1:0]      enable;
  logic [U-1:0][2:0] set;
  logic [U-1:0][4:0] shift;
  logic [U-1:0][9:0] chips;
  logic [U-1:0][9:0] seed;
  logic              perform;
  logic [INDEX_BITS-1:0] request_index;
  logic [INDEX_BITS-1:0] context_index;
  logic [9:0]        chips_used;

  assign request_index = request_user[INDEX_BITS-1:0];
  assign context_index = context_user[INDEX_BITS-1:0];

  // REGISTER ACCESS
  assign perform = request_valid & ~bank_busy;
  assign request_done = perform;

  always_comb begin
    request_read_data = '0;
    if (request_seed) begin
      request_read_data[9:0] = seed[request_index];
    end else begin
      request_read_data[0] = enable[request_index];
      request_read_data[1] = user_adapt[request_index];
      request_read_data[6:4] = set[request_index];
      request_read_data[12:8] = shift[request_index];
      request_read_data[25:16] = chips[request_index];
    end
  end

  // Starting a user loads its code generator and clears its accumulators.
  assign start_valid = perform & request_write & ~request_seed & request_data[0] & ~enable[request_index];
  assign start_user = request_user;
  assign start_seed = seed[request_index];

  // USER BANKS
  for (genvar u = 0; u < U; u++) begin : gen_user
    logic       config_clock;
    logic       seed_clock;
    logic       enable_bit;
    logic       adapt_bit;
    logic [2:0] set_bits;
    logic [4:0] shift_bits;
    logic [9:0] chips_bits;
    logic [9:0] seed_bits;

    mar_clock_gate u_config_gate (
      .clk(clk),
      .enable(perform & request_write & ~request_seed & (request_user == 3'(u))),
      .test_enable(test_enable),
      .gated_clk(config_clock)
    );

    mar_clock_gate u_seed_gate (
      .clk(clk),
      .enable(perform & request_write & request_seed & (request_user == 3'(u))),
      .test_enable(test_enable),
      .gated_clk(seed_clock)
    );

    always_ff @(posedge config_clock or negedge reset_n) begin
      if (!reset_n) begin
        enable_bit <= 1'b0;
        adapt_bit <= 1'b0;
        set_bits <= '0;
        shift_bits <= '0;
        chips_bits <= '0;
      end else begin
        enable_bit <= request_data[0];
        adapt_bit <= request_data[1];
        set_bits <= request_data[6:4];
        shift_bits <= request_data[12:8];
        chips_bits <= request_data[25:16];
      end
    end

    always_ff @(posedge seed_clock or negedge reset_n) begin
      if (!reset_n) begin
        seed_bits <= '0;
      end else begin
        seed_bits <= request_data[9:0];
      end
    end

    assign enable[u] = enable_bit;
    assign user_adapt[u] = adapt_bit;
    assign set[u] = set_bits;
    assign shift[u] = shift_bits;
    assign chips[u] = chips_bits;
    assign seed[u] = seed_bits;

    // First row and macro of the user's set
    if (DENSE) begin : gen_dense
      logic [7:0] row_bits;
      logic [1:0] macro_bits;

      always_ff @(posedge config_clock or negedge reset_n) begin
        if (!reset_n) begin
          row_bits <= '0;
          macro_bits <= '0;
        end else begin
          row_bits <= request_row;
          macro_bits <= request_first_macro;
        end
      end

      assign user_row[u] = row_bits;
      assign user_first_macro[u] = macro_bits;
    end else begin : gen_split
      assign user_row[u] = {2'(u), set_bits, 3'b000};
      assign user_first_macro[u] = 2'd0;
    end
  end

  // SLOT CONTEXT
  assign chips_used = (chips[context_index] < 10'(MIN_CHIPS)) ? 10'(MIN_CHIPS) : chips[context_index];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_user <= '0;
      slot_enable <= 1'b0;
      slot_shift <= '0;
      slot_chips <= '0;
      slot_row <= '0;
      slot_first_macro <= '0;
    end else if (context_load) begin
      slot_user <= context_user;
      slot_enable <= enable[context_index];
      slot_shift <= shift[context_index];
      slot_chips <= chips_used;
      slot_row <= user_row[context_index];
      slot_first_macro <= user_first_macro[context_index];
    end
  end

endmodule
