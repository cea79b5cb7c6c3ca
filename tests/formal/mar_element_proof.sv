// Partition against copies of the readers of elem_valid that see its input register stuck at 1.
module mar_element_proof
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
  // Both sides start from zeros, and the partition is reset in the first
  // step. The macros are cut to free outputs, and update beats are free.
  // It runs in func mode.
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

  // CHANGED READERS
  // The changed input register holds 1, so copies of the sequencer, the
  // lanes and the snapshot take a constant and every other input from the
  // partition, and the copies of the lanes and snapshot take the copied
  // sequencer's slot timing. The register's second copy, which opens the
  // gates of the beat and sign registers, holds 1 here as well, as the one
  // register of release 1.2 did. A second pair of lanes and snapshot holds
  // only the first copy at 1, as a mutant of the 1.3 RTL does.
  logic                          frame_active_changed;
  logic [5:0]                    frame_cycle_changed;
  logic [3:0]                    slot_cycle_changed;
  logic [3:0]                    cycle_count_changed;
  logic                          slot_active_changed;
  logic                          context_load_changed;
  logic [2:0]                    context_user_changed;
  logic                          sample_valid_changed;
  logic signed [SAMPLE_BITS-1:0] sample_i_changed;
  logic signed [SAMPLE_BITS-1:0] sample_q_changed;
  logic [U-1:0][63:0]            snapshot_changed;

  mar_desp_sequencer u_sequencer_changed (
    .clk(clk),
    .reset_n(u_partition.reset_n),
    .element_valid(1'b1),
    .element_first(u_partition.element_first),
    .frame_active(frame_active_changed),
    .frame_cycle(frame_cycle_changed),
    .slot_cycle(slot_cycle_changed),
    .cycle_count(cycle_count_changed),
    .slot_active(slot_active_changed),
    .context_load(context_load_changed),
    .context_user(context_user_changed)
  );

  mar_desp_lanes u_lanes_changed (
    .clk(clk),
    .reset_n(u_partition.reset_n),
    .test_enable(u_partition.test_enable),
    .element_beat(u_partition.element_beat),
    .element_valid(1'b1),
    .element_valid_copy(1'b1),
    .slot_active(slot_active_changed),
    .slot_cycle(slot_cycle_changed),
    .slot_enable(u_partition.slot_enable),
    .slot_first_macro(u_partition.slot_first_macro),
    .weight_word(u_partition.weight_word),
    .sample_valid(sample_valid_changed),
    .sample_i(sample_i_changed),
    .sample_q(sample_q_changed)
  );

  mar_desp_snapshot u_snapshot_changed (
    .clk(clk),
    .reset_n(u_partition.reset_n),
    .test_enable(u_partition.test_enable),
    .element_beat(u_partition.element_beat),
    .element_valid(1'b1),
    .slot_cycle(slot_cycle_changed[2:0]),
    .element_valid_copy(1'b1),
    .element_first_copy(u_partition.element_first_copy),
    .cycle_count(cycle_count_changed),
    .phase_ready(u_partition.phase_ready),
    .phase(u_partition.carrier_angle[7:5]),
    .record_valid(u_partition.record_valid),
    .record_user(u_partition.record_user),
    .record_prompt(u_partition.record_prompt),
    .record_dump(u_partition.record_dump),
    .snapshot(snapshot_changed)
  );

  logic                          sample_valid_alone;
  logic signed [SAMPLE_BITS-1:0] sample_i_alone;
  logic signed [SAMPLE_BITS-1:0] sample_q_alone;
  logic [U-1:0][63:0]            snapshot_alone;

  mar_desp_lanes u_lanes_alone (
    .clk(clk),
    .reset_n(u_partition.reset_n),
    .test_enable(u_partition.test_enable),
    .element_beat(u_partition.element_beat),
    .element_valid(1'b1),
    .element_valid_copy(u_partition.element_valid_copy),
    .slot_active(slot_active_changed),
    .slot_cycle(slot_cycle_changed),
    .slot_enable(u_partition.slot_enable),
    .slot_first_macro(u_partition.slot_first_macro),
    .weight_word(u_partition.weight_word),
    .sample_valid(sample_valid_alone),
    .sample_i(sample_i_alone),
    .sample_q(sample_q_alone)
  );

  mar_desp_snapshot u_snapshot_alone (
    .clk(clk),
    .reset_n(u_partition.reset_n),
    .test_enable(u_partition.test_enable),
    .element_beat(u_partition.element_beat),
    .element_valid(1'b1),
    .slot_cycle(slot_cycle_changed[2:0]),
    .element_valid_copy(u_partition.element_valid_copy),
    .element_first_copy(u_partition.element_first_copy),
    .cycle_count(cycle_count_changed),
    .phase_ready(u_partition.phase_ready),
    .phase(u_partition.carrier_angle[7:5]),
    .record_valid(u_partition.record_valid),
    .record_user(u_partition.record_user),
    .record_prompt(u_partition.record_prompt),
    .record_dump(u_partition.record_dump),
    .snapshot(snapshot_alone)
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
    assert (!delivered_first || delivered_valid);
    assert (u_partition.element_valid == delivered_valid);
    assert (u_partition.element_first == delivered_first);
    assert (u_partition.element_valid_copy == delivered_valid);
    assert (u_partition.element_first_copy == delivered_first);
    assert (u_partition.frame_active == delivered_live);
    assert (!delivered_live || u_partition.frame_cycle == delivered_position);
    assert (!u_partition.frame_active || u_partition.element_valid == (u_partition.slot_active && !u_partition.slot_cycle[0] && u_partition.slot_cycle < 4'd8));
  end

  // SNAPSHOT COMMIT
  // The phase read of slot cycle 1 brings the snapshot commit to cycle 7.
  always_comb begin
    assert (!u_partition.u_nco.phase_token[0] || running && cycle_count == 4'd2);
    assert (!u_partition.u_nco.phase_token[1] || running && cycle_count == 4'd3);
    assert (!u_partition.u_nco.phase_token[2] || running && cycle_count == 4'd4);
    assert (!u_partition.phase_ready || running && cycle_count == 4'd5);
    assert (!u_partition.record_valid || running && cycle_count == 4'd6);
    assert (!u_partition.u_snapshot.gen_split.record_late || running && cycle_count == 4'd7);
  end

  // HELD BEATS
  // Between beats the broadcast register holds, so a beat register that
  // loads in every cycle has the last beat once one has come since the reset.
  logic aligned;                                              // a beat since the reset

  always_ff @(posedge clk or negedge u_partition.reset_n) begin
    if (!u_partition.reset_n) begin
      aligned <= 1'b0;
    end else if (u_partition.element_valid) begin
      aligned <= 1'b1;
    end
  end

  always_comb begin
    assert (!u_partition.reset_n || elem_valid || elem_beat == u_partition.element_beat);
    assert (!aligned || u_partition.element_valid || u_partition.element_beat == u_lanes_changed.beat);
    assert (!running || aligned);
    assert (u_partition.u_lanes.token == '0 || aligned);
  end

  // SEQUENCERS
  always_comb begin
    assert (u_sequencer_changed.running == running);
    assert (u_sequencer_changed.frame_count == frame_count);
    assert (u_sequencer_changed.slot_count == slot_count);
    assert (u_sequencer_changed.cycle_count == cycle_count);
  end

  // LANES
  // Past lane_element both copies do the same arithmetic on equal registers
  // and the shared weight words. The solver does not show two multipliers
  // equal in useful time, so the comparison ends at lane_element.
  always_comb begin
    assert (u_lanes_changed.token == u_partition.u_lanes.token);
    assert (u_lanes_changed.token_first == u_partition.u_lanes.token_first);
    assert (u_lanes_changed.token_last == u_partition.u_lanes.token_last);
    assert (!aligned || u_lanes_changed.beat == u_partition.u_lanes.beat);
    assert (u_lanes_changed.gen_split.token_odd == u_partition.u_lanes.gen_split.token_odd);
    assert (u_lanes_changed.lane_staged == u_partition.u_lanes.lane_staged);
    assert (u_lanes_changed.lane_element == u_partition.u_lanes.lane_element);
  end

  // SNAPSHOTS
  // Stuck at 1, the sign register of beat 0 also takes the held beat 3 at
  // slot cycles 8 and 9 and between frames. The beat of cycle 0 puts it right
  // again before the commit at cycle 7.
  always_comb begin
    assert (u_snapshot_changed.signs[63:16] == u_partition.u_snapshot.signs[63:16]);
    assert (!(running && cycle_count >= 4'd1 && cycle_count <= 4'd8) || u_snapshot_changed.signs[15:0] == u_partition.u_snapshot.signs[15:0]);
    assert (u_snapshot_changed.quadrant == u_partition.u_snapshot.quadrant);
    assert (u_snapshot_changed.gen_split.record_late == u_partition.u_snapshot.gen_split.record_late);
  end

  // FIRST COPY ALONE
  // The beat and sign gates open only with the second copy, so these
  // registers load as the partition's do.
  always_comb begin
    assert (u_lanes_alone.token == u_partition.u_lanes.token);
    assert (u_lanes_alone.token_first == u_partition.u_lanes.token_first);
    assert (u_lanes_alone.token_last == u_partition.u_lanes.token_last);
    assert (u_lanes_alone.beat == u_partition.u_lanes.beat);
    assert (u_lanes_alone.gen_split.token_odd == u_partition.u_lanes.gen_split.token_odd);
    assert (u_lanes_alone.lane_staged == u_partition.u_lanes.lane_staged);
    assert (u_lanes_alone.lane_element == u_partition.u_lanes.lane_element);
    assert (u_snapshot_alone.signs == u_partition.u_snapshot.signs);
    assert (u_snapshot_alone.quadrant == u_partition.u_snapshot.quadrant);
    assert (u_snapshot_alone.gen_split.record_late == u_partition.u_snapshot.gen_split.record_late);
  end

  // OUTPUTS
  always_comb begin
    assert (frame_active_changed == u_partition.frame_active);
    assert (frame_cycle_changed == u_partition.frame_cycle);
    assert (slot_cycle_changed == u_partition.slot_cycle);
    assert (cycle_count_changed == u_partition.cycle_count);
    assert (slot_active_changed == u_partition.slot_active);
    assert (context_load_changed == u_partition.context_load);
    assert (context_user_changed == u_partition.context_user);
    assert (sample_valid_changed == u_partition.sample_valid);
    assert (snapshot_changed == u_partition.snapshot);
    assert (sample_valid_alone == u_partition.sample_valid);
    assert (snapshot_alone == u_partition.snapshot);
  end

endmodule
