`timescale 1ns/1ps

module mar_users_tb;

  import mar_pkg::*;

  // SCENARIO
  // Every user of every partition is active, each a BPSK user with its own
  // Gold code, direction and carrier phase. The directions are orthogonal
  // across the 32 elements, and each carrier phase sits at the centre of a
  // rotator table step. Dump lengths differ between partitions, so dumps
  // meet in the loop in changing patterns, all four at times.
  localparam int U = USERS_PER_PARTITION;
  localparam int SLOT = SLOT_CYCLES;
  localparam int SAMPLES = 640;                               // a whole number of dumps for every user
  localparam int MAX_DUMPS = 24;
  localparam int SHIFT = 6;
  localparam real AMPLITUDE = 0.45;
  localparam int WEIGHT = 1000;
  localparam real NOISE = 0.2;                                // standard deviation of I and Q, in element LSB
  localparam real TURN = 6.28318530717959;                    // radians

  // LIMITS
  localparam int QUIET_LIMIT = 12;
  localparam int CONTENTION_LIMIT = (U == 6) ? 28 : 18;
  localparam int OFFSET_LIMIT = 20;
  localparam int PROMPT_LEAST = 300;                          // |PI12| of a clean symbol is 900 to 1800

  localparam int PARTITION_CHIPS [PARTITIONS] = '{16, 16, 24, 32};

  function automatic int chips_of(input int user);
    return PARTITION_CHIPS[user / U];
  endfunction

  function automatic int dumps_of(input int user);
    return SAMPLES / (2 * chips_of(user));
  endfunction

  function automatic int spatial_of(input int user);
    return (5 * user + 3) % 32;
  endfunction

  function automatic int carrier_step_of(input int user);
    return (37 * user + 11) % 256;
  endfunction

  function automatic int set_of(input int user);
    return (3 * user + 1) % 8;
  endfunction

  function automatic logic [9:0] seed_of(input int user);
    return 10'((97 * user + 'h2aa) % 1023 + 1);
  endfunction

  function automatic logic [31:0] data_of(input int user);
    return 32'hB5C3_96E1 ^ (32'h9E37_79B9 * 32'(user + 1));
  endfunction

  // HARNESS
  localparam string BENCH_NAME = "USERS";
  localparam string BENCH_TAG = $sformatf(" U=%0d", U);
  localparam string BENCH_TITLE = "users";

  `include "mar_harness.svh"

  // SIGNAL
  localparam int MAX_CHIPS = SAMPLES / 2;

  logic [255:0] sample_memory [SAMPLES];
  logic [USERS-1:0][MAX_CHIPS-1:0] chip_negative;
  bit invert_expected = 1'b0;                                 // bad-input run: expect every data bit inverted

  function automatic bit bit_negative(input int user, input int dump);
    return data_of(user)[dump % 32] ^ invert_expected;
  endfunction

  function automatic real gaussian();
    real first;
    real second;
    first = (real'($urandom_range(1 << 30)) + 1.0) / (real'(1 << 30) + 2.0);
    second = real'($urandom_range(1 << 30)) / real'(1 << 30);
    return $sqrt(-2.0 * $ln(first)) * $cos(TURN * second);
  endfunction

  function automatic logic [3:0] quantize(input real value);
    int level;
    level = int'($floor(value + 0.5));
    if (level > 7)
      level = 7;
    if (level < -8)
      level = -8;
    return 4'(level);
  endfunction

  // Gold code: chip bit 1 is -1
  task automatic make_codes();
    for (int user = 0; user < USERS; user++) begin
      logic [9:0] g1;
      logic [9:0] g2;
      g1 = '1;
      g2 = seed_of(user);
      for (int chip = 0; chip < MAX_CHIPS; chip++) begin
        chip_negative[user][chip] = g1[9] ^ g2[9];
        g1 = {g1[8:0], g1[2] ^ g1[9]};
        g2 = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9]};
      end
    end
  endtask

  // Sample n carries chip n/2. The code NCO starts a quarter chip in, so that
  // a small code rate error from the loop never moves a chip boundary.
  task automatic make_samples();
    for (int n = 0; n < SAMPLES; n++) begin
      int chip;
      chip = n / 2;
      for (int element = 0; element < ELEMENTS; element++) begin
        real value_i;
        real value_q;
        value_i = NOISE * gaussian();
        value_q = NOISE * gaussian();
        for (int user = 0; user < USERS; user++) begin
          real angle;
          real sign;
          sign = (chip_negative[user][chip] ^ data_of(user)[(chip / chips_of(user)) % 32]) ? -1.0 : 1.0;
          angle = TURN * (real'(spatial_of(user) * element) / 32.0 + (real'(carrier_step_of(user)) + 0.5) / 256.0);
          value_i += sign * AMPLITUDE * $cos(angle);
          value_q += sign * AMPLITUDE * $sin(angle);
        end
        sample_memory[n][8 * element +: 8] = {quantize(value_i), quantize(value_q)};
      end
    end
  endtask

  // SETUP
  function automatic logic [11:0] user_address(input int user, input int r);
    return 12'h200 + 12'(128 * (user / U) + 16 * (user % U) + r);
  endfunction

  function automatic logic [11:0] loop_address(input int user, input int r);
    return 12'h100 + 12'(8 * user + r);
  endfunction

  task automatic setup();
    reg_write(12'h003, 32'h0A06_0905);                          // KP_CARRIER 5, KI_CARRIER 9, KP_CODE 6, KI_CODE 10
    reg_write(12'h004, 32'd11500);
    reg_write(12'h005, 32'd3000);
    reg_write(12'h006, 32'd0);
    reg_write(12'h007, 32'((64'd1 << USERS) - 1));

    for (int user = 0; user < USERS; user++) begin
      // steering weights, conjugate of the direction
      reg_write(12'h008, 32'(set_of(user)));
      for (int element = 0; element < ELEMENTS; element++) begin
        real angle;
        int weight_i;
        int weight_q;
        angle = TURN * real'(spatial_of(user) * element) / 32.0;
        weight_i = int'($floor(real'(WEIGHT) * $cos(angle) + 0.5));
        weight_q = int'($floor(-real'(WEIGHT) * $sin(angle) + 0.5));
        reg_write(12'h800 + 12'(256 * (user / U) + 32 * (user % U) + element), {4'h0, 12'(weight_i), 4'h0, 12'(weight_q)});
      end

      // loop state at the truth
      reg_write(loop_address(user, 0), 32'h0);
      reg_write(loop_address(user, 1), 32'h1000_0000);
      reg_write(loop_address(user, 2), 32'h0);

      // NCO and code
      reg_write(user_address(user, 1), 32'(seed_of(user)));
      reg_write(user_address(user, 2), 32'h0);
      reg_write(user_address(user, 3), 32'h1000_0000);
      reg_write(user_address(user, 4), {8'(carrier_step_of(user)), 24'h80_0000});
      reg_write(user_address(user, 5), 32'h0800_0000);
      reg_write(user_address(user, 0), 32'h1 | (32'(set_of(user)) << 4) | (32'(SHIFT) << 8) | (32'(chips_of(user)) << 16));
    end
    reg_write(12'h001, 32'h1);
  endtask

  // BROADCAST
  // Beats at slot cycles 0, 2, 4 and 6 up to U = 4, and 0 to 3 above, in
  // every slot of a user and never in the idle tail of the frame.
  bit     monitors_on = 1'b0;
  int     frames = 0;
  longint frame_first = -1;                                   // cycle of elem_first at the broadcast register
  longint frame_start [SAMPLES + 64];                         // partition frame cycle 0 of each frame
  int     broadcast_errors = 0;

  function automatic void broadcast_error(input string message);
    broadcast_errors++;
    if (broadcast_errors <= 5)
      error({message, " (interface: element beats)"});
  endfunction

  always @(negedge clk) begin
    if (monitors_on) begin
      int position;
      int slot;
      int slot_cycle;
      bit expected;
      int beat;
      if (dut.elem_valid && dut.elem_first) begin
        if (frame_first >= 0 && cycle - frame_first != 40)
          broadcast_error($sformatf("elem_first %0d cycles after the previous one, expected 40", cycle - frame_first));
        frame_first = cycle;
        if (frames < SAMPLES + 64)
          frame_start[frames] = cycle + 1;
        frames++;
      end
      if (frame_first >= 0) begin
        position = int'(cycle - frame_first);
        slot = position / SLOT;
        slot_cycle = position % SLOT;
        expected = 1'b0;
        beat = 0;
        if (position < 40 && slot < U) begin
          if (U <= 4) begin
            expected = slot_cycle < 8 && slot_cycle % 2 == 0;
            beat = slot_cycle / 2;
          end else begin
            expected = slot_cycle < 4;
            beat = slot_cycle;
          end
        end
        if (dut.elem_valid !== expected)
          broadcast_error($sformatf("frame %0d cycle %0d: elem_valid %b, expected %b", frames - 1, position, dut.elem_valid,
                                    expected));
        if (dut.elem_first && position != 0)
          broadcast_error($sformatf("frame %0d cycle %0d: elem_first outside beat 0 of slot 0", frames - 1, position));
        if (expected && dut.elem_valid) begin
          logic [63:0] wanted;
          wanted = (frames - 1 < SAMPLES) ? sample_memory[frames - 1][64 * beat +: 64] : '0;
          if (dut.elem_beat !== wanted)
            broadcast_error($sformatf("frame %0d slot %0d beat %0d: elem_beat %016h, expected %016h", frames - 1, slot, beat,
                                      dut.elem_beat, wanted));
        end
      end
    end
  end

  // DUMPS
  // Event edges as in the loop latency test: a dump beat seen in cycle n
  // left at edge n, and a macro write seen at the pins in cycle n lands at
  // edge n+1.
  int     dump_count [USERS];
  longint dump_launch [USERS][MAX_DUMPS];
  realtime dump_time [USERS][MAX_DUMPS];
  int     dump_rank [USERS][MAX_DUMPS];
  int     dump_updates [USERS][MAX_DUMPS];
  int     dump_arrival [USERS][MAX_DUMPS];                    // frame cycle with the rate update in the partition input register
  int     dump_writes [USERS][MAX_DUMPS];
  longint dump_write [USERS][MAX_DUMPS];
  int     dump_updated [USERS];
  int     dump_written [USERS];
  int     waiting [PARTITIONS][$];                            // users with a dump that the loop has not taken
  int     second_user [PARTITIONS];                           // local user of a second beat due, or -1
  longint take_edges [$];
  int     offset_first = -1;

  always @(negedge clk) begin
    if (monitors_on) begin
      for (int p = 0; p < PARTITIONS; p++) begin
        logic [63:0] beat;
        beat = dut.dump_data[p];

        // beats on the dump bus
        if (second_user[p] >= 0
            && !(dut.dump_valid[p] && beat[63:61] == DUMP_KIND_SECOND && int'(beat[60:58]) == second_user[p]))
          error($sformatf("partition %0d: second dump beat of local user %0d missing, seen valid %b beat %016h (interface: dump bus)",
                          p, second_user[p], dut.dump_valid[p], beat));
        second_user[p] = -1;
        if (dut.dump_valid[p] && beat[63:61] == DUMP_KIND_FIRST) begin
          int user;
          int dump;
          int frame;
          int offset;
          user = p * U + int'(beat[60:58]);
          second_user[p] = int'(beat[60:58]);
          if (int'(beat[60:58]) >= U || beat[57:48] != '0) begin
            error($sformatf("partition %0d: dump beat %016h has no legal local user (interface: dump bus)", p, beat));
          end else if (dump_count[user] >= dumps_of(user)) begin
            error($sformatf("user %0d: dump %0d, only %0d expected (design: dump)", user, dump_count[user], dumps_of(user)));
          end else begin
            dump = dump_count[user];
            dump_count[user]++;
            dump_launch[user][dump] = cycle;
            dump_time[user][dump] = $realtime;
            dump_rank[user][dump] = -1;
            dump_updates[user][dump] = 0;
            dump_arrival[user][dump] = -1;
            dump_writes[user][dump] = 0;
            waiting[p].push_back(user);
            frame = (dump + 1) * 2 * chips_of(user) - 1;
            offset = int'(cycle - (frame_start[frame] + longint'((user % U) * SLOT)));
            if (offset_first < 0)
              offset_first = offset;
            if (offset != offset_first || offset < 0 || offset > OFFSET_LIMIT)
              error($sformatf("user %0d dump %0d: first beat %0d cycles after the start of its last slot, first dump %0d, limit %0d (design: dump)",
                              user, dump, offset, offset_first, OFFSET_LIMIT));
          end
        end

        // loop takes the oldest dump of the partition at the next edge
        if (dut.queue_take[p]) begin
          if (waiting[p].size() == 0) begin
            error($sformatf("loop takes a dump of partition %0d that never left it", p));
          end else begin
            int user;
            int dump;
            user = waiting[p].pop_front();
            dump = dump_count[user] - 1;
            for (int k = 0; k < dump_count[user]; k++)
              if (dump_rank[user][k] < 0) begin
                dump = k;
                break;
              end
            dump_rank[user][dump] = 0;
            for (int k = take_edges.size() - 1; k >= 0 && take_edges[k] >= dump_launch[user][dump] + 2; k--)
              dump_rank[user][dump]++;
            take_edges.push_back(cycle + 1);
          end
        end

        // rate update registered at the port cluster
        if (dut.upd_valid[p] && dut.upd_data[p][63:61] == UPDATE_KIND_RATE) begin
          int user;
          int dump;
          user = p * U + int'(dut.upd_data[p][60:58]);
          dump = dump_updated[user];
          if (int'(dut.upd_data[p][60:58]) >= U || dump >= dump_count[user]) begin
            error($sformatf("partition %0d: rate update %016h without a dump of its user", p, dut.upd_data[p]));
          end else begin
            dump_updates[user][dump]++;
            dump_arrival[user][dump] = int'((cycle + 1 - frame_start[0]) % 40);
            dump_updated[user]++;
          end
        end

        // rate rows written at the NCO macro
        if (nco_enable[p] && nco_write[p] && !nco_address[p][0]) begin
          int user;
          int dump;
          user = p * U + int'(nco_address[p][5:1]);
          if (int'(nco_address[p][5:1]) >= U || dump_written[user] >= dump_count[user]) begin
            error($sformatf("partition %0d: rate row %0d written without a dump", p, nco_address[p]));
          end else begin
            dump = dump_written[user];
            dump_writes[user][dump]++;
            dump_write[user][dump] = cycle + 1;
            dump_written[user]++;
          end
        end
      end
    end
  end

  // SYMBOLS
  int symbol_count [USERS];

  // sym_ready is held high, so every cycle with sym_valid moves a symbol
  always @(negedge clk) begin
    if (monitors_on && sym_valid) begin
      int user;
      int position;
      logic signed [11:0] prompt;
      user = int'(sym_data[28:24]);
      if (user >= USERS || sym_data[30:29] != 2'b00) begin
        error($sformatf("symbol %08h: no active user has that number (interface: symbol link)", sym_data));
      end else begin
        position = symbol_count[user];
        symbol_count[user]++;
        prompt = sym_data[23:12];
        if (position >= dumps_of(user))
          error($sformatf("user %0d: symbol %0d, only %0d expected", user, position, dumps_of(user)));
        else if ((prompt < 0) != bit_negative(user, position) || (prompt < 0 ? -prompt : prompt) < PROMPT_LEAST)
          error($sformatf("user %0d symbol %0d: PI12 %0d, expected sign %s and magnitude at least %0d (design: tracking loop)",
                          user, position, prompt, bit_negative(user, position) ? "-" : "+", PROMPT_LEAST));
        if (position <= 6 && sym_data[31])
          error($sformatf("user %0d symbol %0d: locked before eight dumps (design: tracking loop)", user, position));
        if (position >= 8 && !sym_data[31])
          error($sformatf("user %0d symbol %0d: not locked (design: tracking loop)", user, position));
      end
    end
  end

  // RESULTS
  int latency_count [5];
  int latency_low [5];
  int latency_high [5];
  bit arrival_seen [5][40];

  function automatic string cycle_list(input int rank);
    string cycles;
    bit seen [40];
    cycles = "";
    for (int position = 0; position < 40; position++)
      seen[position] = 1'b0;
    for (int position = 0; position < 40; position++)
      if (arrival_seen[rank][position])
        seen[(position < U * SLOT) ? position % SLOT : position] = 1'b1;
    for (int position = 0; position < 40; position++)
      if (seen[position])
        cycles = {cycles, (cycles == "") ? "" : " ", (position < SLOT) ? $sformatf("%0d", position) : $sformatf("t%0d", position)};
    return cycles;
  endfunction

  task automatic check_results();
    int total;
    total = 0;
    for (int rank = 0; rank < 5; rank++) begin
      latency_count[rank] = 0;
      latency_low[rank] = 1000;
      latency_high[rank] = 0;
      for (int position = 0; position < 40; position++)
        arrival_seen[rank][position] = 1'b0;
    end

    for (int user = 0; user < USERS; user++) begin
      total += dump_count[user];
      if (dump_count[user] != dumps_of(user))
        error($sformatf("user %0d: %0d dumps, expected %0d (design: dump)", user, dump_count[user], dumps_of(user)));
      if (symbol_count[user] != dumps_of(user))
        error($sformatf("user %0d: %0d symbols, expected %0d (design: tracking loop)", user, symbol_count[user], dumps_of(user)));
      for (int dump = 0; dump < dump_count[user]; dump++) begin
        int latency;
        int rank;
        if (dump_rank[user][dump] < 0 || dump_updates[user][dump] != 1 || dump_writes[user][dump] != 1) begin
          error($sformatf("user %0d dump %0d: taken %b, %0d rate updates and %0d rate writes, expected one each (design: tracking loop, carrier NCO)",
                          user, dump, dump_rank[user][dump] >= 0, dump_updates[user][dump], dump_writes[user][dump]));
          continue;
        end
        latency = int'(dump_write[user][dump] - dump_launch[user][dump]);
        rank = (dump_rank[user][dump] > 4) ? 4 : dump_rank[user][dump];
        latency_count[rank]++;
        latency_low[rank] = (latency < latency_low[rank]) ? latency : latency_low[rank];
        latency_high[rank] = (latency > latency_high[rank]) ? latency : latency_high[rank];
        arrival_seen[rank][dump_arrival[user][dump]] = 1'b1;
        if (dump_rank[user][dump] == 0 && latency > QUIET_LIMIT)
          error($sformatf("user %0d dump %0d launched at %0.1f ns: loop latency %0d without contention, limit %0d (design: loop latency)",
                          user, dump, dump_time[user][dump], latency, QUIET_LIMIT));
        if (latency > CONTENTION_LIMIT)
          error($sformatf("user %0d dump %0d launched at %0.1f ns: loop latency %0d behind %0d dumps, update at slot cycle %0d, limit %0d (design: worst loop latency by U)",
                          user, dump, dump_time[user][dump], latency, dump_rank[user][dump], dump_arrival[user][dump] % SLOT,
                          CONTENTION_LIMIT));
      end
    end

    // lock count after the run
    for (int user = 0; user < USERS; user++) begin
      logic [31:0] value;
      reg_read(loop_address(user, 2), value);
      if (value[3:0] < 4'd8)
        error($sformatf("user %0d: lock count %0d after %0d dumps, expected at least 8 (design: tracking loop)", user, value[3:0],
                        dumps_of(user)));
    end

    if (frames < SAMPLES)
      error($sformatf("%0d frames broadcast, %0d samples sent (design: sample assembly)", frames, SAMPLES));
    if (total == 0)
      error("no dumps observed");

    $display("U=%0d: %0d users, slot %0d cycles, %0d frames, %0d dumps, first beat %0d cycles after the start of the slot",
             U, USERS, SLOT, frames, total, offset_first);
    $display("U=%0d: rank  dumps  latency  update slot cycles (t: idle frame cycle)", U);
    for (int rank = 0; rank < 5; rank++)
      $display("U=%0d: %4s  %5d  %7s  %s", U, (rank < 4) ? $sformatf("%0d", rank) : ">3", latency_count[rank],
               latency_count[rank] ? $sformatf("%0d-%0d", latency_low[rank], latency_high[rank]) : "-", cycle_list(rank));
    for (int rank = 0; rank < 3; rank++)
      if (latency_count[rank] == 0)
        error($sformatf("no dump at contention rank %0d", rank));
    if (latency_count[3] + latency_count[4] == 0)
      error("no dump behind three or more others");
  endtask

  // RUN
  initial
    run();

  task automatic run();
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 3;
    void'($urandom(seed));
    invert_expected = $test$plusargs("invert_expected");
    for (int user = 0; user < USERS; user++) begin
      dump_count[user] = 0;
      dump_updated[user] = 0;
      dump_written[user] = 0;
      symbol_count[user] = 0;
    end
    for (int p = 0; p < PARTITIONS; p++)
      second_user[p] = -1;
    make_codes();
    make_samples();

    release_reset();

    setup();
    monitors_on = 1'b1;
    for (int n = 0; n < SAMPLES; n++)
      send_sample(sample_memory[n]);
    stop_run();

    check_results();
    finish_run();
  endtask

endmodule
