  // DUMP LIMITS AND ONE WEIGHT STEP
  // Every frame carries one constant sample, with sixteen elements non-zero,
  // one in each weight word. The carrier stands at phase 0 and every user
  // runs a chip a sample, so the first dump of a user holds 17 samples and
  // its accumulators are the rotated sample times the sum of its prompt
  // chips. Each user's weights place that dump at a chosen value. The frames
  // stop after every user's first update has finished and before any second
  // dump, so each user sends one symbol and its weights take one step. The
  // lock words start at zero, so no symbol is locked.
  localparam int STEP_USERS = 8;
  localparam int STEP_ELEMENTS = 16;
  localparam int STEP_SET = 5;
  localparam int STEP_MU = 6;
  localparam int STEP_REFERENCE = 1000;
  localparam int STEP_FRAMES = 30;
  localparam int STEP_CHIPS = 16;
  localparam logic [31:0] STEP_CODE_RATE = 32'h1FFF_FFFF;

  // per partition: a user with PI far below the negative limit, and a user
  // whose error has a negative I part
  localparam int STEP_USER [STEP_USERS] = '{0, 3, 5, 6, 10, 9, 15, 12};
  localparam int STEP_SHIFT [STEP_USERS] = '{1, 4, 1, 2, 1, 3, 1, 5};
  localparam longint STEP_SUM_I [STEP_USERS] = '{-2129920, 192000, -2129920, 160000, -2129920, -4800, -2129920, 640000};
  localparam longint STEP_SUM_Q [STEP_USERS] = '{10000, -112000, -10000, 28000, 10000, -56000, -10000, 224000};

  int step_seed [STEP_USERS];
  int step_chips [STEP_USERS];                // prompt chip sum of the first dump
  int step_weight [STEP_USERS][STEP_ELEMENTS][2];
  int step_element_i [STEP_ELEMENTS];
  int step_element_q [STEP_ELEMENTS];

  // element of word k in macro m, at a different place in each word
  function automatic int step_element(input int index);
    int word;
    int macro;
    word = index / 2;
    macro = index % 2;
    return 4 * word + 2 * macro + (word + macro) % 2;
  endfunction

  function automatic int first_dump_chips(input int seed);
    int sum;
    sum = gold_chip(10'(seed), 0);
    for (int chip = 0; chip < STEP_CHIPS; chip++)
      sum += gold_chip(10'(seed), chip);
    return sum;
  endfunction

  function automatic longint saturate(input longint value, input int bits);
    longint limit;
    limit = longint'(1) << (bits - 1);
    if (value >= limit)
      return limit - 1;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int sign_of(input longint value);
    return (value < 0) ? -1 : 1;
  endfunction

  function automatic logic [255:0] step_sample();
    logic [255:0] sample;
    sample = '0;
    for (int index = 0; index < STEP_ELEMENTS; index++)
      sample[8 * step_element(index) +: 8] = {4'(step_element_i[index]), 4'(step_element_q[index])};
    return sample;
  endfunction

  // weights that give the wanted accumulators, as near as whole weights allow
  function automatic void choose_step_weights(input int index);
    real cosine;
    real sine;
    real rotated_i;
    real rotated_q;
    real beam_i;
    real beam_q;
    cosine = 255.0;
    sine = 3.0;
    rotated_i = real'(STEP_SUM_I[index]) / real'(step_chips[index]);
    rotated_q = real'(STEP_SUM_Q[index]) / real'(step_chips[index]);
    beam_i = 256.0 * (rotated_i * cosine - rotated_q * sine) / (cosine * cosine + sine * sine);
    beam_q = 256.0 * (rotated_q * cosine + rotated_i * sine) / (cosine * cosine + sine * sine);
    for (int element = 0; element < STEP_ELEMENTS; element++) begin
      real part_i;
      real part_q;
      real size;
      int x_i;
      int x_q;
      x_i = step_element_i[element];
      x_q = step_element_q[element];
      size = real'(x_i * x_i + x_q * x_q);
      part_i = (beam_i * x_i + beam_q * x_q) / (size * STEP_ELEMENTS);
      part_q = (beam_q * x_i - beam_i * x_q) / (size * STEP_ELEMENTS);
      step_weight[index][element][0] = int'(saturate(longint'($rtoi(part_i + ((part_i < 0) ? -0.5 : 0.5))), 12));
      step_weight[index][element][1] = int'(saturate(longint'($rtoi(part_q + ((part_q < 0) ? -0.5 : 0.5))), 12));
    end
  endfunction

  // accumulators and P16 of the first dump, from the weights as written
  function automatic void step_dump(input int index, output longint value_i, output longint value_q);
    longint sum_i;
    longint sum_q;
    step_accumulators(index, sum_i, sum_q, value_i, value_q);
  endfunction

  function automatic void step_accumulators(input int index, output longint sum_i, output longint sum_q,
                                            output longint value_i, output longint value_q);
    longint beam_i;
    longint beam_q;
    longint rotated_i;
    longint rotated_q;
    int shift;
    beam_i = 0;
    beam_q = 0;
    for (int element = 0; element < STEP_ELEMENTS; element++) begin
      longint w_i;
      longint w_q;
      w_i = step_weight[index][element][0];
      w_q = step_weight[index][element][1];
      beam_i += w_i * step_element_i[element] - w_q * step_element_q[element];
      beam_q += w_i * step_element_q[element] + w_q * step_element_i[element];
    end
    rotated_i = (beam_i * 255 + beam_q * 3 + 128) >>> 8;
    rotated_q = (beam_q * 255 - beam_i * 3 + 128) >>> 8;
    shift = STEP_SHIFT[index];
    sum_i = rotated_i * step_chips[index];
    sum_q = rotated_q * step_chips[index];
    value_i = saturate((sum_i + (longint'(1) << (shift - 1))) >>> shift, 16);
    value_q = saturate((sum_q + (longint'(1) << (shift - 1))) >>> shift, 16);
  endfunction

  function automatic logic [31:0] step_symbol(input int index);
    longint value_i;
    longint value_q;
    step_dump(index, value_i, value_q);
    return (32'(STEP_USER[index]) << 24) | (32'(saturate((value_i + 8) >>> 4, 12)) & 32'hFFF) << 12
           | (32'(saturate((value_q + 8) >>> 4, 12)) & 32'hFFF);
  endfunction

  // one sign-sign step from the first dump's error and the regressor of its last sample
  function automatic int stepped_weight(input int index, input int element, input int part);
    longint value_i;
    longint value_q;
    int error_i;
    int error_q;
    int chip;
    int a;
    int b;
    int step;
    step_dump(index, value_i, value_q);
    error_i = sign_of(STEP_REFERENCE * sign_of(value_i) - value_i);
    error_q = sign_of(-value_q);
    chip = gold_chip(10'(step_seed[index]), STEP_CHIPS - 1);
    a = chip * sign_of(step_element_i[element]);
    b = chip * sign_of(step_element_q[element]);
    step = (part == 0) ? (error_i * a + error_q * b) / 2 : (error_q * a - error_i * b) / 2;
    return int'(saturate(longint'(step_weight[index][element][part] + step * (1 << STEP_MU)), 12));
  endfunction

  task automatic test_dump_limits_and_step();
    int count [USERS];
    int expected_index [USERS];
    logic [USERS-1:0] enabled;
    core_reset_pulse(120.0);
    repeat (20)
      @(posedge clk);

    // SAMPLE AND SEEDS
    for (int element = 0; element < STEP_ELEMENTS; element++) begin
      step_element_i[element] = (element % 4 < 2) ? 7 : -8;
      step_element_q[element] = (element % 2 == 0) ? -8 : 7;
    end
    enabled = '0;
    for (int index = 0; index < STEP_USERS; index++) begin
      int seed;
      int chips;
      seed = int'(own_seed(STEP_USER[index]));
      chips = first_dump_chips(seed);
      while (seed == 0 || (chips > -5 && chips < 5)) begin
        seed = (seed + 1) % 1024;
        chips = first_dump_chips(seed);
      end
      step_seed[index] = seed;
      step_chips[index] = chips;
      choose_step_weights(index);
      enabled[STEP_USER[index]] = 1'b1;
    end
    for (int index = 0; index < STEP_USERS; index++) begin
      longint sum_i;
      longint sum_q;
      longint value_i;
      longint value_q;
      step_accumulators(index, sum_i, sum_q, value_i, value_q);
      note($sformatf("user %0d: seed %0d, chip sum %0d, shift %0d, accumulators %0d and %0d, dump values %0d and %0d",
                     STEP_USER[index], step_seed[index], step_chips[index], STEP_SHIFT[index], sum_i, sum_q, value_i, value_q));
    end

    // SETUP
    reg_write(ADDRESS_WEIGHT_SET, STEP_SET);
    for (int index = 0; index < STEP_USERS; index++)
      for (int element = 0; element < STEP_ELEMENTS; element++)
        reg_write(weight_address(STEP_USER[index], step_element(element)),
                  weight_word(step_weight[index][element][0], step_weight[index][element][1]));
    own_setup(enabled, STEP_CODE_RATE, '0, '0, STEP_REFERENCE, STEP_MU);
    for (int index = 0; index < STEP_USERS; index++) begin
      reg_write(user_address(STEP_USER[index], CODE_SEED), step_seed[index]);
      expected_index[STEP_USER[index]] = index;
    end
    for (int index = 0; index < STEP_USERS; index++)
      reg_write(user_address(STEP_USER[index], CONFIG),
                config_word(1'b1, 1'b1, STEP_SET, STEP_SHIFT[index], STEP_CHIPS));

    // FRAMES
    clear_received();
    check_mode = CHECK_LOG;
    symbols_allowed = 1'b1;
    ready_percent = 100;
    front_end_stop = 1'b0;
    frames_sent = 0;
    reg_write(ADDRESS_CONTROL, 32'h1);
    for (int frame = 0; frame < STEP_FRAMES; frame++)
      send_period(step_sample(), PATTERN_NORMAL);
    stop_run();
    repeat (400)
      @(posedge clk);

    // SYMBOLS
    for (int user = 0; user < USERS; user++)
      count[user] = 0;
    foreach (received_symbols[position]) begin
      logic [31:0] symbol;
      logic [31:0] expected;
      int user;
      symbol = received_symbols[position];
      user = int'(symbol[28:24]);
      if (user >= USERS || !enabled[user])
        continue;
      count[user]++;
      expected = step_symbol(expected_index[user]);
      if (symbol !== expected)
        error($sformatf("user %0d, first dump with shift %0d and chip sum %0d: symbol %08h, expected %08h (design: dump, v = sat16((acc + 2^(d-1)) >>> d); tracking loop)",
                        user, STEP_SHIFT[expected_index[user]], step_chips[expected_index[user]], symbol, expected));
    end
    for (int user = 0; user < USERS; user++)
      if (count[user] != (enabled[user] ? 1 : 0))
        error($sformatf("user %0d: %0d symbols in %0d frames of %0d chips, expected %0d (design: dump)", user, count[user],
                        STEP_FRAMES, STEP_CHIPS, enabled[user] ? 1 : 0));

    // WEIGHTS
    for (int index = 0; index < STEP_USERS; index++)
      for (int element = 0; element < STEP_ELEMENTS; element++)
        reg_check(weight_address(STEP_USER[index], step_element(element)),
                  weight_read_value(stepped_weight(index, element, 0), stepped_weight(index, element, 1)),
                  $sformatf("design: weight writer, one step of user %0d from the signs of its first error", STEP_USER[index]));
    note($sformatf("%0d users dumped once at chosen values and stepped their weights once", STEP_USERS));
  endtask
