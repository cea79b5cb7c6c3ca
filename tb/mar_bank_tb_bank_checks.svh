  // EDGE TIMES
  real bank_clk_time = 0.0;                   // last rising clk edge
  real bank_clk_period = 7.407;
  real bank_reg_time = 0.0;                   // last rising reg_clk edge
  real bank_reg_period = 40.0;
  longint bank_take_cycle = 0;                // cycle at the first reg_clk edge after reg_req rose

  always @(posedge clk) begin
    if (bank_clk_time > 0.0)
      bank_clk_period = $realtime - bank_clk_time;
    bank_clk_time = $realtime;
  end

  always @(posedge reg_clk) begin
    if (bank_reg_time > 0.0)
      bank_reg_period = $realtime - bank_reg_time;
    bank_reg_time = $realtime;
  end

  always @(posedge reg_req) begin
    @(posedge reg_clk);
    bank_take_cycle = cycle;
  end

  // the cycle at the reg_clk edge that takes a request raised at the next falling edge
  function automatic longint bank_predicted_take();
    return cycle + longint'($floor(($realtime + 1.5 * bank_reg_period - bank_clk_time) / bank_clk_period));
  endfunction

  // CORE RESET RELEASE
  // A request held through a core reset is taken when the core leaves
  // reset, at the second clk edge after rst_n rises. An access taken at
  // clk edge n is decoded in the cycle that ends at edge n + 4, and its
  // acknowledge is seen at the fourth reg_clk edge after that edge. The
  // release is placed so that in two of the three resets a reg_clk edge
  // falls between the fifth and sixth clk edges, where a core released one
  // edge early would acknowledge a reg_clk cycle sooner.
  localparam int RELEASE_EDGES = 2;
  localparam int DECODE_EDGES = 4;
  localparam int ACK_REG_EDGES = 4;

  task automatic core_release_edge();
    string section;
    section = "integration notes, resets: rst_n is released two clk edges after the pin rises; design: resets, a pending request is performed after the core leaves reset";
    for (int trial = 0; trial < 3; trial++) begin
      real asserted;
      real released;
      real decoded;
      real expected;
      logic [31:0] data;
      bit telling;

      @(negedge clk);
      rst_n = 1'b0;
      symbols_allowed = 1'b0;
      front_end_stop = 1'b1;
      asserted = $realtime;
      data = 32'h0000_5A00 + 32'(trial);
      repeat (3)
        @(posedge reg_clk);
      fork
        reg_write(ADDRESS_REFERENCE, data);
      join_none
      repeat (3)
        @(posedge reg_clk);
      if (!port_busy || !reg_req)
        error("no register request held in the core reset (bench)");

      // release 1 ns after a clk edge
      forever begin
        real fifth;
        real sixth;
        real next_reg;
        @(posedge clk);
        fifth = $realtime + real'(RELEASE_EDGES + DECODE_EDGES - 1) * bank_clk_period;
        sixth = fifth + bank_clk_period;
        next_reg = bank_reg_time + bank_reg_period;
        while (next_reg <= fifth)
          next_reg += bank_reg_period;
        telling = next_reg > fifth + 1.0 && next_reg < sixth - 1.0;
        if ($realtime - asserted >= 160.0 && (telling ? trial < 2 : trial == 2 && next_reg > sixth + 1.0))
          break;
      end
      #1.0;
      rst_n = 1'b1;
      core_release_time = $realtime;
      released = $realtime;

      repeat (RELEASE_EDGES + DECODE_EDGES)
        @(posedge clk);
      decoded = $realtime;
      @(posedge reg_clk);
      expected = $realtime + real'(ACK_REG_EDGES - 1) * bank_reg_period;
      wait (!port_busy);
      if (last_ack_time < expected - 1.0 || last_ack_time > expected + 1.0)
        error($sformatf("write requested in a core reset released at %0.3f ns: reg_ack seen at %0.3f ns, expected at %0.3f ns, the fourth reg_clk edge after the decode edge at %0.3f ns (%s)",
                        released, last_ack_time, expected, decoded, section));
      reg_check(ADDRESS_REFERENCE, data, "design: resets, a pending write is applied after the reset");
      note($sformatf("core reset released at %0.3f ns, %sreg_clk edge between the fifth and sixth clk edges, acknowledge at %0.3f ns",
                     released, telling ? string'("a ") : string'("no "), last_ack_time));
    end
  endtask

  // RATE UPDATE AND REGISTER BEAT
  // Users of partition 3 are tracked with zero samples, so every dump sends
  // a rate update and then a weight-update command on that partition's
  // update bus. Reads of the partition's user registers are placed so that
  // the register beat is due in the cycle of the rate update, the cycle
  // before it or the one after. A register access must take a cycle without
  // a loop beat and still be answered, and the rates must follow the
  // integrators. The send cycle ends at the fifth clk edge after the take,
  // and the rate update is registered at the edge that writes the lock
  // word back, the fourth edge before the symbol is taken.
  localparam logic [USERS-1:0] MEET_USERS = 16'hF000;
  localparam int MEET_SEND_EDGES = 5;
  localparam int MEET_SYMBOL_EDGES = 4;
  localparam int MEET_HITS = 3;                       // accesses at each of the three offsets
  localparam int MEET_FRAMES = 600;

  function automatic int meet_chips(input int user);
    return 16 + user % LOCAL_USERS;
  endfunction

  function automatic logic [31:0] meet_carrier(input int user);
    return 32'h0000_1357 * 32'(user + 1);
  endfunction

  function automatic longint meet_write_back(input int user);
    return last_symbol_cycle[user] + 40 * meet_chips(user) + 1 - MEET_SYMBOL_EDGES;
  endfunction

  function automatic bit meet_complete(input int hits [3]);
    return hits[0] >= MEET_HITS && hits[1] >= MEET_HITS && hits[2] >= MEET_HITS;
  endfunction

  task automatic rate_register_meet();
    string section;
    int hits [3];
    int accesses;
    int skipped;
    section = "interface: update bus, register accesses use cycles without a loop beat";

    core_reset_pulse(160.0);
    repeat (20)
      @(posedge clk);
    front_end_stop = 1'b0;
    own_setup(MEET_USERS, FAST_CODE, '0, '0, 32'd1000, '0);
    for (int user = 0; user < USERS; user++)
      if (MEET_USERS[user]) begin
        reg_write(loop_address(user, 0), meet_carrier(user));
        reg_write(loop_address(user, 1), FAST_CODE);
      end
    reg_write(ADDRESS_TRACK_ENABLE, 32'(MEET_USERS));
    for (int user = 0; user < USERS; user++)
      if (MEET_USERS[user])
        own_enable(16'(1) << user, config_word(1'b1, 1'b0, 0, 0, meet_chips(user)));

    start_zero_frames();
    hits = '{0, 0, 0};
    accesses = 0;
    skipped = 0;
    while (frames_sent < MEET_FRAMES && !meet_complete(hits)) begin
      int target;
      int offset;
      bit aimed;
      int user;
      int symbols_before;
      longint due;
      longint aim;
      longint predicted;
      logic [11:0] address;
      logic [31:0] expected;
      logic [31:0] value;
      bit done;

      // the next write-back far enough ahead for an idle port and the aim
      target = -1;
      due = 0;
      for (int candidate = 0; candidate < USERS; candidate++)
        if (MEET_USERS[candidate] && received_count[candidate] > 0 && meet_write_back(candidate) >= cycle + 60
            && (target < 0 || meet_write_back(candidate) < due)) begin
          target = candidate;
          due = meet_write_back(candidate);
        end
      if (target < 0 || due > cycle + 200) begin
        repeat (8)
          @(posedge clk);
        continue;
      end

      aim = due - MEET_SEND_EDGES - 1;
      user = 12 + accesses % LOCAL_USERS;
      address = user_address(user, (accesses % 2 == 0) ? CODE_SEED : CONFIG);
      expected = (accesses % 2 == 0) ? 32'(own_seed(user)) : shadow_value(address);
      symbols_before = received_count[target];

      port_acquire();
      repeat (4)
        @(negedge reg_clk);
      do begin
        @(negedge reg_clk);
        predicted = bank_predicted_take();
      end while (predicted < aim);
      offset = int'(predicted - aim);
      aimed = offset <= 2 && hits[offset] < MEET_HITS;
      if (!aimed) begin
        port_release();
        skipped++;
      end else begin
        transfer(1'b0, address, '0, value, done);
        port_release();
        accesses++;
        if (!done || value !== expected)
          error($sformatf("read of %03h near a rate update of user %0d: expected %08h, seen %08h (%s)", address, target,
                          expected, value, section));
      end

      while (received_count[target] == symbols_before && cycle < due + 80)
        @(posedge clk);
      if (received_count[target] == symbols_before) begin
        error($sformatf("user %0d: no symbol within 80 cycles of its write-back due at edge %0d (design: dump)", target, due));
        continue;
      end
      if (aimed) begin
        longint meet;
        meet = bank_take_cycle + MEET_SEND_EDGES - (last_symbol_cycle[target] + 1 - MEET_SYMBOL_EDGES);
        if (meet >= -1 && meet <= 1)
          hits[meet + 1]++;
      end
    end
    note($sformatf("%0d reads of partition 3 aimed at its rate updates, %0d dumps passed over; register beat due one cycle before, at and after the rate update: %0d, %0d, %0d",
                   accesses, skipped, hits[0], hits[1], hits[2]));
    if (!meet_complete(hits))
      error($sformatf("fewer than %0d aimed reads at each offset from a rate update in %0d frames (%s)", MEET_HITS, MEET_FRAMES,
                      section));

    for (int user = 0; user < USERS; user++)
      if (MEET_USERS[user]) begin
        reg_check(user_address(user, CARRIER_RATE), carrier_rate_of(meet_carrier(user)),
                  "design: tracking loop, carrier rate = sat29(Ic') with a zero discriminator");
        reg_check(user_address(user, CODE_RATE), code_rate_of(FAST_CODE),
                  "design: tracking loop, code rate = clamp(Ik', 0, 2^29-1) with a zero discriminator");
      end
    stop_zero_frames();
    check_zero_symbols(MEET_USERS, 1'b1);
  endtask
