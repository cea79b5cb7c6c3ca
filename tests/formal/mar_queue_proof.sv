// Dump queue against a copy whose entry 0 also takes a second beat that is not due.
module mar_queue_proof
  import mar_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] beat_next,
  input  logic        valid_next,
  input  logic        take_next
);

  localparam int AGE_BITS = $clog2(3 * PARTITIONS * USERS_PER_PARTITION + 1);

  // INPUTS
  // Both queues start from zeros, their reset state, and are not reset
  // again. Inputs come from registers, as from the port cluster.
  logic [63:0] dump_beat;
  logic        dump_beat_valid;
  logic        take;
  logic        first_before;                // the beat of the last cycle was a first beat

  always_ff @(posedge clk) begin
    dump_beat <= beat_next;
    dump_beat_valid <= valid_next;
    take <= take_next;
    first_before <= dump_beat_valid && dump_beat[63:61] == DUMP_KIND_FIRST;
  end

  // A partition sends the second beat of a dump in the cycle after the
  // first, and at no other time.
  always_comb begin
    assume ((dump_beat_valid && dump_beat[63:61] == DUMP_KIND_SECOND) == first_before);
  end

  // DESIGNS
  logic                arrival [2];
  logic [50:0]         arrival_fields [2];
  logic                occupied [2];
  logic [50:0]         head_fields [2];
  logic [AGE_BITS-1:0] head_age [2];
  logic [47:0]         second_fields [2];

  mar_bank_queue u_original (
    .clk(clk),
    .rst_n(1'b1),
    .test_enable(1'b0),
    .dump_beat(dump_beat),
    .dump_beat_valid(dump_beat_valid),
    .take(take),
    .arrival(arrival[0]),
    .arrival_fields(arrival_fields[0]),
    .occupied(occupied[0]),
    .head_fields(head_fields[0]),
    .head_age(head_age[0]),
    .second_fields(second_fields[0])
  );

  mar_bank_queue_changed u_changed (
    .clk(clk),
    .rst_n(1'b1),
    .test_enable(1'b0),
    .dump_beat(dump_beat),
    .dump_beat_valid(dump_beat_valid),
    .take(take),
    .arrival(arrival[1]),
    .arrival_fields(arrival_fields[1]),
    .occupied(occupied[1]),
    .head_fields(head_fields[1]),
    .head_age(head_age[1]),
    .second_fields(second_fields[1])
  );

  // The loop takes a dump only when one arrives or waits.
  always_comb begin
    assume (!take || arrival[0] || occupied[0]);
  end

  // STATE
  // The two queues agree in every register but the second fields of
  // entry 0, which may differ only while entry 0 holds no dump whose
  // second beat is in.
  localparam int DEPTH = USERS_PER_PARTITION;

  logic [1:0] entry_offset;
  logic       entry_live;

  assign entry_offset = 2'(DEPTH) - u_original.read_pointer;
  assign entry_live = u_original.count > 3'(entry_offset)
                      && !(u_original.second_due && u_original.second_target == '0);

  always_comb begin
    assert (u_original.read_pointer == u_changed.read_pointer);
    assert (u_original.write_pointer == u_changed.write_pointer);
    assert (u_original.count == u_changed.count);
    assert (u_original.second_target == u_changed.second_target);
    assert (u_original.second_due == u_changed.second_due);
    assert (u_original.taken_slot == u_changed.taken_slot);
    assert (u_original.taken_bypass == u_changed.taken_bypass);
    assert (u_original.stamp_count == u_changed.stamp_count);
    for (int k = 0; k < DEPTH; k++) begin
      assert (u_original.first_store[k] == u_changed.first_store[k]);
      assert (u_original.stamp_store[k] == u_changed.stamp_store[k]);
    end
    for (int k = 1; k < DEPTH; k++) begin
      assert (u_original.second_store[k] == u_changed.second_store[k]);
    end
    assert (!(entry_live || u_original.taken_slot[0]) || u_original.second_store[0] == u_changed.second_store[0]);

    // a second beat that is not due follows a dump taken from an empty queue
    assert (!(first_before && !u_original.second_due) || !u_original.occupied);
    assert (u_original.taken_bypass == (first_before && !u_original.second_due));
    assert (!u_original.taken_bypass || !u_original.occupied);
    assert (u_original.occupied == (u_original.count != '0));
    assert (u_original.count <= 3'(DEPTH));
    assert (u_original.write_pointer == u_original.read_pointer + 2'(u_original.count));
    assert (!u_original.second_due || u_original.count != '0 && u_original.second_target == u_original.write_pointer - 2'd1);
    assert (!u_original.second_due || first_before);
  end

  // A partition sends at most one dump a slot, so its queue never overflows.
  always_comb begin
    assume (!(u_original.push && !u_original.pop && u_original.count == 3'(DEPTH)));
  end

  // OUTPUTS
  always_comb begin
    assert (arrival[0] == arrival[1]);
    assert (arrival_fields[0] == arrival_fields[1]);
    assert (occupied[0] == occupied[1]);
    assert (head_fields[0] == head_fields[1]);
    assert (head_age[0] == head_age[1]);
    assert (second_fields[0] == second_fields[1]);
  end

endmodule
