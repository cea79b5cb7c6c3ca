// Multi-access return-link despreader bank: sample assembly, four despreader partitions, shared tracking loop, symbol buffer and register port.
module mar_bank
  import mar_pkg::*;
(
  input  logic        clk,
  input  logic        reg_clk,
  input  logic        rst_n,
  input  logic        reg_rst_n,
  input  logic [63:0] fe_beat,
  input  logic        fe_valid,
  input  logic        fe_first,
  output logic [31:0] sym_data,
  output logic        sym_valid,
  input  logic        sym_ready,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,
  input  logic        scan_en,
  input  logic        test_mode
);

  // RESETS
  logic core_rst_n;
  logic register_rst_n;
  logic test_enable;

  assign test_enable = scan_en || test_mode;

  mar_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  mar_reset_sync u_register_reset (
    .clk(reg_clk),
    .rst_n_in(reg_rst_n),
    .test_mode(test_mode),
    .rst_n_out(register_rst_n)
  );

  // CONFIGURATION
  logic             run;
  logic [4:0]       kp_carrier;
  logic [4:0]       ki_carrier;
  logic [4:0]       kp_code;
  logic [4:0]       ki_code;
  logic [15:0]      reference;
  logic [15:0]      lock_threshold;
  logic [3:0]       adapt_step;
  logic [USERS-1:0] track_enable;

  // SAMPLE ASSEMBLY AND BROADCAST
  logic [63:0] elem_beat;
  logic        elem_valid;
  logic        elem_first;
  logic        running;
  logic        underrun;
  logic        overrun;
  logic        framing;

  mar_bank_assembly u_assembly (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .fe_beat(fe_beat),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .run(run),
    .elem_beat(elem_beat),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .running(running),
    .underrun(underrun),
    .overrun(overrun),
    .framing(framing)
  );

  // PARTITIONS
  logic [PARTITIONS-1:0][63:0] dump_data;
  logic [PARTITIONS-1:0]       dump_valid;
  logic [PARTITIONS-1:0][63:0] upd_data;
  logic [PARTITIONS-1:0]       upd_valid;
  logic [3:0]                  chain_nw;
  logic [3:0]                  chain_sw;
  logic [3:0]                  chain_ne;
  logic [3:0]                  chain_se;

  mar_despreader u_desp_nw (
    .clk(clk),
    .rst_n(core_rst_n),
    .elem_beat(elem_beat),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .upd_data(upd_data[0]),
    .upd_valid(upd_valid[0]),
    .dump_data(dump_data[0]),
    .dump_valid(dump_valid[0]),
    .scan_in(scan_in[3:0]),
    .scan_out(chain_nw),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  mar_despreader u_desp_sw (
    .clk(clk),
    .rst_n(core_rst_n),
    .elem_beat(elem_beat),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .upd_data(upd_data[1]),
    .upd_valid(upd_valid[1]),
    .dump_data(dump_data[1]),
    .dump_valid(dump_valid[1]),
    .scan_in(chain_nw),
    .scan_out(chain_sw),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  mar_despreader u_desp_ne (
    .clk(clk),
    .rst_n(core_rst_n),
    .elem_beat(elem_beat),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .upd_data(upd_data[2]),
    .upd_valid(upd_valid[2]),
    .dump_data(dump_data[2]),
    .dump_valid(dump_valid[2]),
    .scan_in(chain_sw),
    .scan_out(chain_ne),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  mar_despreader u_desp_se (
    .clk(clk),
    .rst_n(core_rst_n),
    .elem_beat(elem_beat),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .upd_data(upd_data[3]),
    .upd_valid(upd_valid[3]),
    .dump_data(dump_data[3]),
    .dump_valid(dump_valid[3]),
    .scan_in(chain_ne),
    .scan_out(chain_se),
    .scan_en(scan_en),
    .test_mode(test_mode)
  );

  // Chain 4 on reg_clk holds only flops of the top, which are stitched after
  // synthesis.
  logic scan_register_unused;

  assign scan_register_unused = scan_in[4];
  assign scan_out = {1'b0, chain_se};

  // PORT CLUSTERS AND DUMP QUEUES
  localparam int AGE_BITS = $clog2(3 * PARTITIONS * USERS_PER_PARTITION + 1);

  logic [PARTITIONS-1:0][63:0] dump_beat;
  logic [PARTITIONS-1:0]       dump_beat_valid;
  logic [PARTITIONS-1:0]       rate_valid;
  logic [63:0]                 rate_beat;
  logic [PARTITIONS-1:0]       command_valid;
  logic [63:0]                 command_beat;
  logic [PARTITIONS-1:0]       register_valid;
  logic [63:0]                 register_beat;
  logic [PARTITIONS-1:0]       queue_arrival;
  logic [PARTITIONS-1:0][50:0] queue_arrival_fields;
  logic [PARTITIONS-1:0]       queue_occupied;
  logic [PARTITIONS-1:0][50:0] queue_head_fields;
  logic [PARTITIONS-1:0][AGE_BITS-1:0] queue_head_age;
  logic [PARTITIONS-1:0][47:0] queue_second;
  logic [PARTITIONS-1:0]       queue_take;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    mar_bank_cluster u_cluster (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(test_enable),
      .dump_data(dump_data[p]),
      .dump_valid(dump_valid[p]),
      .dump_beat(dump_beat[p]),
      .dump_beat_valid(dump_beat_valid[p]),
      .rate_valid(rate_valid[p]),
      .rate_beat(rate_beat),
      .command_valid(command_valid[p]),
      .command_beat(command_beat),
      .register_valid(register_valid[p]),
      .register_beat(register_beat),
      .upd_data(upd_data[p]),
      .upd_valid(upd_valid[p])
    );

    mar_bank_queue #(
      .AGE_BITS(AGE_BITS)
    ) u_queue (
      .clk(clk),
      .rst_n(core_rst_n),
      .test_enable(test_enable),
      .dump_beat(dump_beat[p]),
      .dump_beat_valid(dump_beat_valid[p]),
      .take(queue_take[p]),
      .arrival(queue_arrival[p]),
      .arrival_fields(queue_arrival_fields[p]),
      .occupied(queue_occupied[p]),
      .head_fields(queue_head_fields[p]),
      .head_age(queue_head_age[p]),
      .second_fields(queue_second[p])
    );
  end

  // TRACKING LOOP
  logic        state_request;
  logic        state_write;
  logic [4:0]  state_user;
  logic [1:0]  state_field;
  logic [31:0] state_data;
  logic        state_done;
  logic [31:0] state_read_data;
  logic        loop_enable;
  logic        loop_write;
  logic [5:0]  loop_address;
  logic [63:0] loop_write_data;
  logic [63:0] loop_write_mask;
  logic [63:0] loop_read_data;
  logic        lock_enable;
  logic        lock_write;
  logic [5:0]  lock_address;
  logic [3:0]  lock_write_data;
  logic [63:0] lock_read_data;
  logic [USERS-1:0] locked_users;
  logic        lock_lost;
  logic        symbol_valid;
  logic [31:0] symbol_word;

  mar_bank_loop #(
    .AGE_BITS(AGE_BITS)
  ) u_loop (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .queue_arrival(queue_arrival),
    .queue_arrival_fields(queue_arrival_fields),
    .queue_occupied(queue_occupied),
    .queue_head_fields(queue_head_fields),
    .queue_head_age(queue_head_age),
    .queue_second(queue_second),
    .queue_take(queue_take),
    .kp_carrier(kp_carrier),
    .ki_carrier(ki_carrier),
    .kp_code(kp_code),
    .ki_code(ki_code),
    .reference(reference),
    .lock_threshold(lock_threshold),
    .adapt_step(adapt_step),
    .track_enable(track_enable),
    .state_request(state_request),
    .state_write(state_write),
    .state_user(state_user),
    .state_field(state_field),
    .state_data(state_data),
    .state_done(state_done),
    .state_read_data(state_read_data),
    .loop_enable(loop_enable),
    .loop_write(loop_write),
    .loop_address(loop_address),
    .loop_write_data(loop_write_data),
    .loop_write_mask(loop_write_mask),
    .loop_read_data(loop_read_data),
    .lock_enable(lock_enable),
    .lock_write(lock_write),
    .lock_address(lock_address),
    .lock_write_data(lock_write_data),
    .lock_read_data(lock_read_data[3:0]),
    .locked_users(locked_users),
    .lock_lost(lock_lost),
    .rate_valid(rate_valid),
    .rate_beat(rate_beat),
    .command_valid(command_valid),
    .command_beat(command_beat),
    .symbol_valid(symbol_valid),
    .symbol_word(symbol_word)
  );

  // Row u holds {carrier integrator, code integrator} of global user u.
  mar_sram_64x64 u_loop_state (
    .clk(clk),
    .enable(loop_enable),
    .write(loop_write),
    .address(loop_address),
    .write_data(loop_write_data),
    .write_mask(loop_write_mask),
    .read_data(loop_read_data)
  );

  // Row u holds the lock count of global user u in bits 3:0.
  logic [59:0] lock_word_unused;

  assign lock_word_unused = lock_read_data[63:4];

  mar_sram_64x64 u_lock_state (
    .clk(clk),
    .enable(lock_enable),
    .write(lock_write),
    .address(lock_address),
    .write_data({60'd0, lock_write_data}),
    .write_mask({64{1'b1}}),
    .read_data(lock_read_data)
  );

  // SYMBOL BUFFER
  logic [8:0]  symbol_level;
  logic        symbol_dropped;
  logic        symbol_enable;
  logic        symbol_write;
  logic [7:0]  symbol_address;
  logic [31:0] symbol_write_data;
  logic [31:0] symbol_read_data;

  mar_bank_symbols u_symbol_control (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .symbol_valid(symbol_valid),
    .symbol_word(symbol_word),
    .sym_ready(sym_ready),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .level(symbol_level),
    .dropped(symbol_dropped),
    .macro_enable(symbol_enable),
    .macro_write(symbol_write),
    .macro_address(symbol_address),
    .macro_write_data(symbol_write_data),
    .macro_read_data(symbol_read_data)
  );

  mar_sram_256x32 u_symbols (
    .clk(clk),
    .enable(symbol_enable),
    .write(symbol_write),
    .address(symbol_address),
    .write_data(symbol_write_data),
    .write_mask({32{1'b1}}),
    .read_data(symbol_read_data)
  );

  // REGISTER PORT
  logic        request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_data;
  logic        core_ack;
  logic        core_busy;
  logic [31:0] answer;

  mar_bank_register_port u_register_port (
    .reg_clk(reg_clk),
    .rst_n(register_rst_n),
    .test_enable(test_enable),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .request(request),
    .held_write(held_write),
    .held_address(held_address),
    .held_data(held_data),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .answer(answer)
  );

  mar_bank_registers u_registers (
    .clk(clk),
    .rst_n(core_rst_n),
    .test_enable(test_enable),
    .request(request),
    .held_write(held_write),
    .held_address(held_address),
    .held_data(held_data),
    .core_ack(core_ack),
    .core_busy(core_busy),
    .answer_out(answer),
    .run(run),
    .kp_carrier(kp_carrier),
    .ki_carrier(ki_carrier),
    .kp_code(kp_code),
    .ki_code(ki_code),
    .reference(reference),
    .lock_threshold(lock_threshold),
    .adapt_step(adapt_step),
    .track_enable(track_enable),
    .running(running),
    .underrun(underrun),
    .overrun(overrun),
    .framing(framing),
    .symbol_dropped(symbol_dropped),
    .symbol_level(symbol_level),
    .locked_users(locked_users),
    .lock_lost(lock_lost),
    .state_request(state_request),
    .state_write(state_write),
    .state_user(state_user),
    .state_field(state_field),
    .state_data(state_data),
    .state_done(state_done),
    .state_read_data(state_read_data),
    .loop_beat(rate_valid | command_valid),
    .register_valid(register_valid),
    .register_beat(register_beat),
    .dump_beat(dump_beat),
    .dump_beat_valid(dump_beat_valid)
  );

  // CHECKS
  // A dump taken by the loop straight from the port cluster (first beat
  // captured at edge 1) has its rate update in the cluster's output register
  // at edge 8, unless its user is not tracked, and its weight-update command
  // at edge 9.
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_latency
    logic [8:1] direct;
    logic [2:0] user [8:1];
    logic [1:0] tracked;

    always_ff @(posedge clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        direct <= '0;
        tracked <= '0;
      end else begin
        direct <= {direct[7:1], dump_beat_valid[p] && dump_beat[p][63:61] == DUMP_KIND_FIRST && queue_take[p] && !queue_occupied[p]};
        tracked <= {tracked[0], track_enable[p * USERS_PER_PARTITION + 32'(user[5])]};
      end
    end

    always_ff @(posedge clk) begin
      user[1] <= dump_beat[p][60:58];
      for (int k = 2; k <= 8; k++) begin
        user[k] <= user[k-1];
      end
    end

    always_ff @(posedge clk) begin
      rate_at_edge_eight: assert ((direct[7] && tracked[1]
                                   && !(upd_valid[p] && upd_data[p][63:58] == {UPDATE_KIND_RATE, user[7]})) !== 1'b1);
      command_at_edge_nine: assert ((direct[8]
                                     && !(upd_valid[p] && upd_data[p][63:58] == {UPDATE_KIND_WEIGHT_STEP, user[8]})) !== 1'b1);
    end
  end

endmodule
