  // WORKLOAD
  // Every user of the workload case, symbol by symbol. All users start
  // together with equal dump lengths, so the four partitions contend for
  // the loop in the same slot throughout.
  task automatic test_workload();
    logic [31:0] status;
    int tracked;
    real cycles_per_sample;
    longint span;
    run_whole_case("workload", 90);
    status = status_near_end;

    tracked = 0;
    for (int user = 0; user < USERS; user++)
      if (received_count[user] > 0 && last_symbol[user][LOCK_BIT])
        tracked++;
    span = last_beat_cycle - first_beat_cycle;
    cycles_per_sample = real'(span) / real'(case_frames - 1);
    note($sformatf("%0d samples taken in %0d cycles with STATUS %08h near the end, %0d symbols",
                   case_frames, span, status, received_symbols.size()));
    if (status == RUNNING && received_total() == case_symbols)
      $display("FIGURE cycles_per_sample %0.2f", cycles_per_sample);
    else
      error("no throughput figure, since the run saw a front-end fault or missed symbols");
    $display("FIGURE users_tracked %0d", tracked);
  endtask

  // ADAPTATION
  // The adapt case states, for each adapted user, the prompt power with
  // steering weights (the optimum, in 16-bit dump units) and the dump by
  // which five consecutive dumps reach 0.8 of it.
  localparam int ADAPTED = 4;
  localparam int ADAPTED_USER [ADAPTED] = '{0, 1, 2, 5};
  localparam real ADAPTED_OPTIMUM [ADAPTED] = '{5.74e8, 5.72e8, 5.76e8, 4.61e8};
  localparam int ADAPTED_DUMP [ADAPTED] = '{24, 25, 21, 15};

  task automatic test_adapt();
    run_whole_case("adapt", 95);
    for (int index = 0; index < ADAPTED; index++)
      check_power_rise(ADAPTED_USER[index], ADAPTED_OPTIMUM[index], ADAPTED_DUMP[index]);
  endtask

  // Prompt power of one user from its own symbols, each part scaled back
  // to 16 bits.
  task automatic check_power_rise(input int user, input real optimum, input int stated_dump);
    real power [$];
    real start;
    real finish;
    int reached;
    for (int index = 0; index < received_symbols.size(); index++)
      if (int'(received_symbols[index][28:24]) == user) begin
        real part_i;
        real part_q;
        part_i = 16.0 * real'($signed(received_symbols[index][23:12]));
        part_q = 16.0 * real'($signed(received_symbols[index][11:0]));
        power.push_back(part_i * part_i + part_q * part_q);
      end
    if (power.size() < 20) begin
      error($sformatf("user %0d: %0d symbols, too few to judge adaptation", user, power.size()));
      return;
    end
    start = 0.0;
    finish = 0.0;
    for (int index = 0; index < 5; index++)
      start += power[index] / 5.0;
    for (int index = power.size() - 10; index < power.size(); index++)
      finish += power[index] / 10.0;
    reached = -1;
    for (int index = 4; index < power.size() && reached < 0; index++)
      if ((power[index - 4] + power[index - 3] + power[index - 2] + power[index - 1] + power[index]) / 5.0 >= 0.8 * optimum)
        reached = index;
    note($sformatf("user %0d: prompt power %0.2f of the optimum over the first 5 dumps, %0.2f over the last 10, 0.8 reached at dump %0d",
                   user, start / optimum, finish / optimum, reached));
    if (start > 0.6 * optimum || finish < 0.85 * optimum || reached < 0 || reached > stated_dump)
      error($sformatf("user %0d: prompt power does not rise to 0.8 of the optimum by dump %0d as the adapt case states (design review DR-2)",
                      user, stated_dump));
  endtask

  // NCO AND CODE CORNERS
  task automatic test_corners();
    run_whole_case("corners", 90);
  endtask

  // SATURATION
  task automatic test_saturation();
    int saturated;
    run_whole_case("saturation", 85);
    saturated = 0;
    for (int index = 0; index < case_symbols; index++)
      if (symbol_memory[index][23:12] inside {12'h7FF, 12'h800} || symbol_memory[index][11:0] inside {12'h7FF, 12'h800})
        saturated++;
    note($sformatf("%0d of %0d symbols of the case are at a 12-bit limit", saturated, case_symbols));
    if (saturated == 0)
      error("the saturation case holds no symbol at a 12-bit limit (design review DR-4)");

    // Dump values a few units inside the limits show only in the loop
    // state, so they have a case of their own with tracked users.
    core_reset_pulse(120.0);
    repeat (20)
      @(posedge clk);
    run_whole_case("dump_limits", 85);
    test_dump_limits_and_step();
  endtask

  // WEIGHT RACE
  // Register writes to the weights while the weight writer steps them. The
  // initial weights are multiples of 16 and the step is 16, so a written
  // value keeps its low four bits through every later step. A write that a
  // writer's read-modify-write overtook shows the low bits of the old value.
  localparam int RACE_SET = 2;
  localparam int RACE_FRAMES = 240;
  localparam logic [USERS-1:0] RACE_USERS = 16'hF00F;

  function automatic int signed_part(input logic [11:0] part);
    return int'($signed(part));
  endfunction

  function automatic bit weight_format_ok(input logic [31:0] value);
    return value[31:28] == {4{value[27]}} && value[15:12] == {4{value[11]}};
  endfunction

  task automatic test_weight_race();
    int known_i [USERS][ELEMENTS];
    int known_q [USERS][ELEMENTS];
    int residue_i [USERS][ELEMENTS];
    int residue_q [USERS][ELEMENTS];
    int writes;
    int stepped;
    int changed;
    logic [31:0] value;

    reg_write(ADDRESS_WEIGHT_SET, RACE_SET);
    for (int user = 0; user < USERS; user++)
      if (RACE_USERS[user])
        for (int element = 0; element < ELEMENTS; element++) begin
          known_i[user][element] = 16 * (((user * 7 + element * 13) % 41) - 20);
          known_q[user][element] = 16 * (((user * 11 + element * 5) % 37) - 18);
          residue_i[user][element] = 0;
          residue_q[user][element] = 0;
          reg_write(weight_address(user, element), weight_word(known_i[user][element], known_q[user][element]));
        end
    own_setup(RACE_USERS, 32'h1FFF_FFFF, 32'h0010_0000, 32'd0, 32'd100, 32'd4);
    own_enable(RACE_USERS, config_word(1'b1, 1'b1, RACE_SET, 6, 16));

    clear_received();
    check_mode = CHECK_LOG;
    symbols_allowed = 1'b1;
    ready_percent = 100;
    frames_sent = 0;
    reg_write(ADDRESS_CONTROL, 32'h1);
    fork
      begin
        for (int frame = 0; frame < RACE_FRAMES; frame++)
          send_period(random_sample(), PATTERN_NORMAL);
        stop_run();
      end
    join_none

    writes = 0;
    stepped = 0;
    while (frames_sent < RACE_FRAMES - 24) begin
      int user;
      int element;
      int write_i;
      int write_q;
      int read_i;
      int read_q;
      do
        user = $urandom_range(USERS - 1);
      while (!RACE_USERS[user]);
      element = $urandom_range(ELEMENTS - 1);
      write_i = 16 * ($urandom_range(80) - 40) + 1 + writes % 15;
      write_q = 16 * ($urandom_range(80) - 40) + 1 + (writes * 7) % 15;
      reg_write(weight_address(user, element), {4'hA, 12'(write_i), 4'h5, 12'(write_q)});
      reg_read(weight_address(user, element), value);
      read_i = signed_part(value[27:16]);
      read_q = signed_part(value[11:0]);
      if (!weight_format_ok(value))
        error($sformatf("weight read %08h does not sign-extend its parts (interface: register map)", value));
      if (!((read_i - write_i) inside {-16, 0, 16}) || !((read_q - write_q) inside {-16, 0, 16}))
        error($sformatf("user %0d weight %0d: wrote (%0d, %0d), read back (%0d, %0d), more than one step of 16 apart or the write lost (interface: where requests meet, weights)",
                        user, element, write_i, write_q, read_i, read_q));
      if (read_i != write_i || read_q != write_q)
        stepped++;
      known_i[user][element] = read_i;
      known_q[user][element] = read_q;
      residue_i[user][element] = write_i & 15;
      residue_q[user][element] = write_q & 15;
      writes++;
      #(real'($urandom_range(300)));
    end

    // adaptation off and the last updates finished before the frames stop,
    // because a weight access waits for an update in progress
    own_enable(RACE_USERS, config_word(1'b1, 1'b0, RACE_SET, 6, 16));
    wait (frames_sent >= RACE_FRAMES);
    repeat (400)
      @(posedge clk);

    changed = 0;
    for (int user = 0; user < USERS; user++)
      if (RACE_USERS[user])
        for (int element = 0; element < ELEMENTS; element++) begin
          int read_i;
          int read_q;
          reg_read(weight_address(user, element), value);
          read_i = signed_part(value[27:16]);
          read_q = signed_part(value[11:0]);
          if (!weight_format_ok(value))
            error($sformatf("weight read %08h does not sign-extend its parts (interface: register map)", value));
          if ((read_i & 15) != residue_i[user][element] || (read_q & 15) != residue_q[user][element])
            error($sformatf("user %0d weight %0d: final (%0d, %0d) lost the low bits %0d, %0d of the last register write (interface: where requests meet, weights)",
                            user, element, read_i, read_q, residue_i[user][element], residue_q[user][element]));
          if (read_i != known_i[user][element] || read_q != known_q[user][element])
            changed++;
        end
    note($sformatf("%0d racing writes, %0d stepped between write and read-back, %0d words stepped after their last access",
                   writes, stepped, changed));
    if (changed == 0 && stepped == 0)
      error("no weight was stepped during the run (design: weight writer)");
    for (int user = 0; user < USERS; user++)
      if (RACE_USERS[user] && received_count[user] < 8)
        error($sformatf("user %0d: %0d symbols in %0d frames (design: dump)", user, received_count[user], RACE_FRAMES));
      else if (!RACE_USERS[user] && received_count[user] != 0)
        error($sformatf("user %0d is disabled and sent %0d symbols (interface: user registers)", user, received_count[user]));
    rate_register_meet();
  endtask

  // CORE RESET
  real core_release_time = 0.0;

  task automatic core_reset_pulse(input real length);
    rst_n = 1'b0;
    symbols_allowed = 1'b0;
    front_end_stop = 1'b1;
    #(length);
    rst_n = 1'b1;
    core_release_time = $realtime;
  endtask

  task automatic random_delay_frames(input int frames);
    #(real'($urandom_range(frames * 40)) * period_ns + real'($urandom_range(40000)) / 1000.0);
  endtask

  task automatic test_core_reset();
    int dump_frames;
    logic [31:0] reference;
    real raised;

    // reset A at a random moment of the workload, with a read in flight
    start_case("workload", 80);
    dump_frames = frames_per_dump();
    fork
      drive_case(0, case_frames);
    join_none
    poller_on = 1'b1;
    fork
      poller();
    join_none
    wait (frames_sent >= dump_frames + 2);
    random_delay_frames(dump_frames);
    poller_on = 1'b0;
    fork
      core_reset_pulse(120.0);
    join_none
    wait (!poller_active);
    reference = '0;
    if (!rst_n) begin
      raised = $realtime;
      reg_write(ADDRESS_REFERENCE, 32'h0000_1357);
      reference = 32'h0000_1357;
      if (last_ack_time < core_release_time || core_release_time < raised)
        error("a write requested during core reset was acknowledged before the reset ended (design: resets)");
    end
    wait (rst_n);
    reg_check(ADDRESS_ID, ID_VALUE, "design: resets, access in the first cycle after the core reset");
    reg_check(ADDRESS_REFERENCE, reference, "design: resets, a pending write is applied after the reset");
    check_core_cleared(ADDRESS_REFERENCE);
    note($sformatf("reset A at frame %0d with %0d background reads, %0d symbols before it", frames_sent, poller_reads,
                   received_symbols.size()));
    repeat (200)
      @(posedge clk);

    // the workload again from its start, and reset B while it runs
    start_case("workload", 80);
    fork
      drive_case(0, case_frames);
    join_none
    wait (frames_sent >= dump_frames + 4);
    check_prefix_coverage(1);
    random_delay_frames(dump_frames);
    fork
      core_reset_pulse(120.0);
    join_none
    #(10.0 + real'($urandom_range(50000)) / 1000.0);
    raised = $realtime;
    reg_write(ADDRESS_REFERENCE, 32'h0000_2468);
    if (last_ack_time < core_release_time || core_release_time < raised)
      error("a write requested during core reset was acknowledged before the reset ended (design: resets)");
    reg_check(ADDRESS_REFERENCE, 32'h0000_2468, "design: resets, a pending write is applied after the reset");
    check_core_cleared(ADDRESS_REFERENCE);
    note($sformatf("reset B at frame %0d, %0d symbols of the rerun checked", frames_sent, received_symbols.size()));

    // reset C with the port idle, and an access in its first cycle after
    #(real'($urandom_range(40000)) / 1000.0);
    core_reset_pulse(120.0);
    reg_check(ADDRESS_ID, ID_VALUE, "design: resets, access in the first cycle after the core reset");
    reg_check(ADDRESS_REFERENCE, '0, "design: resets, a core reset clears every register");
    reg_write(ADDRESS_LOOP_GAINS, 32'h0A0B_0C0D);
    reg_check(ADDRESS_LOOP_GAINS, 32'h0A0B_0C0D, "interface: register map");
    repeat (100)
      @(posedge clk);
    core_release_edge();
  endtask

  // REGISTER PORT RESET
  bit sweep_hold = 1'b0;
  bit sweep_done = 1'b0;
  int sweep_resets = 0;

  function automatic logic [31:0] weight_read_value(input int weight_i, input int weight_q);
    return {16'(weight_i), 16'(weight_q)};
  endfunction

  // A register port reset at a given offset of a transfer, and the next
  // read in the first cycle after it.
  task automatic port_reset_at(input bit write, input logic [11:0] address, input logic [31:0] data,
                               input logic [31:0] expected, input logic [31:0] old_value,
                               input logic [11:0] next_address, input logic [31:0] next_expected, input int offset_cycles);
    logic [31:0] value;
    logic [31:0] next_value;
    bit done;
    bit next_done;
    real offset;
    port_acquire();
    @(posedge reg_clk);
    offset = 40.0 * offset_cycles + real'($urandom_range(39000)) / 1000.0;
    fork
      transfer(write, address, data, value, done);
      begin
        #(offset);
        reg_rst_n = 1'b0;
        #(160.0);
        reg_rst_n = 1'b1;
      end
    join
    sweep_resets++;
    transfer(1'b0, next_address, '0, next_value, next_done);
    if (!next_done || next_value !== next_expected)
      error($sformatf("read of %03h in the first cycle after a register port reset at %0.1f ns into an access of %03h: expected %08h, seen %08h (design: resets, the next read returns its own data)",
                      next_address, offset - 20.0, address, next_expected, next_value));
    if (done && !write && value !== expected)
      error($sformatf("read of %03h completed before a register port reset: expected %08h, seen %08h", address, expected, value));
    transfer(1'b0, address, '0, value, done);
    if (write && value !== expected && value !== old_value)
      error($sformatf("%03h after a register port reset cut its write: expected %08h or %08h, seen %08h (design: resets)",
                      address, old_value, expected, value));
    if (!write && value !== expected)
      error($sformatf("read of %03h after a register port reset: expected %08h, seen %08h", address, expected, value));
    if (write && value !== old_value)
      transfer(1'b1, address, old_value, value, done);
    port_release();
  endtask

  task automatic port_reset_sweep();
    logic [11:0] address [5];
    logic [31:0] data [5];
    logic [31:0] expected [5];
    logic [31:0] old_value [5];
    logic [11:0] next_address [5];
    logic [31:0] next_expected [5];
    bit write [5];
    logic [31:0] value;

    reg_write(ADDRESS_WEIGHT_SET, 32'd7);
    reg_write(weight_address(5, 3), weight_word(-1234, 567));
    reg_write(weight_address(10, 30), weight_word(800, -2048));

    address[0] = ADDRESS_LOOP_GAINS;
    expected[0] = shadow_value(ADDRESS_LOOP_GAINS);
    next_address[0] = user_address(6, CONFIG);
    address[1] = user_address(9, CODE_SEED);
    expected[1] = shadow_value(user_address(9, CODE_SEED));
    next_address[1] = ADDRESS_ID;
    address[2] = weight_address(5, 3);
    expected[2] = weight_read_value(-1234, 567);
    next_address[2] = ADDRESS_REFERENCE;
    address[3] = weight_address(10, 30);
    data[3] = weight_word(-5, 2047);
    expected[3] = weight_read_value(-5, 2047);
    old_value[3] = weight_read_value(800, -2048);
    next_address[3] = ADDRESS_ID;
    address[4] = ADDRESS_WEIGHT_SET;
    data[4] = 32'd7;
    expected[4] = 32'd7;
    old_value[4] = 32'd7;
    next_address[4] = ADDRESS_LOCK_THRESHOLD;
    for (int kind = 0; kind < 5; kind++) begin
      write[kind] = (kind >= 3);
      if (!write[kind]) begin
        data[kind] = '0;
        old_value[kind] = expected[kind];
      end
      next_expected[kind] = (next_address[kind] == ADDRESS_ID) ? ID_VALUE : shadow_value(next_address[kind]);
    end

    for (int kind = 0; kind < 5; kind++) begin
      int length;
      bit done;
      port_acquire();
      transfer(write[kind], address[kind], write[kind] ? old_value[kind] : data[kind], value, done);
      length = last_transfer_cycles;
      port_release();
      note($sformatf("register port reset sweep over %0d cycles of an access to %03h", length + 2, address[kind]));
      for (int offset = 0; offset <= length + 1; offset++) begin
        while (sweep_hold)
          @(negedge reg_clk);
        port_reset_at(write[kind], address[kind], data[kind], expected[kind], old_value[kind],
                      next_address[kind], next_expected[kind], offset);
      end
    end
    sweep_done = 1'b1;
  endtask

  task automatic test_port_reset();
    int dump_frames;
    int frames;
    bit driver_done;
    start_case("workload", 85);
    dump_frames = frames_per_dump();
    frames = (case_frames < 14 * dump_frames) ? case_frames : 14 * dump_frames;
    driver_done = 1'b0;
    fork
      begin
        drive_case(0, frames);
        stop_run();
        driver_done = 1'b1;
      end
    join_none
    sweep_done = 1'b0;
    fork
      port_reset_sweep();
    join_none
    wait (frames_sent >= frames - 16);
    sweep_hold = 1'b1;
    wait (driver_done);
    finish_symbols(1'b0);
    check_prefix_coverage(frames / dump_frames - 2);
    note($sformatf("%0d register port resets during %0d frames of traffic, %0d symbols checked", sweep_resets, frames,
                   received_symbols.size()));
    sweep_hold = 1'b0;
    wait (sweep_done);
    reg_check(ADDRESS_WEIGHT_SET, 32'd7, "interface: register map");
    reg_write(ADDRESS_WEIGHT_SET, shadow_value(ADDRESS_WEIGHT_SET));
    note($sformatf("%0d register port resets in all", sweep_resets));
  endtask

  // BOTH RESETS
  task automatic both_reset_pulse();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    symbols_allowed = 1'b0;
    front_end_stop = 1'b1;
    #(120.0);
    rst_n = 1'b1;
    core_release_time = $realtime;
    #(40.0);
    reg_rst_n = 1'b1;
  endtask

  task automatic test_both_resets();
    int dump_frames;
    logic [31:0] value;
    bit done;
    real offset;

    // both resets at a random moment of the workload, with a read in flight
    start_case("workload", 80);
    dump_frames = frames_per_dump();
    fork
      drive_case(0, case_frames);
    join_none
    poller_on = 1'b1;
    fork
      poller();
    join_none
    wait (frames_sent >= dump_frames + 2);
    random_delay_frames(dump_frames);
    poller_on = 1'b0;
    fork
      both_reset_pulse();
    join_none
    #1.0;
    wait (!poller_active);
    wait (reg_rst_n);
    reg_check(ADDRESS_ID, ID_VALUE, "design: resets, access in the first cycle after both resets");
    check_core_cleared(12'hFFF);
    repeat (200)
      @(posedge clk);

    // the workload again, checked, then both resets during a partition read
    run_case_prefix("workload", 2 * dump_frames + 8, 80);
    check_prefix_coverage(1);
    port_acquire();
    @(posedge reg_clk);
    offset = real'($urandom_range(600000)) / 1000.0;
    fork
      transfer(1'b0, user_address(9, CODE_SEED), '0, value, done);
      begin
        #(offset);
        both_reset_pulse();
      end
    join
    port_release();
    if (done && value !== shadow_value(user_address(9, CODE_SEED)) && value !== '0)
      error($sformatf("read of %03h completed around both resets: expected %08h or zero, seen %08h",
                      user_address(9, CODE_SEED), shadow_value(user_address(9, CODE_SEED)), value));
    reg_check(ADDRESS_ID, ID_VALUE, "design: resets, access in the first cycle after both resets");
    reg_check(user_address(9, CODE_SEED), '0, "design: resets, a core reset clears every register");
    reg_check(ADDRESS_LOOP_GAINS, '0, "design: resets, a core reset clears every register");
  endtask

  // SYMBOL BUFFER OVERFLOW
  localparam logic [11:0] OTHER_TOP_ADDRESS [8] = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_REFERENCE, ADDRESS_WEIGHT_SET,
                                                    ADDRESS_SYMBOL_LEVEL, 12'h00B, 12'h01A, 12'h20A};

  // the value each of them already holds, or one that is ignored
  function automatic logic [31:0] other_top_data(input logic [11:0] address);
    if (address == ADDRESS_STATUS)
      return '0;
    if (address == ADDRESS_REFERENCE || address == ADDRESS_WEIGHT_SET)
      return shadow_value(address);
    return '1;
  endfunction

  // The decoder holds sym_ready low while the workload runs, so the buffer
  // keeps the first 256 symbols and drops the rest. Once it drains, the
  // next symbol kept is the one after the dropped ones.
  task automatic test_symbol_overflow();
    int dump_frames;
    int full_frames;
    int frames;
    bit driver_done;
    logic [31:0] value;
    logic [31:0] dropped;
    int count;

    start_case("workload", 0);
    check_mode = CHECK_LOG;
    dump_frames = frames_per_dump();
    full_frames = 19 * dump_frames;
    frames = full_frames + 3 * dump_frames;
    if (frames > case_frames)
      fatal("the workload case is too short for the overflow run");
    driver_done = 1'b0;
    fork
      begin
        drive_case(0, frames);
        stop_run();
        driver_done = 1'b1;
      end
    join_none

    wait (frames_sent >= full_frames);
    reg_check(ADDRESS_SYMBOL_LEVEL, 32'd256, "interface: register map, SYMBOL_LEVEL of a full buffer");
    reg_check(ADDRESS_STATUS, RUNNING | SYMBOL_OVERFLOW, "design: tracking loop, STATUS.SYMBOL_OVERFLOW");
    reg_read(ADDRESS_SYMBOLS_DROPPED, value);
    if (value == 0)
      error("SYMBOLS_DROPPED is zero with the buffer full for many dumps (design: tracking loop)");

    // writes to other top addresses leave the count rising
    for (int index = 0; index < 8; index++) begin
      logic [31:0] after;
      reg_write(OTHER_TOP_ADDRESS[index], other_top_data(OTHER_TOP_ADDRESS[index]));
      reg_read(ADDRESS_SYMBOLS_DROPPED, after);
      if (after < value)
        error($sformatf("SYMBOLS_DROPPED fell from %0d to %0d after a write to %03h (interface: register map, only a write to SYMBOLS_DROPPED clears it)",
                        value, after, OTHER_TOP_ADDRESS[index]));
      value = after;
    end
    if (received_symbols.size() != 0)
      error("symbols taken while sym_ready was low");
    ready_percent = 70;

    wait (frames_sent >= full_frames + 20);
    reg_read(ADDRESS_SYMBOLS_DROPPED, dropped);
    reg_write(ADDRESS_STATUS, SYMBOL_OVERFLOW);
    reg_check(ADDRESS_STATUS, RUNNING, "interface: STATUS is write-one-to-clear");
    reg_write(ADDRESS_SYMBOLS_DROPPED, 32'hFFFF_FFFF);
    reg_check(ADDRESS_SYMBOLS_DROPPED, '0, "interface: a write clears SYMBOLS_DROPPED");
    wait (driver_done);
    finish_symbols(1'b0);

    count = received_symbols.size();
    note($sformatf("%0d symbols dropped while full, %0d taken in all", dropped, count));
    if (count < BUFFER_DEPTH + 16)
      error($sformatf("%0d symbols taken, expected the 256 kept and more after them", count));
    for (int index = 0; index < count; index++) begin
      int source;
      source = (index < BUFFER_DEPTH) ? index : index + int'(dropped);
      if (source >= case_symbols) begin
        error($sformatf("symbol %0d taken beyond the case's %0d symbols", index, case_symbols));
        break;
      end
      if (received_symbols[index] !== symbol_memory[source]) begin
        error($sformatf("symbol %0d taken: expected case symbol %0d (%08h), seen %08h (interface: where requests meet, symbol buffer full)",
                        index, source, symbol_memory[source], received_symbols[index]));
        break;
      end
    end
    reg_check(ADDRESS_SYMBOL_LEVEL, '0, "interface: register map");
  endtask

  // FRONT END
  // Every user dumps at fixed rates from zero samples, so each symbol is
  // {0, user, 0, 0}. The faulty beats carry non-zero data, which the
  // weights of elements 0 to 7 turn into a visible symbol if any of it
  // reaches a broadcast. A sample with a missing beat is followed by an
  // empty period, so that its frame start falls before the next fe_first
  // whatever the delay from a complete sample to its frame.
  localparam int FRONT_END_PERIOD = 16 * 40;

  task automatic test_front_end();
    longint pause_cycle;
    bit driver_done;

    reg_write(ADDRESS_WEIGHT_SET, '0);
    for (int user = 0; user < USERS; user++)
      for (int element = 0; element < 8; element++)
        reg_write(weight_address(user, element), weight_word(1500 - 100 * element, -700 + 90 * element));
    own_setup(16'hFFFF, 32'h1FFF_FFFF, '0, 32'd1, 32'd1000, '0);
    own_enable(16'hFFFF, config_word(1'b1, 1'b0, 0, 0, 16));

    clear_received();
    check_mode = CHECK_LOG;
    symbols_allowed = 1'b1;
    ready_percent = 100;
    frames_sent = 0;
    driver_done = 1'b0;
    pause_cycle = 0;
    reg_write(ADDRESS_CONTROL, 32'h1);
    fork
      begin
        send_period('0, PATTERN_NORMAL);
        repeat (12) begin
          send_period(random_sample(), PATTERN_MISSING);
          send_period('0, PATTERN_NONE);
        end
        repeat (16)
          send_period('0, PATTERN_NORMAL);
        send_period('0, PATTERN_EXTRA);
        repeat (15)
          send_period('0, PATTERN_NORMAL);
        send_period('0, PATTERN_EARLY_FIRST);
        repeat (15)
          send_period('0, PATTERN_NORMAL);
        send_period('0, PATTERN_STRAY);
        repeat (17)
          send_period('0, PATTERN_NORMAL);
        pause_cycle = cycle;
        fork
          send_period('0, PATTERN_HALF);
          begin
            repeat (3)
              @(negedge clk);
            stop_run();
          end
        join
        repeat (3)
          send_period('0, PATTERN_NONE);
        reg_write(ADDRESS_CONTROL, 32'h1);
        repeat (8)
          send_period('0, PATTERN_NORMAL);
        stop_run();
        driver_done = 1'b1;
      end
    join_none

    wait (frames_sent >= 26);
    // each short sample waits through its underrun frames and is dropped by the next fe_first
    reg_check(ADDRESS_STATUS, RUNNING | UNDERRUN | FRAMING, "design: sample assembly, underrun keeps the sample in assembly");
    reg_write(ADDRESS_STATUS, 32'h0000_010E);
    reg_check(ADDRESS_STATUS, RUNNING | UNDERRUN, "interface: STATUS is write-one-to-clear");
    wait (frames_sent >= 28);
    reg_write(ADDRESS_STATUS, UNDERRUN);
    reg_check(ADDRESS_STATUS, RUNNING, "interface: STATUS is write-one-to-clear");
    reg_write(ADDRESS_STATUS, 32'hF);
    wait (frames_sent >= 45);
    reg_check(ADDRESS_STATUS, RUNNING | OVERRUN, "design: sample assembly, overrun");
    reg_write(ADDRESS_STATUS, OVERRUN);
    reg_check(ADDRESS_STATUS, RUNNING, "interface: STATUS is write-one-to-clear");
    reg_write(ADDRESS_STATUS, 32'hF);
    wait (frames_sent >= 61);
    reg_check(ADDRESS_STATUS, RUNNING | FRAMING, "design: sample assembly, fe_first before four beats");
    reg_write(ADDRESS_STATUS, FRAMING);
    reg_check(ADDRESS_STATUS, RUNNING, "interface: STATUS is write-one-to-clear");
    reg_write(ADDRESS_STATUS, 32'hF);
    wait (frames_sent >= 77);
    reg_check(ADDRESS_STATUS, RUNNING | FRAMING, "design: sample assembly, a beat without fe_first");
    reg_write(ADDRESS_STATUS, FRAMING);
    reg_check(ADDRESS_STATUS, RUNNING, "interface: STATUS is write-one-to-clear");
    reg_write(ADDRESS_STATUS, 32'hF);
    wait (frames_sent >= 93);
    reg_check(ADDRESS_STATUS, '0, "design: sample assembly, clearing RUN lets the frame finish and starts no new one");
    wait (frames_sent >= 99);
    reg_check(ADDRESS_STATUS, RUNNING, "design: sample assembly, clearing RUN drops the partial sample");
    wait (driver_done);
    repeat (400)
      @(posedge clk);
    begin
      logic [31:0] status;
      reg_read(ADDRESS_STATUS, status);
      if (status[8])
        error($sformatf("STATUS %08h: RUNNING stays set after RUN was cleared (design: sample assembly)", status));
    end

    for (int index = 0; index < received_symbols.size(); index++) begin
      logic [31:0] symbol;
      int user;
      symbol = received_symbols[index];
      user = int'(symbol[28:24]);
      if (symbol !== (32'(user) << 24))
        error($sformatf("symbol %08h, expected %08h, since every broadcast sample is zero (design: sample assembly)",
                        symbol, 32'(user) << 24));
      if (user !== (index % 4) * 4 + (index / 4) % 4)
        error($sformatf("symbol %0d is of user %0d, expected user %0d (design: tracking loop, lowest partition first)",
                        index, user, (index % 4) * 4 + (index / 4) % 4));
    end
    for (int user = 0; user < USERS; user++) begin
      longint previous;
      previous = -1;
      if (received_count[user] != 6)
        error($sformatf("user %0d: %0d symbols from 99 samples, expected 6 (design: sample assembly, underrun frames keep the frame timing)",
                        user, received_count[user]));
      for (int index = 0; index < received_symbols.size(); index++)
        if (int'(received_symbols[index][28:24]) == user && received_cycles[index] < pause_cycle) begin
          if (previous >= 0 && (received_cycles[index] - previous < FRONT_END_PERIOD - 2
                                || received_cycles[index] - previous > FRONT_END_PERIOD + 2))
            error($sformatf("user %0d: symbols %0d cycles apart, expected %0d (design: sample assembly, frame timing kept)",
                            user, received_cycles[index] - previous, FRONT_END_PERIOD));
          previous = received_cycles[index];
        end
    end
  endtask

  // FRONT-END SLIP
  // One zero sample a period at fixed beat steps, then a single period
  // longer by the slip. The first frame starts 4 cycles after the first
  // sample is complete and the frames never re-align, so after a slip of s
  // cycles every sample is complete s - 4 cycles after a frame start.
  // Consecutive beats slip by 5 to 7 cycles, and beats spread over 33 and
  // 39 cycles by 26 (22 cycles after a frame start) and by 5.
  localparam int SLIP_CASES = 6;
  localparam int SLIP_STEPS [SLIP_CASES][4] = '{'{0, 1, 2, 3}, '{0, 1, 2, 3}, '{0, 1, 2, 3}, '{0, 11, 22, 33},
                                                 '{0, 13, 26, 39}, '{0, 13, 26, 39}};
  localparam int SLIP_CYCLES [SLIP_CASES] = '{5, 6, 7, 26, 26, 5};
  localparam int SLIP_PERIOD = 10;                    // the longer period, counted from 0
  localparam int SLIP_QUIET = 40;                     // frames without a status bit after the clearing write

  bit slip_stop = 1'b0;

  task automatic slip_driver(input int steps [4], input int slip);
    drivers_running++;
    for (int period = 0; !slip_stop; period++)
      send_beats('0, steps, (period == SLIP_PERIOD) ? 40 + slip : 40);
    drivers_running--;
  endtask

  // Each user dumps every 16 frames through the slip and its zero frame.
  function automatic void slip_symbols(input int first, input longint stop_cycle, input string name);
    for (int user = 0; user < USERS; user++) begin
      longint previous;
      int count;
      previous = -1;
      count = 0;
      for (int index = first; index < received_symbols.size(); index++)
        if (int'(received_symbols[index][28:24]) == user && received_cycles[index] < stop_cycle) begin
          if (received_symbols[index] !== (32'(user) << 24))
            error($sformatf("symbol %08h, expected %08h from zero samples (design: sample assembly; %s)",
                            received_symbols[index], 32'(user) << 24, name));
          if (previous >= 0 && (received_cycles[index] - previous < FRONT_END_PERIOD - 2
                                || received_cycles[index] - previous > FRONT_END_PERIOD + 2))
            error($sformatf("user %0d: symbols %0d cycles apart, expected %0d (design: sample assembly, frame timing kept; %s)",
                            user, received_cycles[index] - previous, FRONT_END_PERIOD, name));
          previous = received_cycles[index];
          count++;
        end
      if (count < 2)
        error($sformatf("user %0d: %0d symbols while the front end ran, expected at least 2 (design: sample assembly; %s)",
                        user, count, name));
    end
  endfunction

  // The clearing write comes two or three frames after the zero frame, so
  // STATUS alone would hide a second underrun right after the first. The
  // assembly unit's own sweep counts every underrun.
  task automatic slip_case(input int steps [4], input int slip);
    string name;
    int first_symbol;
    int cleared;
    int errors_before;
    longint stop_cycle;
    logic [31:0] status;
    name = $sformatf("beats at steps %0d, %0d, %0d, %0d of the period, slip of %0d cycles", steps[0], steps[1],
                     steps[2], steps[3], slip);
    note(name);
    frames_sent = 0;
    samples_sent = 0;
    slip_stop = 1'b0;
    first_symbol = received_symbols.size();
    errors_before = error_count;

    // start from a clear STATUS, whatever an earlier case left
    reg_write(ADDRESS_STATUS, UNDERRUN | OVERRUN | FRAMING);
    reg_write(ADDRESS_CONTROL, 32'h1);
    fork
      slip_driver(steps, slip);
    join_none

    // no status bit before the slip
    wait (frames_sent >= SLIP_PERIOD - 1);
    reg_check(ADDRESS_STATUS, RUNNING, {"design: sample assembly, one sample a period never overruns; ", name});

    // one zero frame for the first late sample
    wait (samples_sent >= SLIP_PERIOD + 2);
    reg_check(ADDRESS_STATUS, RUNNING | UNDERRUN, {"design: sample assembly, a slip costs one zero sample; ", name});
    reg_write(ADDRESS_STATUS, UNDERRUN | OVERRUN | FRAMING);
    cleared = frames_sent;
    reg_check(ADDRESS_STATUS, RUNNING, {"interface: STATUS is write-one-to-clear; ", name});

    // one frame later from then on, with no status bit
    for (int frames = 10; frames <= SLIP_QUIET; frames += 10) begin
      wait (frames_sent >= cleared + frames + ((frames == SLIP_QUIET) ? 1 : 0));
      reg_check(ADDRESS_STATUS, RUNNING,
                {$sformatf("design: sample assembly, %0d frames after the slip's underrun was cleared; ", frames), name});
    end

    stop_cycle = cycle;
    stop_run();
    repeat (80)
      @(posedge clk);
    slip_stop = 1'b1;
    wait (drivers_running == 0);

    // Bits that a check of this case has already reported stay set, so only
    // RUNNING is checked then.
    reg_read(ADDRESS_STATUS, status);
    if (status !== '0 && (error_count == errors_before || status[8]))
      error($sformatf("read of %03h: expected 00000000, seen %08h (design: sample assembly, clearing RUN lets the frame finish and starts no new one; %s)",
                      ADDRESS_STATUS, status, name));
    slip_symbols(first_symbol, stop_cycle, name);
    note($sformatf("%s: %0d errors", name, error_count - errors_before));
  endtask

  task automatic test_front_end_slip();
    reg_write(ADDRESS_WEIGHT_SET, '0);
    for (int user = 0; user < USERS; user++)
      for (int element = 0; element < 8; element++)
        reg_write(weight_address(user, element), weight_word(1500 - 100 * element, -700 + 90 * element));
    own_setup(16'hFFFF, 32'h1FFF_FFFF, '0, 32'd1, 32'd1000, '0);
    own_enable(16'hFFFF, config_word(1'b1, 1'b0, 0, 0, 16));

    clear_received();
    check_mode = CHECK_LOG;
    symbols_allowed = 1'b1;
    ready_percent = 100;
    for (int index = 0; index < SLIP_CASES; index++)
      slip_case(SLIP_STEPS[index], SLIP_CYCLES[index]);
  endtask

  // REGISTERS
  function automatic logic [31:0] pattern_value(input int index);
    return 32'h9E37_79B9 * 32'(index + 1) ^ 32'h5A00_00A5;
  endfunction

  localparam int WEIGHT_USERS_ALL = 16'h8001;   // users whose 32 weights are all written

  function automatic bit weight_listed(input int user, input int element);
    return WEIGHT_USERS_ALL[user] || element inside {0, 1, 2, 4, 8, 16, 31};
  endfunction

  function automatic int weight_part(input int user, input int element, input int set, input int part);
    logic [11:0] value;
    value = 12'(pattern_value(1000 + 64 * user + 2 * element + 4096 * set + part) >> 7);
    return int'($signed(value));
  endfunction

  task automatic test_registers();
    string map;
    logic [11:0] top_address [7];
    logic [31:0] top_mask [7];
    logic [31:0] patterns [5];
    logic [31:0] user_mask [6];
    logic [11:0] unlisted [22];
    map = "interface: register map";

    // RESET VALUES
    check_core_cleared(12'hFFF);

    // TOP REGISTERS
    top_address = '{ADDRESS_CONTROL, ADDRESS_LOOP_GAINS, ADDRESS_REFERENCE, ADDRESS_LOCK_THRESHOLD,
                    ADDRESS_ADAPT_STEP, ADDRESS_TRACK_ENABLE, ADDRESS_WEIGHT_SET};
    top_mask = '{32'h0000_0001, 32'h1F1F_1F1F, 32'h0000_FFFF, 32'h0000_FFFF, 32'h0000_000F, 32'h0000_FFFF, 32'h0000_0007};
    patterns = '{32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0000_0000, 32'h8421_1248};
    for (int index = 0; index < 7; index++)
      for (int step = 0; step < 5; step++) begin
        reg_write(top_address[index], patterns[step]);
        reg_check(top_address[index], patterns[step] & top_mask[index], map);
      end
    reg_write(ADDRESS_CONTROL, 32'h1);
    reg_check(ADDRESS_STATUS, '0, "design: sample assembly, frames start on the first complete sample");
    for (int index = 0; index < 7; index++)
      reg_write(top_address[index], pattern_value(index));
    for (int index = 0; index < 7; index++)
      reg_check(top_address[index], pattern_value(index) & top_mask[index], map);

    // READ-ONLY AND CLEARING REGISTERS
    reg_write(ADDRESS_ID, '1);
    reg_check(ADDRESS_ID, ID_VALUE, map);
    reg_write(ADDRESS_STATUS, '1);
    reg_check(ADDRESS_STATUS, '0, map);
    reg_write(ADDRESS_SYMBOL_LEVEL, '1);
    reg_check(ADDRESS_SYMBOL_LEVEL, '0, map);
    reg_write(ADDRESS_SYMBOLS_DROPPED, '1);
    reg_check(ADDRESS_SYMBOLS_DROPPED, '0, map);
    reg_write(ADDRESS_CONTROL, '0);

    // LOOP STATE
    for (int user = 0; user < USERS; user++)
      for (int r = 0; r < 3; r++)
        reg_write(loop_address(user, r), pattern_value(100 + 8 * user + r));
    for (int user = 0; user < USERS; user++)
      for (int r = 0; r < 3; r++)
        reg_check(loop_address(user, r), pattern_value(100 + 8 * user + r) & ((r == 2) ? 32'hF : '1), map);

    // USER REGISTERS
    user_mask = '{32'h03FF_1F73, 32'h0000_03FF, 32'h1FFF_FFFF, 32'h1FFF_FFFF, 32'hFFFF_FFFF, 32'h1FFF_FFFF};
    for (int user = 0; user < USERS; user++)
      for (int r = 0; r < 6; r++)
        reg_write(user_address(user, r), pattern_value(300 + 16 * user + r) & ((r == 0) ? '1 : user_mask[r]));
    for (int user = 0; user < USERS; user++)
      for (int r = 0; r < 6; r++)
        reg_check(user_address(user, r), pattern_value(300 + 16 * user + r) & user_mask[r], map);

    // WEIGHTS
    for (int set = 0; set < 8; set += 5) begin
      reg_write(ADDRESS_WEIGHT_SET, 32'(set));
      for (int user = 0; user < USERS; user++)
        for (int element = 0; element < ELEMENTS; element++)
          if (weight_listed(user, element))
            reg_write(weight_address(user, element),
                      {4'hF, 12'(weight_part(user, element, set, 0)), 4'hF, 12'(weight_part(user, element, set, 1))});
    end
    for (int set = 5; set >= 0; set -= 5) begin
      reg_write(ADDRESS_WEIGHT_SET, 32'(set));
      for (int user = 0; user < USERS; user++)
        for (int element = 0; element < ELEMENTS; element++)
          if (weight_listed(user, element))
            reg_check(weight_address(user, element),
                      weight_read_value(weight_part(user, element, set, 0), weight_part(user, element, set, 1)), map);
    end

    // UNLISTED ADDRESSES
    unlisted = '{12'h00B, 12'h00F, 12'h010, 12'h0FF, 12'h103, 12'h107, 12'h17D, 12'h180, 12'h1FF, 12'h206, 12'h20F,
                 12'h240, 12'h27F, 12'h2C5, 12'h3F0, 12'h400, 12'h7FF, 12'h880, 12'h8FF, 12'hB9F, 12'hC00, 12'hFFF};
    for (int index = 0; index < 22; index++)
      reg_write(unlisted[index], '1);
    for (int index = 0; index < 22; index++)
      reg_check(unlisted[index], '0, "interface: unlisted addresses read as zero");

    // nothing above reached a listed register
    reg_check(ADDRESS_WEIGHT_SET, '0, map);
    for (int index = 1; index < 6; index++)
      reg_check(top_address[index], pattern_value(index) & top_mask[index], map);
    for (int user = 0; user < USERS; user++) begin
      for (int r = 0; r < 3; r++)
        reg_check(loop_address(user, r), pattern_value(100 + 8 * user + r) & ((r == 2) ? 32'hF : '1), map);
      for (int r = 0; r < 6; r++)
        reg_check(user_address(user, r), pattern_value(300 + 16 * user + r) & user_mask[r], map);
      for (int element = 0; element < ELEMENTS; element++)
        if (weight_listed(user, element) && (element % 4 == user % 4))
          reg_check(weight_address(user, element),
                    weight_read_value(weight_part(user, element, 0, 0), weight_part(user, element, 0, 1)), map);
    end
  endtask

  // REGISTER RACE
  // Every sample is zero, so every dump has zero discriminators, the loop
  // writes back unchanged integrators and users with zero rates write back
  // unchanged phase words. A register write to either word must stand
  // wherever it lands. Two shorter parts come first and check weight
  // updates exactly. With zero samples the error is (+, +) and the regressor
  // of every element is c_P * (1 + j) * j^-k, so one update moves each
  // weight by 2^mu * c_P in the part that the quadrant k selects.
  localparam int ROLE_PLAIN = 0;                      // dumps, ADAPT clear
  localparam int ROLE_LONG = 1;                       // dumps every 24 chips, ADAPT set
  localparam int ROLE_SHORT = 2;                      // dumps every 16 chips, ADAPT set
  localparam int ROLE_IDLE = 3;                       // ADAPT set, zero code rate
  localparam int QUADRANT_SET = 3;
  localparam int QUADRANT_MU = 4;
  localparam int QUADRANT_FRAMES = 188;               // between the dumps of frames 176 and 192
  localparam int CHECKED = 8;                         // one element of every weight word
  localparam logic [31:0] FAST_CODE = 32'h1FFF_FFFF;  // a chip every sample after the first
  localparam logic [USERS-1:0] TRACKING_USERS = 16'h0F0F;
  localparam int RACE_LOOP_FRAMES = 420;
  localparam int RATE_FRAMES = 72;
  // A request at these cycles after the slot's first beat, or this far
  // ahead of a due symbol, reaches the core close to the hazard.
  localparam int PHASE_AIM = 18;
  localparam int LOOP_AIM = 8;

  // Nearest quadrants 0 to 3, with phase[29] rounding up and wrapping
  // (E000_0000 is k = 0).
  localparam logic [31:0] QUADRANT_PHASE [USERS] = '{
    32'h1000_0000, 32'h8000_0000, 32'hA000_0000, 32'h9000_0000,
    32'h4000_0000, 32'h6000_0000, 32'hC000_0000, 32'h3FFF_FFFF,
    32'hE000_0000, 32'h9000_0000, 32'h1000_0000, 32'h5000_0000,
    32'h4000_1234, 32'h2000_0000, 32'h7000_0000, 32'h1000_0000};

  localparam int STOPPED_USERS [4] = '{1, 6, 11, 12};

  localparam logic [31:0] FINAL_CARRIER [8] = '{32'h0FFF_FFFF, 32'h1000_0000, 32'hF000_0000, 32'hEFFF_FFFF,
                                               32'h8000_0000, 32'h7FFF_FFFF, 32'h0000_1234, 32'hFFFF_FFFE};
  localparam logic [31:0] FINAL_CODE [8] = '{32'h1000_0000, 32'h1FFF_FFFF, 32'h2000_0000, 32'h7FFF_FFFF,
                                            32'h1000_3039, 32'h1555_5555, 32'h1800_0000, 32'hFFFF_FFFB};

  int expected_weight [USERS][CHECKED][2];
  logic [31:0] known_loop [USERS][3];
  logic [31:0] known_phase [USERS][2];
  bit race_stop = 1'b0;

  // Partition 1 has four short adapters. In the others the roles rotate
  // with the partition, so that each local user meets each role.
  function automatic int quadrant_role(input int user);
    int partition;
    partition = user / LOCAL_USERS;
    if (partition == 1)
      return ROLE_SHORT;
    return (user % LOCAL_USERS - partition + 2 * LOCAL_USERS) % LOCAL_USERS;
  endfunction

  function automatic int role_chips(input int role);
    return (role == ROLE_PLAIN || role == ROLE_LONG) ? 24 : 16;
  endfunction

  function automatic int race_chips(input int user);
    return 16 + user % LOCAL_USERS + 4 * (user / 8);
  endfunction

  function automatic int gold_chip(input logic [9:0] seed, input int index);
    logic [9:0] g1;
    logic [9:0] g2;
    g1 = 10'h3FF;
    g2 = seed;
    for (int step = 0; step < index; step++) begin
      g1 = {g1[8:0], g1[2] ^ g1[9]};
      g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
    end
    return (g1[9] ^ g2[9]) ? -1 : 1;
  endfunction

  function automatic int nearest_quadrant(input logic [31:0] phase);
    return (int'(phase[31:30]) + int'(phase[29])) % 4;
  endfunction

  // prompt chips of the first dumps, each taken at chip N*(n+1)-1
  function automatic int prompt_sum(input int user, input int chips, input int dumps);
    int sum;
    sum = 0;
    for (int n = 0; n < dumps; n++)
      sum += gold_chip(own_seed(user), chips * (n + 1) - 1);
    return sum;
  endfunction

  function automatic int checked_element(input int index);
    return 4 * index + index % 4;
  endfunction

  function automatic int start_weight(input int user, input int index, input int part);
    return 31 * ((user * 53 + index * 29 + part * 17) % 61 - 30);
  endfunction

  function automatic void step_expected(input int user, input int chip_sum);
    int amount;
    amount = chip_sum * (1 << QUADRANT_MU);
    for (int index = 0; index < CHECKED; index++)
      case (nearest_quadrant(QUADRANT_PHASE[user]))
        0: expected_weight[user][index][0] += amount;
        1: expected_weight[user][index][1] += amount;
        2: expected_weight[user][index][0] -= amount;
        default: expected_weight[user][index][1] -= amount;
      endcase
  endfunction

  task automatic check_weights(input int user, input string section);
    for (int index = 0; index < CHECKED; index++)
      reg_check(weight_address(user, checked_element(index)),
                weight_read_value(expected_weight[user][index][0], expected_weight[user][index][1]), section);
  endtask

  function automatic logic [31:0] carrier_rate_of(input logic [31:0] integrator);
    longint value;
    value = longint'($signed(integrator));
    if (value > (longint'(1) << 28) - 1)
      value = (longint'(1) << 28) - 1;
    if (value < -(longint'(1) << 28))
      value = -(longint'(1) << 28);
    return 32'(value) & 32'h1FFF_FFFF;
  endfunction

  function automatic logic [31:0] code_rate_of(input logic [31:0] integrator);
    longint value;
    value = longint'($signed(integrator));
    if (value < 0)
      value = 0;
    if (value > (longint'(1) << 29) - 1)
      value = (longint'(1) << 29) - 1;
    return 32'(value);
  endfunction

  // Zero samples give the symbol {locked, user, 0, 0}. With LOCK_THRESHOLD
  // at zero the n-th symbol of a user is locked from n = 8 on.
  function automatic void check_zero_symbols(input logic [USERS-1:0] dumping, input bit lock_known);
    int ordinal [USERS];
    for (int user = 0; user < USERS; user++)
      ordinal[user] = 0;
    foreach (received_symbols[index]) begin
      logic [31:0] symbol;
      logic [31:0] expected;
      int user;
      symbol = received_symbols[index];
      user = int'(symbol[28:24]);
      if (user >= USERS || !dumping[user]) begin
        error($sformatf("symbol %08h from a user that never dumps (design: dump)", symbol));
        continue;
      end
      ordinal[user]++;
      expected = (32'(ordinal[user] >= 8) << LOCK_BIT) | (32'(user) << 24);
      if (!lock_known)
        expected[LOCK_BIT] = symbol[LOCK_BIT];
      if (symbol !== expected)
        error($sformatf("symbol %0d of user %0d: expected %08h, seen %08h, since every sample is zero (design: tracking loop)",
                        ordinal[user], user, expected, symbol));
    end
  endfunction

  task automatic start_zero_frames();
    clear_received();
    check_mode = CHECK_LOG;
    symbols_allowed = 1'b1;
    ready_percent = 100;
    frames_sent = 0;
    race_stop = 1'b0;
    reg_write(ADDRESS_CONTROL, 32'h1);
    fork
      begin
        drivers_running++;
        while (!race_stop)
          send_period('0, PATTERN_NORMAL);
        drivers_running--;
      end
    join_none
  endtask

  task automatic stop_zero_frames();
    stop_run();
    race_stop = 1'b1;
    wait (drivers_running == 0);
    repeat (200)
      @(posedge clk);
  endtask

  // QUADRANTS AND PENDING COMMANDS
  // Short and long adapters of one partition dump together only in some
  // frames, a plain user's dropped command comes before a long adapter's,
  // and an idle adapter never gets a command of its own.
  task automatic quadrant_updates();
    logic [USERS-1:0] dumping;
    reg_write(ADDRESS_WEIGHT_SET, QUADRANT_SET);
    for (int user = 0; user < USERS; user++)
      for (int index = 0; index < CHECKED; index++) begin
        expected_weight[user][index][0] = start_weight(user, index, 0);
        expected_weight[user][index][1] = start_weight(user, index, 1);
        reg_write(weight_address(user, checked_element(index)),
                  weight_word(expected_weight[user][index][0], expected_weight[user][index][1]));
      end
    own_setup(16'hFFFF, FAST_CODE, '0, '0, 32'd1000, QUADRANT_MU);
    dumping = '0;
    for (int user = 0; user < USERS; user++) begin
      int role;
      role = quadrant_role(user);
      reg_write(user_address(user, CARRIER_PHASE), QUADRANT_PHASE[user]);
      if (role == ROLE_IDLE)
        reg_write(user_address(user, CODE_RATE), '0);
      else
        dumping[user] = 1'b1;
      own_enable(16'(1) << user, config_word(1'b1, role != ROLE_PLAIN, QUADRANT_SET, 0, role_chips(role)));
    end

    start_zero_frames();
    wait (frames_sent >= QUADRANT_FRAMES);
    stop_zero_frames();

    check_zero_symbols(dumping, 1'b1);
    for (int user = 0; user < USERS; user++) begin
      int role;
      int dumps;
      role = quadrant_role(user);
      dumps = (role == ROLE_IDLE) ? 0 : (QUADRANT_FRAMES - 1) / role_chips(role);
      if (received_count[user] != dumps)
        error($sformatf("user %0d: %0d dumps in %0d frames, expected %0d (design: dump)", user, received_count[user],
                        QUADRANT_FRAMES, dumps));
      if (role == ROLE_LONG || role == ROLE_SHORT)
        step_expected(user, prompt_sum(user, role_chips(role), dumps));
      check_weights(user, $sformatf("design: regressor snapshot and weight writer, user %0d of role %0d with quadrant %0d",
                                    user, role, nearest_quadrant(QUADRANT_PHASE[user])));
    end
  endtask

  // UPDATE ACROSS A STOP
  // The frames stop in the middle of one update in every partition. It must
  // run to its end, and weight accesses must then complete.
  task automatic stopped_update();
    logic [USERS-1:0] dumping;
    for (int user = 0; user < USERS; user++)
      reg_write(user_address(user, CONFIG), '0);
    dumping = '0;
    for (int index = 0; index < 4; index++) begin
      int user;
      user = STOPPED_USERS[index];
      dumping[user] = 1'b1;
      reg_write(loop_address(user, 2), '0);
      reg_write(user_address(user, CODE_RATE), FAST_CODE);
      reg_write(user_address(user, CODE_PHASE), '0);
      own_enable(16'(1) << user, config_word(1'b1, 1'b1, QUADRANT_SET, 0, 16));
    end

    // the dump is in frame 16 and its update runs from frame 17 to 19
    start_zero_frames();
    wait (frames_sent >= 18);
    stop_zero_frames();

    check_zero_symbols(dumping, 1'b1);
    for (int index = 0; index < 4; index++) begin
      if (received_count[STOPPED_USERS[index]] != 1)
        error($sformatf("user %0d: %0d dumps in 18 frames, expected 1 (design: dump)", STOPPED_USERS[index],
                        received_count[STOPPED_USERS[index]]));
      step_expected(STOPPED_USERS[index], gold_chip(own_seed(STOPPED_USERS[index]), 15));
    end
    for (int user = 0; user < USERS; user++)
      check_weights(user, "design: frame schedule, an update in progress runs to its end without frames");
    for (int user = 0; user < USERS; user++) begin
      logic [31:0] data;
      data = weight_word(start_weight(user, 5, 1), -start_weight(user, 3, 0));
      reg_write(weight_address(user, 1), data);
      reg_check(weight_address(user, 1), weight_read_value(start_weight(user, 5, 1), -start_weight(user, 3, 0)),
                "design: frame schedule, register accesses complete without frames");
    end
  endtask

  // RACE
  // the tracking user whose next symbol is due first, at least 110 cycles on
  function automatic int next_tracking_dump(output longint due);
    int chosen;
    chosen = -1;
    due = 0;
    for (int user = 0; user < USERS; user++)
      if (TRACKING_USERS[user] && received_count[user] > 0) begin
        longint next;
        next = last_symbol_cycle[user];
        while (next < cycle + 110)
          next += 40 * race_chips(user);
        if (chosen < 0 || next < due) begin
          chosen = user;
          due = next;
        end
      end
    return chosen;
  endfunction

  task automatic race_words();
    int phase_writes;
    int loop_writes;
    int aimed;
    string phase_section;
    string loop_section;
    phase_section = "interface: where requests meet, register write of a phase word and the read-advance-write";
    loop_section = "interface: where requests meet, register access to the loop macros and the loop";

    for (int user = 0; user < USERS; user++)
      reg_write(user_address(user, CONFIG), '0);
    reg_write(ADDRESS_LOOP_GAINS, 32'h0A06_0905);
    reg_write(ADDRESS_LOCK_THRESHOLD, 32'd100);
    reg_write(ADDRESS_TRACK_ENABLE, 32'(TRACKING_USERS));
    for (int user = 0; user < USERS; user++) begin
      reg_write(user_address(user, CARRIER_RATE), '0);
      if (TRACKING_USERS[user]) begin
        known_loop[user][0] = $urandom;
        known_loop[user][1] = FAST_CODE + $urandom_range(32'h3FFF_FFFF);
        known_loop[user][2] = 32'd15;
        for (int r = 0; r < 3; r++)
          reg_write(loop_address(user, r), known_loop[user][r]);
        reg_write(user_address(user, CODE_RATE), FAST_CODE);
        reg_write(user_address(user, CARRIER_PHASE), '0);
        reg_write(user_address(user, CODE_PHASE), '0);
        own_enable(16'(1) << user, config_word(1'b1, 1'b0, 0, 0, race_chips(user)));
      end else begin
        known_phase[user][0] = $urandom;
        known_phase[user][1] = $urandom & 32'h1FFF_FFFF;
        reg_write(user_address(user, CODE_RATE), '0);
        reg_write(user_address(user, CARRIER_PHASE), known_phase[user][0]);
        reg_write(user_address(user, CODE_PHASE), known_phase[user][1]);
        own_enable(16'(1) << user, config_word(1'b1, 1'b0, 0, 0, 16));
      end
    end

    start_zero_frames();
    phase_writes = 0;
    loop_writes = 0;
    aimed = 0;
    while (frames_sent < RACE_LOOP_FRAMES) begin
      int user;
      longint due;
      user = next_tracking_dump(due);
      if (user < 0 || $urandom_range(1) == 0) begin
        // PHASE WORD, at every offset from the user's slot and most often near its cycles 1 to 4
        longint offset;
        longint aim;
        int r;
        logic [31:0] data;
        do
          user = $urandom_range(USERS - 1);
        while (TRACKING_USERS[user]);
        offset = (phase_writes % 2 == 0) ? longint'($urandom_range(39)) : longint'(PHASE_AIM + $urandom_range(16));
        aim = last_beat_cycle + 10 * (user % LOCAL_USERS) + offset;
        while (aim < cycle + 2)
          aim += 40;
        wait (cycle >= aim);
        r = $urandom_range(1);
        data = (r == 0) ? $urandom : ($urandom & 32'h1FFF_FFFF);
        reg_write(user_address(user, CARRIER_PHASE + r), data);
        known_phase[user][r] = data;
        reg_check(user_address(user, CARRIER_PHASE + r), data, phase_section);
        phase_writes++;
      end else begin
        // LOOP WORD, at many leads to the user's next symbol and most often near its state read
        int r;
        int symbols_before;
        int dumps;
        longint start;
        logic [31:0] data;
        logic [31:0] value;
        r = $urandom_range(2);
        if (r == 0) begin
          data = $urandom;
        end else if (r == 1) begin
          data = FAST_CODE + $urandom_range(32'h3FFF_FFFF);
        end else begin
          // the new count has the other parity, so a lost write shows
          reg_read(loop_address(user, 2), value);
          data = value[0] ? 32'(10 + 2 * $urandom_range(2)) : 32'(9 + 2 * $urandom_range(3));
        end
        start = due - ((loop_writes % 2 == 0) ? longint'($urandom_range(80)) : longint'(LOOP_AIM + $urandom_range(16)));
        wait (cycle >= start);
        start = cycle;
        if (due - start >= LOOP_AIM && due - start <= LOOP_AIM + 16)
          aimed++;
        symbols_before = received_count[user];
        reg_write(loop_address(user, r), data);
        reg_read(loop_address(user, r), value);
        repeat (20)
          @(posedge clk);
        dumps = received_count[user] - symbols_before;
        if (r < 2 && value !== data)
          error($sformatf("user %0d loop word %0d: wrote %08h %0d cycles before a symbol was due, read back %08h (%s)",
                          user, r, data, due - start, value, loop_section));
        if (r == 2 && !(value <= data && (data - value) % 2 == 0 && (data - value) / 2 <= dumps))
          error($sformatf("user %0d lock count: wrote %0d %0d cycles before a symbol was due, read back %0d after %0d dumps, expected max(L - 2n, 0) (%s; design: tracking loop)",
                          user, data, due - start, value, dumps, loop_section));
        if (r < 2)
          known_loop[user][r] = data;
        loop_writes++;
      end
    end

    // RATES FROM THE INTEGRATORS
    // With zero discriminators the next dump sets the carrier rate to
    // sat29(Ic) and the code rate to clamp(Ik, 0, 2^29-1). Code rates of at
    // least 2^28 keep the users dumping, and one user gets rate 0.
    begin
      int index;
      int written;
      index = 0;
      for (int user = 0; user < USERS; user++)
        if (TRACKING_USERS[user]) begin
          known_loop[user][0] = FINAL_CARRIER[index];
          known_loop[user][1] = FINAL_CODE[index];
          reg_write(loop_address(user, 0), known_loop[user][0]);
          reg_write(loop_address(user, 1), known_loop[user][1]);
          index++;
        end
      written = frames_sent;
      wait (frames_sent >= written + RATE_FRAMES);
      for (int user = 0; user < USERS; user++)
        if (TRACKING_USERS[user]) begin
          reg_check(loop_address(user, 0), known_loop[user][0], loop_section);
          reg_check(loop_address(user, 1), known_loop[user][1], loop_section);
          reg_check(user_address(user, CARRIER_RATE), carrier_rate_of(known_loop[user][0]),
                    "design: tracking loop, carrier rate = sat29(Ic') with a zero discriminator");
          reg_check(user_address(user, CODE_RATE), code_rate_of(known_loop[user][1]),
                    "design: tracking loop, code rate = clamp(Ik', 0, 2^29-1) with a zero discriminator");
        end else begin
          reg_check(user_address(user, CARRIER_PHASE), known_phase[user][0], phase_section);
          reg_check(user_address(user, CODE_PHASE), known_phase[user][1], phase_section);
        end
    end
    stop_zero_frames();

    check_zero_symbols(TRACKING_USERS, 1'b0);
    for (int user = 0; user < USERS; user++)
      if (TRACKING_USERS[user] && received_count[user] < RACE_LOOP_FRAMES / race_chips(user) - 1)
        error($sformatf("user %0d: %0d dumps in over %0d frames (design: dump)", user, received_count[user],
                        RACE_LOOP_FRAMES));
    note($sformatf("%0d phase word and %0d loop word writes, %0d of these 8 to 24 cycles before a due symbol, %0d symbols",
                   phase_writes, loop_writes, aimed, received_symbols.size()));
  endtask

  task automatic test_register_race();
    quadrant_updates();
    stopped_update();
    race_words();
  endtask
