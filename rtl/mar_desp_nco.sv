// Carrier and code NCOs of a despreader partition, kept in the 64x64 macro.
module mar_desp_nco
  import mar_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_enable,
  // slot in progress
  input  logic        slot_active,
  input  logic [3:0]  slot_cycle,
  input  logic [2:0]  slot_user,
  input  logic        slot_enable,
  // rate updates
  input  logic        rate_valid,
  input  logic [2:0]  rate_user,
  input  logic [57:0] rate_word,
  // register access
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [5:0]  request_row,
  input  logic        request_high,
  input  logic [31:0] request_data,
  output logic        request_grant,
  output logic        request_done,
  output logic [31:0] request_read_data,
  // phase as read, for the sample of the slot
  output logic        phase_ready,
  output logic [2:0]  phase_user,
  output logic [7:0]  carrier_angle,                          // carrier phase bits 31:24
  output logic        code_late_half,                         // code fraction at or above half a chip
  output logic        code_carry                              // the advance completes a chip
);

  localparam int RATE_READ_CYCLE = 0;
  localparam int PHASE_READ_CYCLE = 1;
  localparam int REGISTER_FIRST_CYCLE = 5;                    // after the write-back
  localparam int RATE_ENTRY_BITS = 3 + 2 * RATE_BITS;

  // macro port
  logic        port_enable;
  logic        port_write;
  logic [5:0]  port_address;
  logic [63:0] port_data;
  logic        port_mask_high;
  logic        port_mask_low;
  logic [63:0] read_word;
  logic [63:0] nco_word;                                      // registered at the macro pins
  logic        word_clock;

  // schedule
  logic        slot_read;
  logic        write_back;
  logic        free;
  logic        rate_waiting;
  logic        rate_issue;
  logic        register_issue;

  // read tokens: issued, at the macro, data at the pins
  logic [2:0]  rate_token;
  logic [2:0]  phase_token;
  logic [2:0]  register_token;
  logic        any_read_arrives;
  logic [2:0][2:0] phase_token_user;

  // rate buffer
  logic [1:0]  rate_count;
  logic [1:0][RATE_ENTRY_BITS-1:0] rate_entry;
  logic        rate_write_index;                              // entry for the next update
  logic        rate_read_index;                               // oldest waiting entry
  logic        rate_held;                                     // rate_count != 0, kept apart for the data selects
  logic [RATE_ENTRY_BITS-1:0] rate_incoming;
  logic [RATE_ENTRY_BITS-1:0] rate_source;
  logic        rate_pop;
  logic        rate_push;

  // advance
  logic [RATE_BITS-1:0] carrier_rate;
  logic [RATE_BITS-1:0] code_rate;
  logic        rate_clock;
  logic [31:0] carrier_next;
  logic [29:0] code_sum;

  // SCHEDULE
  // Slot reads at cycles 0 and 1, the write-back three cycles after the phase
  // read, and rate updates in every other cycle. Register accesses wait for
  // cycle 5, so that no write-back is in flight, and for an empty rate buffer.
  assign slot_read = slot_active & slot_enable & ((slot_cycle == 4'(RATE_READ_CYCLE)) | (slot_cycle == 4'(PHASE_READ_CYCLE)));
  assign write_back = phase_token[2];
  assign free = ~slot_read & ~write_back;
  assign rate_waiting = (rate_count != 2'd0) | rate_valid;
  assign rate_issue = free & rate_waiting;
  assign register_issue = free & request_valid & ~rate_valid & (rate_count == 2'd0) & (~slot_active | (slot_cycle >= 4'(REGISTER_FIRST_CYCLE)));
  assign request_grant = register_issue;

  // RATE BUFFER
  // Two entries hold updates that meet the busy cycles 0, 1 and 4. Every
  // update is written into the next entry, also one that issues at once, so
  // that the entries load on the update alone and not on the slot timing.
  assign rate_incoming = {rate_user, rate_word};
  assign rate_source = rate_held ? rate_entry[rate_read_index] : rate_incoming;
  assign rate_pop = rate_issue & (rate_count != 2'd0);
  assign rate_push = rate_valid & ~(rate_issue & (rate_count == 2'd0));

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rate_count <= '0;
      rate_write_index <= 1'b0;
      rate_read_index <= 1'b0;
      rate_held <= 1'b0;
    end else begin
      rate_count <= rate_count + 2'(rate_push) - 2'(rate_pop);
      rate_held <= (rate_count + 2'(rate_push) - 2'(rate_pop)) != 2'd0;
      if (rate_valid) begin
        rate_write_index <= ~rate_write_index;
      end
      if (rate_issue) begin
        rate_read_index <= ~rate_read_index;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : gen_entry
    logic                       entry_load;
    logic                       entry_clock;
    logic [RATE_ENTRY_BITS-1:0] entry;

    assign entry_load = rate_valid & (rate_write_index == 1'(e));

    mar_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(test_enable),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock or negedge reset_n) begin
      if (!reset_n) begin
        entry <= '0;
      end else if (entry_load) begin
        entry <= rate_incoming;
      end
    end

    assign rate_entry[e] = entry;
  end

  // ADVANCE
  assign carrier_next = nco_word[63:32] + {{(32 - RATE_BITS){carrier_rate[RATE_BITS-1]}}, carrier_rate};
  assign code_sum = {1'b0, nco_word[28:0]} + {1'b0, code_rate};

  // PORT
  // The data word is chosen without the slot reads, which never write, to
  // keep the slot timing off the 64 data selects.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= '0;
      port_data <= '0;
      port_mask_high <= 1'b0;
      port_mask_low <= 1'b0;
    end else begin
      port_enable <= write_back | slot_read | rate_issue | register_issue;
      port_write <= write_back | rate_issue | (register_issue & request_write);
      port_mask_high <= 1'b1;
      port_mask_low <= 1'b1;
      if (write_back) begin
        port_address <= {2'b00, phase_token_user[2], 1'b1};
      end else if (slot_read) begin
        port_address <= {2'b00, slot_user, slot_cycle[0]};
      end else if (rate_issue) begin
        port_address <= {2'b00, rate_source[RATE_ENTRY_BITS-1 -: 3], 1'b0};
      end else if (register_issue) begin
        port_address <= request_row;
        port_mask_high <= request_high;
        port_mask_low <= ~request_high;
      end
      if (write_back) begin
        port_data <= {carrier_next, 3'b000, code_sum[28:0]};
      end else if (rate_waiting) begin
        port_data <= {3'b000, rate_source[2*RATE_BITS-1 -: RATE_BITS], 3'b000, rate_source[RATE_BITS-1:0]};
      end else begin
        port_data <= {request_data, request_data};
      end
    end
  end

  mar_sram_64x64 u_nco (
    .clk(clk),
    .enable(port_enable),
    .write(port_write),
    .address(port_address),
    .write_data(port_data),
    .write_mask({{32{port_mask_high}}, {32{port_mask_low}}}),
    .read_data(read_word)
  );

  // READ TOKENS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      rate_token <= '0;
      phase_token <= '0;
      register_token <= '0;
      phase_token_user <= '0;
    end else begin
      rate_token <= {rate_token[1:0], slot_read & (slot_cycle == 4'(RATE_READ_CYCLE))};
      phase_token <= {phase_token[1:0], slot_read & (slot_cycle == 4'(PHASE_READ_CYCLE))};
      register_token <= {register_token[1:0], register_issue & ~request_write};
      phase_token_user <= {phase_token_user[1:0], slot_user};
    end
  end

  // PIN REGISTERS
  assign any_read_arrives = rate_token[1] | phase_token[1] | register_token[1];

  mar_clock_gate u_word_gate (
    .clk(clk),
    .enable(any_read_arrives),
    .test_enable(test_enable),
    .gated_clk(word_clock)
  );

  always_ff @(posedge word_clock) begin
    nco_word <= read_word;
  end

  // The rate word is held for the advance, since the phase word follows it at the pins.
  mar_clock_gate u_rate_gate (
    .clk(clk),
    .enable(rate_token[2]),
    .test_enable(test_enable),
    .gated_clk(rate_clock)
  );

  always_ff @(posedge rate_clock) begin
    carrier_rate <= nco_word[32 +: RATE_BITS];
    code_rate <= nco_word[RATE_BITS-1:0];
  end

  // PHASE AS READ
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      phase_ready <= 1'b0;
      phase_user <= '0;
      code_carry <= 1'b0;
    end else begin
      phase_ready <= write_back;
      if (write_back) begin
        phase_user <= phase_token_user[2];
        code_carry <= code_sum[29];
      end
    end
  end

  assign carrier_angle = nco_word[63:56];
  assign code_late_half = nco_word[28];

  // REGISTER ANSWER
  assign request_done = (register_issue & request_write) | register_token[2];
  assign request_read_data = request_high ? nco_word[63:32] : nco_word[31:0];

  // ASSERTIONS
  logic [2:0]      port_read_history;
  logic [2:0][5:0] port_address_history;
  logic [1:0][1:0] rate_wait;                                 // busy cycles seen by each buffered update
  logic [1:0][1:0] rate_wait_next;

  always_comb begin
    rate_wait_next = rate_wait;
    if (~free) begin
      rate_wait_next[0] = rate_wait[0] + 2'd1;
      rate_wait_next[1] = rate_wait[1] + 2'd1;
    end
    if (rate_pop) begin
      rate_wait_next[0] = rate_wait[1];
    end
    if (rate_push) begin
      rate_wait_next[(rate_count == 2'd0) | ((rate_count == 2'd1) & rate_pop) ? 0 : 1] = {1'b0, ~free};
    end
  end

  always_ff @(posedge clk) begin
    port_read_history <= {port_read_history[1:0], port_enable & ~port_write};
    port_address_history <= {port_address_history[1:0], port_address};
    rate_wait <= rate_wait_next;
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

  always_ff @(posedge clk) begin
    if (checking) begin
      // one access a cycle on the single port
      assert (!(write_back & slot_read));
      assert (!(register_issue & (write_back | slot_read | rate_issue)));
      // the phase word goes back exactly three cycles after it was read
      if (phase_ready) begin
        assert (port_enable & port_write & (port_address == {2'b00, phase_user, 1'b1}));
        assert (port_read_history[2] & (port_address_history[2] == port_address));
      end
      // a rate update waits at most two busy cycles
      assert (!(rate_push & (rate_count == 2'd2) & ~rate_pop));
      assert ((rate_count == 2'd1) == (rate_write_index != rate_read_index));
      assert (rate_held == (rate_count != 2'd0));
      if (rate_count != 2'd0) begin
        assert (rate_wait[0] <= 2'd2);
      end
      if (rate_count == 2'd2) begin
        assert (rate_wait[1] <= 2'd2);
      end
    end
  end

endmodule
