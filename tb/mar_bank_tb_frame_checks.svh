  // FRAME CHECKS
  // Random samples, and DUMP_SHIFT 31 for every user, so every dump value is
  // zero whatever the samples: each symbol is {locked, user, 0, 0}, the
  // decision error is (+, +) and the lock count rises by one a dump. The
  // weights of an adapting user then move by 2^mu * (1 + j) * conj(r_e) / 2,
  // with r_e the signs of the sample of its dump, despread by the prompt chip
  // and turned by j^-k of its fixed carrier phase.
  localparam int FRAME_SET = 6;
  localparam int FRAME_MU = 4;
  localparam int FRAME_CHIPS = 16;
  localparam int FRAME_LONG_CHIPS = 260;              // the chip count passes bit 8
  localparam int FRAME_LATE = 100;                    // late users are enabled from here on
  localparam int FRAME_STOP = 266;                    // between the dumps of frames 260 and 272
  localparam int FRAME_SAMPLES = 300;
  localparam int FRAME_IDLE_CYCLES = 300;
  localparam logic [31:0] FRAME_CARRIER_RATE = 32'h0123_4567;
  localparam logic [31:0] FRAME_CARRIER_START = 32'h89AB_CDEF;

  // local users: 0 counts long dumps, 1 stays off, 2 starts late, 3 adapts
  localparam int LOCAL_LONG = 0;
  localparam int LOCAL_LATE = 2;
  localparam int LOCAL_ADAPT = 3;

  // carrier phase of the adapting user of each partition, none at k = 0
  localparam logic [31:0] FRAME_ADAPT_PHASE [4] = '{32'hC000_0000, 32'h4000_0000, 32'h8000_0000, 32'h3000_0000};

  logic [255:0] frame_samples [FRAME_SAMPLES];
  int frame_weight [USERS][CHECKED][2];
  int frame_late_start [USERS];
  bit frame_stop = 1'b0;

  function automatic int frame_user(input int partition, input int local_user);
    return LOCAL_USERS * partition + local_user;
  endfunction

  function automatic logic [31:0] frame_inverse(input logic [31:0] odd);
    logic [31:0] inverse;
    inverse = odd;
    repeat (5)
      inverse = inverse * (32'd2 - odd * inverse);
    return inverse;
  endfunction

  // one weight step from the sample of a dump and its prompt chip
  function automatic void frame_step(input int user, input int frame, input int chip, input int quadrant);
    for (int index = 0; index < CHECKED; index++) begin
      int element;
      int a;
      int b;
      int real_part;
      int imaginary_part;
      element = checked_element(index);
      a = frame_samples[frame][8 * element + 7] ? -chip : chip;
      b = frame_samples[frame][8 * element + 3] ? -chip : chip;
      case (quadrant)
        0: begin real_part = a; imaginary_part = b; end
        1: begin real_part = b; imaginary_part = -a; end
        2: begin real_part = -a; imaginary_part = -b; end
        default: begin real_part = -b; imaginary_part = a; end
      endcase
      frame_weight[user][index][0] += (1 << FRAME_MU) * (real_part + imaginary_part) / 2;
      frame_weight[user][index][1] += (1 << FRAME_MU) * (real_part - imaginary_part) / 2;
    end
  endfunction

  task automatic frame_driver();
    drivers_running++;
    for (int frame = 0; !frame_stop; frame++)
      send_period((frame < FRAME_SAMPLES) ? frame_samples[frame] : '0, PATTERN_NORMAL);
    drivers_running--;
  endtask

  // phase words of every user that ran from the first frame, after n samples
  task automatic frame_check_phases(input int samples, input string section);
    for (int partition = 0; partition < 4; partition++) begin
      int long_user;
      int adapt_user;
      logic [31:0] fraction;
      long_user = frame_user(partition, LOCAL_LONG);
      adapt_user = frame_user(partition, LOCAL_ADAPT);
      fraction = 32'(samples) * 32'h1FFF_FFFF & 32'h1FFF_FFFF;
      reg_check(user_address(long_user, CARRIER_PHASE), FRAME_CARRIER_START + 32'(samples) * FRAME_CARRIER_RATE, section);
      reg_check(user_address(long_user, CODE_PHASE), fraction, section);
      reg_check(user_address(adapt_user, CARRIER_PHASE), FRAME_ADAPT_PHASE[partition], section);
      reg_check(user_address(adapt_user, CODE_PHASE), fraction, section);
    end
  endtask

  task automatic test_frame_checks();
    logic [USERS-1:0] dumping;
    logic [31:0] value;
    int samples;
    int symbols_after_stop;
    string idle;
    idle = "design: frame schedule, without elem_first the partition reads and writes no NCO word";

    for (int frame = 0; frame < FRAME_SAMPLES; frame++)
      frame_samples[frame] = random_sample();
    for (int user = 0; user < USERS; user++)
      reg_write(user_address(user, CONFIG), '0);

    // SETUP
    dumping = '0;
    for (int partition = 0; partition < 4; partition++) begin
      dumping[frame_user(partition, LOCAL_LONG)] = 1'b1;
      dumping[frame_user(partition, LOCAL_LATE)] = 1'b1;
      dumping[frame_user(partition, LOCAL_ADAPT)] = 1'b1;
    end
    reg_write(ADDRESS_WEIGHT_SET, FRAME_SET);
    for (int partition = 0; partition < 4; partition++) begin
      int user;
      user = frame_user(partition, LOCAL_ADAPT);
      for (int index = 0; index < CHECKED; index++) begin
        frame_weight[user][index][0] = start_weight(user, index, 0);
        frame_weight[user][index][1] = start_weight(user, index, 1);
        reg_write(weight_address(user, checked_element(index)),
                  weight_word(frame_weight[user][index][0], frame_weight[user][index][1]));
      end
    end
    own_setup(dumping, FAST_CODE, '0, '0, 32'd1000, FRAME_MU);
    for (int partition = 0; partition < 4; partition++) begin
      reg_write(user_address(frame_user(partition, LOCAL_LONG), CARRIER_RATE), FRAME_CARRIER_RATE);
      reg_write(user_address(frame_user(partition, LOCAL_LONG), CARRIER_PHASE), FRAME_CARRIER_START);
      reg_write(user_address(frame_user(partition, LOCAL_ADAPT), CARRIER_PHASE), FRAME_ADAPT_PHASE[partition]);
      own_enable(16'(1) << frame_user(partition, LOCAL_LONG), config_word(1'b1, 1'b0, FRAME_SET, 31, FRAME_LONG_CHIPS));
      own_enable(16'(1) << frame_user(partition, LOCAL_ADAPT), config_word(1'b1, 1'b1, FRAME_SET, 31, FRAME_CHIPS));
    end

    // NO FRAMES YET
    repeat (FRAME_IDLE_CYCLES)
      @(posedge clk);
    frame_check_phases(0, idle);

    // FRAMES
    clear_received();
    check_mode = CHECK_LOG;
    symbols_allowed = 1'b1;
    ready_percent = 100;
    frames_sent = 0;
    first_beat_seen = 1'b0;
    frame_stop = 1'b0;
    reg_write(ADDRESS_CONTROL, 32'h1);
    fork
      frame_driver();
    join_none

    // A user started in mid-run must leave the code generators of the others alone.
    wait (frames_sent >= FRAME_LATE);
    for (int partition = 0; partition < 4; partition++) begin
      int user;
      user = frame_user(partition, LOCAL_LATE);
      frame_late_start[user] = frames_sent;
      own_enable(16'(1) << user, config_word(1'b1, 1'b0, FRAME_SET, 31, FRAME_CHIPS));
    end

    wait (frames_sent >= FRAME_STOP);
    stop_run();
    frame_stop = 1'b1;
    wait (drivers_running == 0);
    repeat (200)
      @(posedge clk);
    symbols_after_stop = received_symbols.size();

    // SAMPLES TAKEN
    // Every partition must have taken the same number of samples, which the
    // odd carrier rate of its long user gives from the phase it reached.
    reg_read(user_address(frame_user(0, LOCAL_LONG), CARRIER_PHASE), value);
    samples = int'((value - FRAME_CARRIER_START) * frame_inverse(FRAME_CARRIER_RATE));
    note($sformatf("%0d frames sent, %0d samples taken, %0d symbols", frames_sent, samples, received_symbols.size()));
    if (samples < FRAME_STOP - 4 || samples > frames_sent + 1) begin
      error($sformatf("user %0d took %0d samples while %0d were sent (design: frame schedule)", frame_user(0, LOCAL_LONG),
                      samples, frames_sent));
      samples = FRAME_STOP;
    end
    frame_check_phases(samples, "design: carrier NCO, one advance a sample in every partition");

    // SYMBOLS
    check_zero_symbols(dumping, 1'b1);
    for (int partition = 0; partition < 4; partition++) begin
      int long_user;
      int adapt_user;
      int late_user;
      int late_dumps;
      longint first_adapt;
      longint previous [USERS];
      long_user = frame_user(partition, LOCAL_LONG);
      adapt_user = frame_user(partition, LOCAL_ADAPT);
      late_user = frame_user(partition, LOCAL_LATE);
      if (received_count[long_user] != 1)
        error($sformatf("user %0d: %0d dumps in %0d samples with DUMP_CHIPS %0d, expected 1 (design: dump)", long_user,
                        received_count[long_user], samples, FRAME_LONG_CHIPS));
      if (received_count[adapt_user] != (samples - 1) / FRAME_CHIPS)
        error($sformatf("user %0d: %0d dumps in %0d samples, expected %0d (design: dump)", adapt_user,
                        received_count[adapt_user], samples, (samples - 1) / FRAME_CHIPS));
      late_dumps = (samples - frame_late_start[late_user]) / FRAME_CHIPS;
      if (received_count[late_user] < late_dumps - 1 || received_count[late_user] > late_dumps)
        error($sformatf("user %0d: %0d dumps after its start near sample %0d, expected %0d or %0d (interface: user registers, ENABLE)",
                        late_user, received_count[late_user], frame_late_start[late_user], late_dumps - 1, late_dumps));

      // a dump every 16 samples, and the long dump 244 frames less one slot after the first short one
      first_adapt = -1;
      for (int user = 0; user < USERS; user++)
        previous[user] = -1;
      for (int index = 0; index < received_symbols.size(); index++) begin
        int user;
        user = int'(received_symbols[index][28:24]);
        if (user == adapt_user && first_adapt < 0)
          first_adapt = received_cycles[index];
        if (user == long_user && first_adapt >= 0) begin
          longint apart;
          apart = received_cycles[index] - first_adapt;
          if (apart < 40 * (FRAME_LONG_CHIPS - FRAME_CHIPS) - 10 * LOCAL_ADAPT - 3
              || apart > 40 * (FRAME_LONG_CHIPS - FRAME_CHIPS) - 10 * LOCAL_ADAPT + 3)
            error($sformatf("user %0d: long dump %0d cycles after the first dump of user %0d, expected %0d (design: dump)",
                            long_user, apart, adapt_user, 40 * (FRAME_LONG_CHIPS - FRAME_CHIPS) - 10 * LOCAL_ADAPT));
        end
        if ((user == adapt_user || user == late_user) && previous[user] >= 0
            && (received_cycles[index] - previous[user] < 40 * FRAME_CHIPS - 2
                || received_cycles[index] - previous[user] > 40 * FRAME_CHIPS + 2))
          error($sformatf("user %0d: symbols %0d cycles apart, expected %0d (design: dump)", user,
                          received_cycles[index] - previous[user], 40 * FRAME_CHIPS));
        if (user < USERS)
          previous[user] = received_cycles[index];
      end
    end

    // WEIGHTS
    for (int partition = 0; partition < 4; partition++) begin
      int user;
      user = frame_user(partition, LOCAL_ADAPT);
      for (int dump = 0; dump < (samples - 1) / FRAME_CHIPS; dump++)
        frame_step(user, FRAME_CHIPS * (dump + 1), gold_chip(own_seed(user), FRAME_CHIPS * (dump + 1) - 1),
                   nearest_quadrant(FRAME_ADAPT_PHASE[partition]));
      for (int index = 0; index < CHECKED; index++)
        reg_check(weight_address(user, checked_element(index)),
                  weight_read_value(frame_weight[user][index][0], frame_weight[user][index][1]),
                  $sformatf("design: regressor snapshot and weight writer, user %0d with random samples", user));
    end

    // STILL IDLE
    // The frames have stopped, so no phase moves and no user dumps.
    repeat (FRAME_IDLE_CYCLES)
      @(posedge clk);
    frame_check_phases(samples, idle);
    if (received_symbols.size() != symbols_after_stop)
      error($sformatf("%0d symbols after the frames stopped (design: frame schedule)",
                      received_symbols.size() - symbols_after_stop));
  endtask
