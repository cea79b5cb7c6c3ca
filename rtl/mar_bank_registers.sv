// Core side of the register port: top registers, loop state access and forwarding to the partitions.
module mar_bank_registers
  import mar_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,
  input  logic                        request,          // from the register clock domain
  input  logic                        held_write,
  input  logic [11:0]                 held_address,
  input  logic [31:0]                 held_data,
  output logic                        core_ack,
  output logic                        core_busy,
  output logic [31:0]                 answer_out,
  output logic                        run,
  output logic [4:0]                  kp_carrier,
  output logic [4:0]                  ki_carrier,
  output logic [4:0]                  kp_code,
  output logic [4:0]                  ki_code,
  output logic [15:0]                 reference,
  output logic [15:0]                 lock_threshold,
  output logic [3:0]                  adapt_step,
  output logic [USERS-1:0]            track_enable,
  input  logic                        running,
  input  logic                        underrun,
  input  logic                        overrun,
  input  logic                        framing,
  input  logic                        symbol_dropped,
  input  logic [8:0]                  symbol_level,
  input  logic [USERS-1:0]            locked_users,
  input  logic                        lock_lost,
  output logic                        state_request,
  output logic                        state_write,
  output logic [4:0]                  state_user,
  output logic [1:0]                  state_field,
  output logic [31:0]                 state_data,
  input  logic                        state_done,
  input  logic [31:0]                 state_read_data,
  input  logic [PARTITIONS-1:0]       loop_beat,        // the loop sends on that update bus at the next edge
  output logic [PARTITIONS-1:0]       register_valid,
  output logic [63:0]                 register_beat,
  input  logic [PARTITIONS-1:0][63:0] dump_beat,
  input  logic [PARTITIONS-1:0]       dump_beat_valid
);

  localparam logic [31:0] IDENTITY = 32'h4D41_5242;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  mar_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_sync)
  );

  // ACCESS SEQUENCE
  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    STATE,
    SEND,
    ANSWER,
    DONE
  } access_t;

  access_t access;
  logic    start;

  assign start = access == IDLE && request_sync;

  // CAPTURE
  // The held address and data are stable while the synchronized request is
  // high, so they are copied once into this domain.
  logic        capture_clk;
  logic        write;
  logic [11:0] address;
  logic [31:0] data;

  mar_clock_gate u_capture_gate (
    .clk(clk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write <= held_write;
    address <= held_address;
    data <= held_data;
  end

  // DECODE
  logic       top_area;
  logic       state_area;
  logic       user_area;
  logic       weight_area;
  logic [1:0] partition;
  logic [2:0] local_user;
  logic [4:0] global_user;
  logic       forward;
  logic [15:0] local_address;
  logic [2:0] weight_set;

  assign global_user = address[7:3];
  assign top_area = address < 12'h00b;
  assign state_area = address[11:8] == 4'h1 && global_user < 5'(USERS) && address[2:0] <= 3'd2;
  assign user_area = address[11:9] == 3'b001 && address[3:0] <= 4'd5;
  assign weight_area = address[11:10] == 2'b10;
  assign partition = weight_area ? address[9:8] : address[8:7];
  assign local_user = weight_area ? address[7:5] : address[6:4];
  assign forward = (user_area || weight_area) && local_user < 3'(USERS_PER_PARTITION);
  assign local_address = weight_area ? {1'b1, 4'd0, weight_set, local_user, address[4:0]}
                                     : {9'd0, local_user, address[3:0]};

  // TOP REGISTERS
  logic        top_write;
  logic [3:0]  status;
  logic [15:0] symbols_dropped;

  assign top_write = access == DECODE && top_area && write;

  logic gains_clk;
  logic reference_clk;
  logic threshold_clk;
  logic track_clk;

  mar_clock_gate u_gains_gate (
    .clk(clk),
    .enable(top_write && address[3:0] == 4'h3),
    .test_enable(test_enable),
    .gated_clk(gains_clk)
  );

  mar_clock_gate u_reference_gate (
    .clk(clk),
    .enable(top_write && address[3:0] == 4'h4),
    .test_enable(test_enable),
    .gated_clk(reference_clk)
  );

  mar_clock_gate u_threshold_gate (
    .clk(clk),
    .enable(top_write && address[3:0] == 4'h5),
    .test_enable(test_enable),
    .gated_clk(threshold_clk)
  );

  mar_clock_gate u_track_gate (
    .clk(clk),
    .enable(top_write && address[3:0] == 4'h7),
    .test_enable(test_enable),
    .gated_clk(track_clk)
  );

  always_ff @(posedge gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_carrier <= '0;
      ki_carrier <= '0;
      kp_code <= '0;
      ki_code <= '0;
    end else begin
      kp_carrier <= data[4:0];
      ki_carrier <= data[12:8];
      kp_code <= data[20:16];
      ki_code <= data[28:24];
    end
  end

  always_ff @(posedge reference_clk or negedge rst_n) begin
    if (!rst_n) begin
      reference <= '0;
    end else begin
      reference <= data[15:0];
    end
  end

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_threshold <= '0;
    end else begin
      lock_threshold <= data[15:0];
    end
  end

  always_ff @(posedge track_clk or negedge rst_n) begin
    if (!rst_n) begin
      track_enable <= '0;
    end else begin
      track_enable <= data[USERS-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      adapt_step <= '0;
      weight_set <= '0;
    end else if (top_write) begin
      if (address[3:0] == 4'h1) begin
        run <= data[0];
      end
      if (address[3:0] == 4'h6) begin
        adapt_step <= data[3:0];
      end
      if (address[3:0] == 4'h8) begin
        weight_set <= data[2:0];
      end
    end
  end

  // STATUS AND DROP COUNT
  // An event in the cycle of a clearing write is kept.
  logic [3:0] status_events;
  logic       status_clear;
  logic       dropped_clear;

  assign status_events = {symbol_dropped, framing, overrun, underrun};
  assign status_clear = top_write && address[3:0] == 4'h2;
  assign dropped_clear = top_write && address[3:0] == 4'ha;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      symbols_dropped <= '0;
    end else begin
      status <= (status & ~(status_clear ? data[3:0] : 4'd0)) | status_events;
      if (dropped_clear) begin
        symbols_dropped <= 16'(symbol_dropped);
      end else if (symbol_dropped && symbols_dropped != 16'hffff) begin
        symbols_dropped <= symbols_dropped + 16'd1;
      end
    end
  end

  logic [31:0] top_value;

  always_comb begin
    case (address[3:0])
      4'h0: top_value = IDENTITY;
      4'h1: top_value = {31'd0, run};
      4'h2: top_value = {23'd0, running, 4'd0, status};
      4'h3: top_value = {3'd0, ki_code, 3'd0, kp_code, 3'd0, ki_carrier, 3'd0, kp_carrier};
      4'h4: top_value = {16'd0, reference};
      4'h5: top_value = {16'd0, lock_threshold};
      4'h6: top_value = {28'd0, adapt_step};
      4'h7: top_value = 32'(track_enable);
      4'h8: top_value = {29'd0, weight_set};
      4'h9: top_value = {23'd0, symbol_level};
      4'ha: top_value = {16'd0, symbols_dropped};
      default: top_value = '0;
    endcase
  end

  // PARTITION ACCESS
  // One access is outstanding at a time. Reads carry a sequence tag that the
  // answer must return.
  logic [3:0]  tag;
  logic        sent;
  logic        answered;
  logic [63:0] answer_beat;

  assign register_beat = write ? {UPDATE_KIND_WRITE, 3'd0, 10'd0, local_address, data}
                               : {UPDATE_KIND_READ, 3'd0, 10'd0, local_address, 16'd0, 12'd0, tag};

  // The target partition is kept one-hot from the decode cycle on, so that
  // the select of the four update buses starts at a flop.
  logic [PARTITIONS-1:0] target;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
    end else if (access == DECODE) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        target[p] <= partition == 2'(p);
      end
    end
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_send
    assign register_valid[p] = access == SEND && target[p] && !loop_beat[p];
  end

  // Bits 60:36 of an answer are zero or beyond the tag.
  logic [24:0] answer_unused;

  assign answer_unused = answer_beat[60:36];
  assign sent = |register_valid;
  logic answer_valid;

  always_comb begin
    answer_beat = '0;
    answer_valid = 1'b0;
    for (int p = 0; p < PARTITIONS; p++) begin
      answer_beat = answer_beat | ({64{target[p]}} & dump_beat[p]);
      answer_valid = answer_valid | (target[p] && dump_beat_valid[p]);
    end
  end

  assign answered = access == ANSWER && answer_valid
                    && answer_beat[63:61] == DUMP_KIND_READ
                    && (write || answer_beat[35:32] == tag);

  // LOOP STATE ACCESS
  assign state_request = access == STATE;
  assign state_write = write;
  assign state_user = global_user;
  assign state_field = address[1:0];
  assign state_data = data;

  // SEQUENCE
  logic        answer_load;
  logic [31:0] answer_next;
  logic        answer_clk;

  always_comb begin
    answer_load = 1'b0;
    answer_next = top_value;
    if (access == DECODE && !write && (top_area || !(state_area || forward))) begin
      answer_load = 1'b1;
      answer_next = top_area ? top_value : 32'd0;
    end else if (state_done && !write) begin
      answer_load = 1'b1;
      answer_next = state_read_data;
    end else if (answered && !write) begin
      answer_load = 1'b1;
      answer_next = answer_beat[31:0];
    end
  end

  mar_clock_gate u_answer_gate (
    .clk(clk),
    .enable(answer_load),
    .test_enable(test_enable),
    .gated_clk(answer_clk)
  );

  logic [31:0] answer;

  always_ff @(posedge answer_clk) begin
    answer <= answer_next;
  end

  // LOCK STATUS
  mar_bank_lock_status u_lock_status (
    .clk(clk),
    .rst_n(rst_n),
    .answer_clk(answer_clk),
    .decode(access == DECODE),
    .write(write),
    .address(address),
    .clear(data[4]),
    .lock_lost(lock_lost),
    .locked_users(locked_users),
    .answer(answer),
    .answer_out(answer_out)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access <= IDLE;
      core_ack <= 1'b0;
      core_busy <= 1'b0;
      tag <= '0;
    end else begin
      case (access)
        IDLE: begin
          if (request_sync) begin
            access <= DECODE;
            core_busy <= 1'b1;
          end
        end
        DECODE: begin
          if (state_area) begin
            access <= STATE;
          end else if (forward) begin
            access <= SEND;
          end else begin
            access <= DONE;
            core_ack <= 1'b1;
          end
        end
        STATE: begin
          if (state_done) begin
            access <= DONE;
            core_ack <= 1'b1;
          end
        end
        SEND: begin
          if (sent) begin
            access <= ANSWER;
          end
        end
        ANSWER: begin
          if (answered) begin
            access <= DONE;
            core_ack <= 1'b1;
            tag <= tag + 4'd1;
          end
        end
        DONE: begin
          if (!request_sync) begin
            access <= IDLE;
            core_ack <= 1'b0;
            core_busy <= 1'b0;
          end
        end
        default: begin
          access <= IDLE;
        end
      endcase
    end
  end

endmodule
