// Partition against a copy of its snapshot whose clock gate of user 3 runs on the inverted clock.
module mar_snapshot_proof
  import mar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_wanted,
  input  logic [63:0] beat_data,
  input  logic [63:0] upd_data,
  input  logic        upd_valid
);

  localparam int U = USERS_PER_PARTITION;
  localparam int M = WEIGHT_MACROS;
  localparam int USER = 3;                                    // user of the changed gate

  // CLOCK
  // The clock changes in every solver step, so that both edges are seen and
  // two steps make a cycle. The reset pin may change in any step.
  logic clk_before;
  logic first_step;

  mar_clock_steps u_steps (
    .clk(clk),
    .clk_before(clk_before),
    .first_step(first_step)
  );

  always_comb begin
    assume (clk != clk_before);
  end

  // BROADCAST
  logic [63:0] elem_beat;
  logic        elem_valid;
  logic        elem_first;
  logic        live;
  logic [5:0]  position;
  logic        delivered_live;
  logic [5:0]  delivered_position;
  logic        delivered_valid;
  logic        delivered_first;

  mar_proof_broadcast u_broadcast (
    .clk(clk),
    .rst_n(rst_n),
    .frame_wanted(frame_wanted),
    .beat_data(beat_data),
    .elem_beat(elem_beat),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .live(live),
    .position(position),
    .delivered_live(delivered_live),
    .delivered_position(delivered_position),
    .delivered_valid(delivered_valid),
    .delivered_first(delivered_first)
  );

  // PARTITION
  // Both copies start from zeros, and the partition is reset in the first
  // step. It runs in func mode. The macros are cut to free outputs.
  logic [63:0] dump_data;
  logic        dump_valid;
  logic [3:0]  scan_out;

  always_comb begin
    if (first_step) begin
      assume (!rst_n);
    end
  end

  mar_despreader u_partition (
    .clk(clk),
    .rst_n(rst_n),
    .elem_beat(elem_beat),
    .elem_valid(elem_valid),
    .elem_first(elem_first),
    .upd_data(upd_data),
    .upd_valid(upd_valid),
    .dump_data(dump_data),
    .dump_valid(dump_valid),
    .scan_in(4'd0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // SEARCH
  // The bounded search of a changed design runs from one reset with frames
  // back to back. These are traces that the broadcast allows, so a failure
  // found there is real, and the search reaches step 89 in under a minute
  // instead of about eight.
`ifdef SEARCH
  always_comb begin
    assume (frame_wanted);
    if (!first_step) begin
      assume (rst_n);
    end
  end
`endif

  // UPDATE BUS
  // The top sends the weight-update command of a dump after the dump, so a
  // command for the user follows a dump of that user that the partition sent
  // since the last reset. Other beats are free.
  logic dumped;                                               // a first dump beat of the user since the reset

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumped <= 1'b0;
    end else if (dump_valid && dump_data[63:61] == DUMP_KIND_FIRST && dump_data[60:58] == 3'(USER)) begin
      dumped <= 1'b1;
    end
  end

  always_comb begin
    if (upd_valid && upd_data[63:61] == UPDATE_KIND_WEIGHT_STEP && upd_data[60:58] == 3'(USER)) begin
      assume (dumped);
    end
  end

  // CHANGED SNAPSHOT AND ITS WRITER
  // Only the writer reads the snapshots, so the copy of the snapshot drives
  // a copy of the writer, and both take every other input from the partition.
  logic [U-1:0][63:0]   snapshot_changed;
  logic                 busy_changed;
  logic                 claim_changed;
  logic [M-1:0]         access_changed;
  logic [M-1:0]         write_changed;
  logic [M-1:0][7:0]    row_changed;
  logic                 data_load_changed;
  logic [M-1:0][47:0]   data_changed;

  mar_desp_snapshot_changed u_snapshot_changed (
    .clk(clk),
    .reset_n(u_partition.reset_n),
    .test_enable(u_partition.test_enable),
    .element_beat(u_partition.element_beat),
    .element_valid(u_partition.element_valid),
    .slot_cycle(u_partition.slot_cycle[2:0]),
    .element_valid_copy(u_partition.element_valid_copy),
    .element_first_copy(u_partition.element_first_copy),
    .cycle_count(u_partition.cycle_count),
    .phase_ready(u_partition.phase_ready),
    .phase(u_partition.carrier_angle[7:5]),
    .record_valid(u_partition.record_valid),
    .record_user(u_partition.record_user),
    .record_prompt(u_partition.record_prompt),
    .record_dump(u_partition.record_dump),
    .snapshot(snapshot_changed)
  );

  mar_desp_writer u_writer_changed (
    .clk(clk),
    .reset_n(u_partition.reset_n),
    .test_enable(u_partition.test_enable),
    .frame_active(u_partition.frame_active),
    .frame_cycle(u_partition.frame_cycle),
    .slot_active(u_partition.slot_active),
    .slot_cycle(u_partition.slot_cycle),
    .slot_user(u_partition.slot_user),
    .slot_row(u_partition.slot_row),
    .slot_first_macro(u_partition.slot_first_macro),
    .user_row(u_partition.user_row),
    .user_first_macro(u_partition.user_first_macro),
    .user_adapt(u_partition.user_adapt),
    .snapshot(snapshot_changed),
    .command_valid(u_partition.command_valid),
    .command_user(u_partition.command_user),
    .command_step(u_partition.command_step),
    .command_error(u_partition.command_error),
    .register_waiting(u_partition.request_weights),
    .weight_word(u_partition.weight_word),
    .busy(busy_changed),
    .claim(claim_changed),
    .access(access_changed),
    .write(write_changed),
    .row(row_changed),
    .data_load(data_load_changed),
    .data(data_changed)
  );

  // FRAME STATE
  logic       running;
  logic [5:0] frame_count;
  logic [2:0] slot_count;
  logic [3:0] cycle_count;

  assign running = u_partition.u_sequencer.running;
  assign frame_count = u_partition.u_sequencer.frame_count;
  assign slot_count = u_partition.u_sequencer.slot_count;
  assign cycle_count = u_partition.u_sequencer.cycle_count;

  always_comb begin
    assert (cycle_count <= 4'(SLOT_CYCLES - 1));
    assert (!running || slot_count < 3'(U) && frame_count == 6'(SLOT_CYCLES) * 6'(slot_count) + 6'(cycle_count) && frame_count != '0);
    assert (running || cycle_count == '0);

    // the broadcast as the partition has it
    assert (u_broadcast.settled == {u_partition.u_reset_sync.stage2, u_partition.u_reset_sync.stage1 & ~u_partition.u_reset_sync.stage2});
    assert (!live || u_broadcast.settled == 2'd2);
    assert (position < 6'(FRAME_CYCLES) && delivered_position < 6'(FRAME_CYCLES));
    assert (!delivered_live || delivered_position == 6'(FRAME_CYCLES - 1) || live && position == delivered_position + 6'd1);
    assert (!live || position == '0 || delivered_live && delivered_position == position - 6'd1);
    assert (u_partition.element_valid == delivered_valid);
    assert (u_partition.element_first == delivered_first);
    assert (u_partition.frame_active == delivered_live);
    assert (!delivered_live || u_partition.frame_cycle == delivered_position);
  end

  // SLOT PIPELINES
  // The phase read of slot cycle 1 brings the snapshot commit to cycle 7,
  // and the last weight read the complete sample to cycle 3 of the next slot.
  always_comb begin
    assert (!u_partition.u_nco.phase_token[0] || running && cycle_count == 4'd2);
    assert (!u_partition.u_nco.phase_token[1] || running && cycle_count == 4'd3);
    assert (!u_partition.u_nco.phase_token[2] || running && cycle_count == 4'd4);
    assert (!u_partition.phase_ready || running && cycle_count == 4'd5);
    assert (!u_partition.record_valid || running && cycle_count == 4'd6);
    assert (!u_partition.u_snapshot.gen_split.record_late || running && cycle_count == 4'd7);

    assert (!u_partition.u_lanes.token_last[0] || running && cycle_count == 4'd8);
    assert (!u_partition.u_lanes.token_last[1] || running && cycle_count == 4'd9);
    assert (!u_partition.u_lanes.token_last[2] || cycle_count == 4'd0);
    assert (!u_partition.u_lanes.token_last[3] || cycle_count <= 4'd1);
    assert (!u_partition.u_lanes.token_last[4] || cycle_count <= 4'd2);
    assert (!u_partition.sample_valid || cycle_count <= 4'd3);

    // a weight word is read at slot cycle 8 or while frames are stopped
    assert (!u_partition.u_writer.token[0] || !running || cycle_count == 4'd9);
    assert (!u_partition.u_writer.token[0] || u_partition.writer_busy);
  end

  // DUMPS OF THE USER
  // Every dump of the user has first passed its snapshot commit.
  logic committed;                                            // the user's snapshot was taken since the reset

  always_ff @(posedge u_partition.u_snapshot.snapshot_clock[USER] or negedge u_partition.reset_n) begin
    if (!u_partition.reset_n) begin
      committed <= 1'b0;
    end else begin
      committed <= 1'b1;
    end
  end

  always_comb begin
    assert (!(u_partition.record_dump && u_partition.record_user == 3'(USER) && !u_partition.record_valid
              && !u_partition.u_snapshot.gen_split.record_late) || committed);
    assert (!(u_partition.u_correlators.correlate_dump && u_partition.u_correlators.correlate_user == 3'(USER)) || committed);
    assert (!(u_partition.dump_ready && u_partition.dump_user == 3'(USER)) || committed);
    assert (!(u_partition.u_dump.shift_valid && !u_partition.u_dump.shift_second && u_partition.dump_user == 3'(USER)) || committed);
    assert (u_partition.answer_beat[63:61] != DUMP_KIND_FIRST);
    assert (!(dump_valid && dump_data[63:61] == DUMP_KIND_FIRST && dump_data[60:58] == 3'(USER)) || committed);
    assert (!dumped || committed);
    assert (!(u_partition.update_valid && u_partition.update_data[63:61] == UPDATE_KIND_WEIGHT_STEP
              && u_partition.update_data[60:58] == 3'(USER)) || dumped);
    assert (!u_partition.u_writer.pending[USER] || committed);
    assert (!(u_partition.writer_busy && u_partition.u_writer.user == 2'(USER)) || committed);
  end

  // SNAPSHOTS
  // The changed gate takes the user's snapshot at the falling edge before
  // the partition's own takes it, from the same signs. In between, the copy
  // holds the value that the partition is about to take.
  logic gate_open;                                            // the partition's gate of the user passes the next rising edge

  assign gate_open = u_partition.u_snapshot.gen_user[USER].u_snapshot_gate.enable;

  always_comb begin
    assert (u_snapshot_changed.signs == u_partition.u_snapshot.signs);
    assert (u_snapshot_changed.quadrant == u_partition.u_snapshot.quadrant);
    assert (u_snapshot_changed.gen_split.record_late == u_partition.u_snapshot.gen_split.record_late);
    for (int u = 0; u < U; u++) begin
      if (u != USER) begin
        assert (snapshot_changed[u] == u_partition.snapshot[u]);
      end
    end
    assert (clk || !gate_open || snapshot_changed[USER] == u_partition.u_snapshot.derotated);
    assert (!committed || !clk && gate_open || snapshot_changed[USER] == u_partition.snapshot[USER]);
  end

  // WRITERS
  always_comb begin
    assert (u_writer_changed.pending == u_partition.u_writer.pending);
    assert (u_writer_changed.pending_step == u_partition.u_writer.pending_step);
    assert (u_writer_changed.pending_error == u_partition.u_writer.pending_error);
    assert (u_writer_changed.user == u_partition.u_writer.user);
    assert (u_writer_changed.power == u_partition.u_writer.power);
    assert (u_writer_changed.power_negated == u_partition.u_writer.power_negated);
    assert (u_writer_changed.error == u_partition.u_writer.error);
    assert (u_writer_changed.first_row == u_partition.u_writer.first_row);
    assert (u_writer_changed.first_macro == u_partition.u_writer.first_macro);
    assert (u_writer_changed.read_group == u_partition.u_writer.read_group);
    assert (u_writer_changed.write_due == u_partition.u_writer.write_due);
    assert (u_writer_changed.write_group == u_partition.u_writer.write_group);
    assert (u_writer_changed.write_exists == u_partition.u_writer.write_exists);
    assert (u_writer_changed.token == u_partition.u_writer.token);
    assert (u_writer_changed.token_group == u_partition.u_writer.token_group);
    assert (u_writer_changed.token_exists == u_partition.u_writer.token_exists);
    assert (u_writer_changed.regressor == u_partition.u_writer.regressor);
    assert (u_writer_changed.addend == u_partition.u_writer.addend);
  end

  for (genvar m = 0; m < M; m++) begin : gen_word
    always_comb begin
      assert (u_writer_changed.gen_code[m].word == u_partition.u_writer.gen_code[m].word);
    end
  end

  // OUTPUTS
  always_comb begin
    assert (busy_changed == u_partition.writer_busy);
    assert (claim_changed == u_partition.writer_claim);
    assert (access_changed == u_partition.writer_access);
    assert (write_changed == u_partition.writer_write);
    assert (row_changed == u_partition.writer_row);
    assert (data_load_changed == u_partition.writer_data_load);
    assert (data_changed == u_partition.writer_data);
  end

endmodule
