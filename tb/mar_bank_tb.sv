`timescale 1ns/1ps

module mar_bank_tb;

  // SIZES
  localparam int LOCAL_USERS = 4;
  localparam int USERS = 16;
  localparam int ELEMENTS = 32;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_WORDS = 8192;
  localparam int MAX_PER_USER = 1024;
  localparam int BUFFER_DEPTH = 256;

  // REGISTER MAP
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h001;
  localparam logic [11:0] ADDRESS_STATUS = 12'h002;
  localparam logic [11:0] ADDRESS_LOOP_GAINS = 12'h003;
  localparam logic [11:0] ADDRESS_REFERENCE = 12'h004;
  localparam logic [11:0] ADDRESS_LOCK_THRESHOLD = 12'h005;
  localparam logic [11:0] ADDRESS_ADAPT_STEP = 12'h006;
  localparam logic [11:0] ADDRESS_TRACK_ENABLE = 12'h007;
  localparam logic [11:0] ADDRESS_WEIGHT_SET = 12'h008;
  localparam logic [11:0] ADDRESS_SYMBOL_LEVEL = 12'h009;
  localparam logic [11:0] ADDRESS_SYMBOLS_DROPPED = 12'h00A;

  localparam logic [31:0] ID_VALUE = 32'h4D41_5242;
  localparam logic [31:0] UNDERRUN = 32'h001;
  localparam logic [31:0] OVERRUN = 32'h002;
  localparam logic [31:0] FRAMING = 32'h004;
  localparam logic [31:0] SYMBOL_OVERFLOW = 32'h008;
  localparam logic [31:0] RUNNING = 32'h100;

  localparam int CONFIG = 0;
  localparam int CODE_SEED = 1;
  localparam int CARRIER_RATE = 2;
  localparam int CODE_RATE = 3;
  localparam int CARRIER_PHASE = 4;
  localparam int CODE_PHASE = 5;

  function automatic logic [11:0] loop_address(input int user, input int r);
    return 12'h100 + 12'(8 * user + r);
  endfunction

  function automatic logic [11:0] user_address(input int user, input int r);
    return 12'h200 + 12'(128 * (user / LOCAL_USERS) + 16 * (user % LOCAL_USERS) + r);
  endfunction

  function automatic logic [11:0] weight_address(input int user, input int element);
    return 12'h800 + 12'(256 * (user / LOCAL_USERS) + 32 * (user % LOCAL_USERS) + element);
  endfunction

  function automatic logic [31:0] config_word(input bit enable, input bit adapt, input int set, input int shift, input int chips);
    return 32'(enable) | (32'(adapt) << 1) | (32'(set) << 4) | (32'(shift) << 8) | (32'(chips) << 16);
  endfunction

  function automatic logic [31:0] weight_word(input int weight_i, input int weight_q);
    return {4'h0, 12'(weight_i), 4'h0, 12'(weight_q)};
  endfunction

  // DESIGN
  real period_ns = 7.407;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [63:0] fe_beat = '0;
  logic fe_valid = 1'b0;
  logic fe_first = 1'b0;
  logic [31:0] sym_data;
  logic sym_valid;
  logic sym_ready = 1'b1;
  logic request = 1'b0;                       // the master's request, cut by its own reset
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [4:0] scan_out;
  wire reg_req = request & reg_rst_n;

  mar_bank dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .fe_beat(fe_beat),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .sym_data(sym_data),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_in(5'b0),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.407;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the register clock starts at an odd phase to the core clock
  initial begin
    #13.3;
    forever #20.0 reg_clk = ~reg_clk;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // VERDICT
  string test_name = "workload";
  int error_count = 0;
  string first_error = "";
  bit monitors_on = 1'b0;
  real watchdog_ns = 2.0e6;

  function automatic void error(input string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= 25)
      $display("error: test=%s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("note: test=%s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test=%s, %0d errors, first: %s", test_name, error_count, first_error);
    $finish;
  endfunction

  function automatic void fatal(input string message);
    error(message);
    finish_bench();
  endfunction

  initial begin
    #1;
    #(watchdog_ns);
    fatal($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
  end

  // REGISTER PORT
  bit port_busy = 1'b0;
  int port_limit = 500;                       // reg_clk cycles for each phase of a transfer
  int last_transfer_cycles = 0;
  real last_ack_time = 0.0;

  task automatic port_acquire();
    while (port_busy)
      @(negedge reg_clk);
    port_busy = 1'b1;
  endtask

  task automatic port_release();
    port_busy = 1'b0;
  endtask

  // One four-phase transfer, driven on the falling edge. done is 0 when a
  // register port reset cut it off before the acknowledge was seen.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] value, output bit done);
    int waited;
    value = '0;
    done = 1'b0;
    last_transfer_cycles = 0;
    @(negedge reg_clk);
    while (!reg_rst_n)
      @(negedge reg_clk);
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    request = 1'b1;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      last_transfer_cycles++;
      if (!reg_rst_n) begin
        request = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      waited++;
      if (waited > port_limit)
        fatal($sformatf("register %s of %03h: no reg_ack within %0d reg_clk cycles (interface: register port protocol)",
                        write ? string'("write") : string'("read"), address, port_limit));
    end
    value = reg_rdata;
    last_ack_time = $realtime;
    done = 1'b1;

    @(negedge reg_clk);
    request = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 12'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      last_transfer_cycles++;
      if (!reg_rst_n || !reg_ack)
        break;
      waited++;
      if (waited > port_limit)
        fatal($sformatf("register access to %03h: reg_ack stays high after reg_req fell (interface: register port protocol)", address));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    port_acquire();
    transfer(1'b1, address, data, unused, done);
    port_release();
    if (!done)
      error($sformatf("write of %08h to %03h cut by a register port reset", data, address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit done;
    port_acquire();
    transfer(1'b0, address, '0, value, done);
    port_release();
    if (!done)
      error($sformatf("read of %03h cut by a register port reset", address));
  endtask

  task automatic reg_check(input logic [11:0] address, input logic [31:0] expected, input string section);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      error($sformatf("read of %03h: expected %08h, seen %08h (%s)", address, expected, value, section));
  endtask

  // REGISTER PORT RULES
  bit request_in_core_reset = 1'b0;

  always @(posedge reg_req)
    request_in_core_reset = !rst_n;

  always @(posedge reg_ack) begin
    if (monitors_on && reg_rst_n && !reg_req)
      error("reg_ack rose while reg_req was low (interface: register port protocol)");
    if (monitors_on && !rst_n && request_in_core_reset)
      error("reg_ack rose for a request raised while the core was in reset (design: resets)");
  end

  always @(negedge reg_ack)
    if (monitors_on && reg_rst_n && reg_req)
      error("reg_ack fell while reg_req was still high (interface: register port protocol)");

  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;
  bit port_reset_between = 1'b0;

  always @(negedge reg_rst_n)
    port_reset_between = 1'b1;

  always @(negedge reg_clk) begin
    if (monitors_on && !port_reset_between && ack_before && reg_ack && reg_rdata !== rdata_before)
      error($sformatf("reg_rdata changed from %08h to %08h while reg_ack was high (interface: register port protocol)",
                      rdata_before, reg_rdata));
    ack_before = reg_ack;
    rdata_before = reg_rdata;
    port_reset_between = !reg_rst_n;
  end

  always @(posedge reg_clk)
    if (monitors_on && !reg_rst_n && (reg_ack || reg_rdata != '0))
      error($sformatf("reg_ack %b, reg_rdata %08h during register port reset, expected both clear (design: resets)",
                      reg_ack, reg_rdata));

  always @(negedge reg_rst_n) begin
    #1.0;
    if (monitors_on && !reg_rst_n && reg_ack)
      error("reg_ack still high 1 ns after the register port reset asserted (design: resets)");
  end

  // SYMBOL COLLECTOR
  localparam int CHECK_LOG = 0;
  localparam int CHECK_CASE = 1;

  int ready_percent = 100;
  int check_mode = CHECK_LOG;
  bit symbols_allowed = 1'b0;
  logic [31:0] received_symbols [$];
  longint received_cycles [$];
  int received_count [USERS];
  longint last_symbol_cycle [USERS];
  logic [31:0] last_symbol [USERS];
  int expected_next = 0;
  bit order_reported = 1'b0;

  always @(negedge clk)
    sym_ready <= ($urandom_range(99) < ready_percent);

  function automatic void clear_received();
    received_symbols.delete();
    received_cycles.delete();
    for (int user = 0; user < USERS; user++) begin
      received_count[user] = 0;
      last_symbol[user] = '0;
      last_symbol_cycle[user] = 0;
    end
    expected_next = 0;
    order_reported = 1'b0;
  endfunction

  logic hold_valid = 1'b0;
  logic [31:0] hold_data = '0;

  always @(posedge clk) begin
    if (monitors_on) begin
      if (!rst_n && sym_valid)
        error("sym_valid high during core reset (design: resets)");
      if (rst_n && hold_valid && (!sym_valid || sym_data !== hold_data))
        error($sformatf("symbol %08h withdrawn or changed to %b/%08h while sym_ready was low (interface: symbol link)",
                        hold_data, sym_valid, sym_data));
      if (rst_n && sym_valid && sym_ready)
        take_symbol(sym_data);
    end
    hold_valid = rst_n && sym_valid && !sym_ready;
    hold_data = sym_data;
  end

  // CASE DATA
  logic [31:0] meta [0:15];
  logic [47:0] setup_memory [0:MAX_WORDS-1];
  logic [47:0] read_memory [0:MAX_WORDS-1];
  logic [31:0] symbol_memory [0:MAX_WORDS-1];
  logic [255:0] sample_memory [0:MAX_SAMPLES-1];
  int case_samples = 0;
  int case_symbols = 0;
  int case_writes = 0;
  int case_reads = 0;
  int case_frames = 0;
  string case_name = "";
  int user_expected_count [USERS];
  int user_expected_index [USERS][MAX_PER_USER];
  logic [31:0] shadow [logic [11:0]];         // register values that the setup wrote

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < 16; i++)
      meta[i] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    case_samples = int'(meta[0]);
    case_symbols = int'(meta[1]);
    case_writes = int'(meta[2]);
    case_reads = int'(meta[3]);
    case_frames = int'(meta[4]);
    if (case_samples > MAX_SAMPLES || case_symbols > MAX_WORDS || case_writes > MAX_WORDS || case_reads > MAX_WORDS
        || case_frames < case_samples || case_writes == 0)
      fatal($sformatf("case %s: meta.hex holds sizes this bench cannot take", name));
    $readmemh({folder, "setup.hex"}, setup_memory);
    $readmemh({folder, "samples.hex"}, sample_memory);
    if (case_symbols > 0)
      $readmemh({folder, "symbols.hex"}, symbol_memory);
    if (case_reads > 0)
      $readmemh({folder, "reads.hex"}, read_memory);

    for (int user = 0; user < USERS; user++)
      user_expected_count[user] = 0;
    for (int index = 0; index < case_symbols; index++) begin
      int user;
      user = int'(symbol_memory[index][28:24]);
      if (user_expected_count[user] >= MAX_PER_USER)
        fatal($sformatf("case %s: more than %0d symbols for user %0d", name, MAX_PER_USER, user));
      user_expected_index[user][user_expected_count[user]] = index;
      user_expected_count[user]++;
    end
    if (setup_memory[case_writes - 1][43:0] != {ADDRESS_CONTROL, 32'h1})
      fatal($sformatf("case %s: the last setup write does not set CONTROL.RUN", name));
    note($sformatf("case %s: %0d samples, %0d frames, %0d symbols, %0d setup writes, %0d reads",
                   name, case_samples, case_frames, case_symbols, case_writes, case_reads));
  endtask

  // The reference model places the lock flag at bit 31 of the symbol word,
  // with the global user in bits 28:24 and PI12, PQ12 below.
  localparam int LOCK_BIT = 31;
  localparam logic [31:0] SYMBOL_FIELDS = (32'h1 << LOCK_BIT) | 32'h1FFF_FFFF;

  function automatic void take_symbol(input logic [31:0] symbol);
    int user;
    int position;
    logic [31:0] expected;
    user = int'(symbol[28:24]);
    received_symbols.push_back(symbol);
    received_cycles.push_back(cycle);
    if (!symbols_allowed)
      error($sformatf("symbol %08h while no user should dump (design: resets, sample assembly)", symbol));
    if ((symbol & ~SYMBOL_FIELDS) != '0 || user >= USERS) begin
      error($sformatf("symbol %08h has no valid user field (design: tracking loop)", symbol));
      return;
    end
    received_count[user]++;
    last_symbol[user] = symbol;
    last_symbol_cycle[user] = cycle;
    if (check_mode != CHECK_CASE)
      return;

    position = received_count[user] - 1;
    if (position >= user_expected_count[user]) begin
      error($sformatf("unexpected symbol %08h: case %s has %0d symbols for user %0d (design: dump)",
                      symbol, case_name, user_expected_count[user], user));
    end else begin
      expected = symbol_memory[user_expected_index[user][position]];
      if (symbol !== expected)
        error($sformatf("symbol %0d of user %0d: expected %08h, seen %08h (case %s; design: dump, tracking loop)",
                        position, user, expected, symbol, case_name));
    end
    if (expected_next < case_symbols && symbol !== symbol_memory[expected_next] && !order_reported) begin
      order_reported = 1'b1;
      error($sformatf("symbol order: symbol %0d expected %08h, seen %08h (design: tracking loop, lowest partition first)",
                      expected_next, symbol_memory[expected_next], symbol));
    end
    expected_next++;
  endfunction

  function automatic int received_total();
    int total;
    total = 0;
    for (int user = 0; user < USERS; user++)
      total += received_count[user];
    return total;
  endfunction

  // SETUP
  task automatic apply_setup();
    shadow.delete();
    for (int index = 0; index < case_writes; index++) begin
      reg_write(setup_memory[index][43:32], setup_memory[index][31:0]);
      shadow[setup_memory[index][43:32]] = setup_memory[index][31:0];
    end
  endtask

  function automatic logic [31:0] shadow_value(input logic [11:0] address);
    if (shadow.exists(address))
      return shadow[address];
    return '0;
  endfunction

  // frames between dumps of the slowest enabled user
  function automatic int frames_per_dump();
    int longest;
    longest = 16;
    for (int user = 0; user < USERS; user++) begin
      logic [31:0] setting;
      longint rate;
      longint chips;
      longint frames;
      setting = shadow_value(user_address(user, CONFIG));
      rate = longint'(shadow_value(user_address(user, CODE_RATE)) & 32'h1FFF_FFFF);
      chips = longint'(setting[25:16]);
      if (chips < 16)
        chips = 16;
      if (setting[0] && rate > 0) begin
        frames = (chips * (longint'(1) << 29) + rate - 1) / rate;
        if (frames > longest)
          longest = int'(frames);
      end
    end
    return longest;
  endfunction

  task automatic check_case_reads();
    for (int index = 0; index < case_reads; index++)
      reg_check(read_memory[index][43:32], read_memory[index][31:0], {"case ", case_name, " final state"});
  endtask

  // FRONT END
  localparam int PATTERN_NONE = 0;
  localparam int PATTERN_NORMAL = 1;
  localparam int PATTERN_MISSING = 2;       // beat 3 never comes
  localparam int PATTERN_EXTRA = 3;         // consecutive beats, then two more samples at once
  localparam int PATTERN_EARLY_FIRST = 4;   // two beats, then a new fe_first
  localparam int PATTERN_STRAY = 5;         // a beat without fe_first after a whole sample
  localparam int PATTERN_HALF = 6;          // beats 0 and 1 only

  bit front_end_stop = 1'b0;
  int frames_sent = 0;
  int drivers_running = 0;
  bit first_beat_seen = 1'b0;
  longint first_beat_cycle = 0;
  longint last_beat_cycle = 0;

  function automatic logic [63:0] junk_beat();
    logic [63:0] beat;
    beat = {$urandom, $urandom};
    for (int element = 0; element < 8; element++)
      if (beat[8 * element +: 8] == 8'h00)
        beat[8 * element +: 8] = 8'h77;
    return beat;
  endfunction

  // One 40-cycle sample period, driven on the falling edge, with the beats
  // of the pattern at fixed cycles of the period.
  task automatic send_period(input logic [255:0] sample, input int pattern);
    int offset [12];
    logic [63:0] data [12];
    bit first [12];
    int count;
    int next;
    count = 0;
    case (pattern)
      PATTERN_NORMAL, PATTERN_EXTRA, PATTERN_STRAY, PATTERN_MISSING, PATTERN_HALF: begin
        for (int beat = 0; beat < 4; beat++) begin
          offset[beat] = 10 * beat;
          data[beat] = sample[64 * beat +: 64];
          first[beat] = (beat == 0);
        end
        count = (pattern == PATTERN_MISSING) ? 3 : (pattern == PATTERN_HALF) ? 2 : 4;
        if (pattern == PATTERN_HALF)
          offset[1] = 2;
        // The first extra sample waits in the third buffer and is
        // broadcast, so it is zero. The second finds every buffer held and
        // is dropped whole, so its junk beats must never reach a broadcast.
        if (pattern == PATTERN_EXTRA) begin
          for (int beat = 0; beat < 12; beat++) begin
            offset[beat] = beat;
            first[beat] = (beat % 4 == 0);
          end
          for (int beat = 0; beat < 4; beat++) begin
            data[4 + beat] = '0;
            data[8 + beat] = junk_beat();
          end
          count = 12;
        end
        if (pattern == PATTERN_STRAY) begin
          offset[4] = 35;
          data[4] = junk_beat();
          first[4] = 1'b0;
          count = 5;
        end
      end
      PATTERN_EARLY_FIRST: begin
        offset[0] = 0;
        data[0] = junk_beat();
        first[0] = 1'b1;
        offset[1] = 5;
        data[1] = junk_beat();
        first[1] = 1'b0;
        offset[2] = 10;
        offset[3] = 20;
        offset[4] = 25;
        offset[5] = 30;
        for (int beat = 0; beat < 4; beat++) begin
          data[2 + beat] = sample[64 * beat +: 64];
          first[2 + beat] = (beat == 0);
        end
        count = 6;
      end
      default: count = 0;
    endcase

    next = 0;
    for (int step = 0; step < 40; step++) begin
      @(negedge clk);
      if (!front_end_stop && next < count && offset[next] == step) begin
        if (first[next] && !first_beat_seen) begin
          first_beat_cycle = cycle;
          first_beat_seen = 1'b1;
        end
        if (first[next])
          last_beat_cycle = cycle;
        fe_valid = 1'b1;
        fe_first = first[next];
        fe_beat = data[next];
        next++;
      end else begin
        fe_valid = 1'b0;
        fe_first = 1'b0;
        fe_beat = {$urandom, $urandom};
      end
    end
    frames_sent++;
  endtask

  // One period of the given length with the four beats of the sample at
  // the given steps, driven on the falling edge like send_period.
  int samples_sent = 0;

  task automatic send_beats(input logic [255:0] sample, input int steps [4], input int length);
    int next;
    next = 0;
    for (int step = 0; step < length; step++) begin
      @(negedge clk);
      if (!front_end_stop && next < 4 && steps[next] == step) begin
        if (next == 0) begin
          if (!first_beat_seen) begin
            first_beat_cycle = cycle;
            first_beat_seen = 1'b1;
          end
          last_beat_cycle = cycle;
        end
        fe_valid = 1'b1;
        fe_first = (next == 0);
        fe_beat = sample[64 * next +: 64];
        next++;
        if (next == 4)
          samples_sent++;
      end else begin
        fe_valid = 1'b0;
        fe_first = 1'b0;
        fe_beat = {$urandom, $urandom};
      end
    end
    frames_sent++;
  endtask

  // the case's samples, then zero samples up to its frame count
  task automatic drive_case(input int first, input int count);
    drivers_running++;
    for (int frame = first; frame < first + count && !front_end_stop; frame++)
      send_period((frame < case_samples) ? sample_memory[frame] : '0, PATTERN_NORMAL);
    drivers_running--;
  endtask

  function automatic logic [255:0] random_sample();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // RESETS
  int core_resets = 0;

  always @(negedge rst_n)
    core_resets++;

  // Both resets stay released until every synchroniser has passed its
  // start value on, and are then asserted together with assertions off
  // until then. A synchroniser that starts low would otherwise give its
  // flops no falling reset edge, and in simulation a flop behind a closed
  // clock gate then keeps its start value through the whole reset.
  task automatic power_on_reset();
    $assertoff;
    repeat (3)
      @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    @(negedge clk);
    $asserton;
    #(200.0 + real'($urandom_range(40000)) / 1000.0);
    reg_rst_n = 1'b1;
    #(real'($urandom_range(20000)) / 1000.0);
    rst_n = 1'b1;
    repeat (8)
      @(posedge reg_clk);
    monitors_on = 1'b1;
  endtask

  // Every core register reads its reset value, and no user runs.
  task automatic check_core_cleared(input logic [11:0] skip);
    string section;
    section = "design: resets, a core reset clears every register";
    reg_check(ADDRESS_ID, ID_VALUE, section);
    reg_check(ADDRESS_CONTROL, '0, section);
    reg_check(ADDRESS_STATUS, '0, section);
    reg_check(ADDRESS_SYMBOL_LEVEL, '0, section);
    reg_check(ADDRESS_SYMBOLS_DROPPED, '0, section);
    for (logic [11:0] address = ADDRESS_LOOP_GAINS; address <= ADDRESS_WEIGHT_SET; address++)
      if (address != skip)
        reg_check(address, '0, section);
    for (int user = 0; user < USERS; user++) begin
      reg_check(user_address(user, CONFIG), '0, section);
      reg_check(user_address(user, CODE_SEED), '0, section);
    end
  endtask

  // POLLER
  // Background reads of registers that hold still while the case runs.
  bit poller_on = 1'b0;
  bit poller_active = 1'b0;
  int poller_reads = 0;

  task automatic poller();
    poller_active = 1'b1;
    while (poller_on) begin
      logic [11:0] address;
      logic [31:0] expected;
      logic [31:0] value;
      int resets_before;
      bit done;
      int user;
      user = $urandom_range(USERS - 1);
      case ($urandom_range(4))
        0: address = ADDRESS_ID;
        1: address = ADDRESS_LOOP_GAINS;
        2: address = ADDRESS_REFERENCE;
        3: address = user_address(user, CONFIG);
        default: address = user_address(user, CODE_SEED);
      endcase
      expected = (address == ADDRESS_ID) ? ID_VALUE : shadow_value(address);
      resets_before = core_resets;
      port_acquire();
      transfer(1'b0, address, '0, value, done);
      port_release();
      poller_reads++;
      if (done && value !== expected && !(core_resets != resets_before && value == '0))
        error($sformatf("background read of %03h: expected %08h%s, seen %08h (interface: register map)", address, expected,
                        (core_resets != resets_before) ? " or zero" : "", value));
      if (!poller_on)
        break;
      #(real'($urandom_range(200)));
    end
    poller_active = 1'b0;
  endtask

  // RUNNING A CASE
  task automatic stop_run();
    reg_write(ADDRESS_CONTROL, '0);
  endtask

  task automatic start_case(input string name, input int percent);
    wait (drivers_running == 0);
    load_case(name);
    clear_received();
    check_mode = CHECK_CASE;
    ready_percent = percent;
    front_end_stop = 1'b0;
    frames_sent = 0;
    first_beat_seen = 1'b0;
    symbols_allowed = 1'b1;
    apply_setup();
  endtask

  // wait for every expected symbol, then a while longer for stray ones
  task automatic finish_symbols(input bit whole);
    int waited;
    waited = 0;
    while (whole && received_total() < case_symbols && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    repeat (400)
      @(posedge clk);
    if (whole)
      for (int user = 0; user < USERS; user++)
        if (received_count[user] != user_expected_count[user])
          error($sformatf("user %0d: %0d symbols, case %s expects %0d (design: dump)",
                          user, received_count[user], case_name, user_expected_count[user]));
  endtask

  logic [31:0] status_near_end = '1;

  task automatic run_whole_case(input string name, input int percent);
    logic [31:0] status;
    start_case(name, percent);
    status_near_end = '1;
    fork
      begin
        wait (frames_sent >= case_frames - 6);
        reg_read(ADDRESS_STATUS, status);
        status_near_end = status;
        if (status !== RUNNING)
          error($sformatf("STATUS near the end of case %s: expected %08h, seen %08h (design: sample assembly)",
                          name, RUNNING, status));
      end
    join_none
    drive_case(0, case_frames);
    stop_run();
    finish_symbols(1'b1);
    check_case_reads();
    reg_check(ADDRESS_STATUS, '0, "design: sample assembly, clearing RUN stops the frames");
    reg_check(ADDRESS_SYMBOL_LEVEL, '0, "interface: register map");
  endtask

  // run a case for some frames only, checking the symbols that come
  task automatic run_case_prefix(input string name, input int frames, input int percent);
    start_case(name, percent);
    drive_case(0, frames);
    stop_run();
    finish_symbols(1'b0);
  endtask

  function automatic void check_prefix_coverage(input int least);
    for (int user = 0; user < USERS; user++)
      if (shadow_value(user_address(user, CONFIG)) & 32'h1)
        if (received_count[user] < least)
          error($sformatf("user %0d: %0d symbols after the reset, expected at least %0d (design: resets)",
                          user, received_count[user], least));
  endfunction

  // OWN SETUPS
  function automatic logic [9:0] own_seed(input int user);
    return 10'(37 * user + 5);
  endfunction

  // Users with loop words, NCO words and lock count at zero, fixed rates
  // and no tracking, so that the rates that software wrote stand.
  task automatic own_setup(input logic [USERS-1:0] users, input logic [31:0] code_rate, input logic [31:0] carrier_rate,
                           input logic [31:0] lock_threshold, input logic [31:0] reference, input logic [31:0] adapt_step);
    shadow.delete();
    reg_write(ADDRESS_LOOP_GAINS, '0);
    reg_write(ADDRESS_REFERENCE, reference);
    reg_write(ADDRESS_LOCK_THRESHOLD, lock_threshold);
    reg_write(ADDRESS_ADAPT_STEP, adapt_step);
    reg_write(ADDRESS_TRACK_ENABLE, '0);
    for (int user = 0; user < USERS; user++)
      if (users[user]) begin
        reg_write(loop_address(user, 0), '0);
        reg_write(loop_address(user, 1), '0);
        reg_write(loop_address(user, 2), '0);
        reg_write(user_address(user, CODE_SEED), 32'(own_seed(user)));
        reg_write(user_address(user, CARRIER_RATE), carrier_rate);
        reg_write(user_address(user, CODE_RATE), code_rate);
        reg_write(user_address(user, CARRIER_PHASE), '0);
        reg_write(user_address(user, CODE_PHASE), '0);
      end
  endtask

  task automatic own_enable(input logic [USERS-1:0] users, input logic [31:0] setting);
    for (int user = 0; user < USERS; user++)
      if (users[user]) begin
        reg_write(user_address(user, CONFIG), setting);
        shadow[user_address(user, CONFIG)] = setting;
      end
  endtask

  `include "mar_bank_tb_tests.svh"
  `include "mar_bank_tb_bank_checks.svh"
  `include "mar_bank_tb_update_checks.svh"
  `include "mar_bank_tb_frame_checks.svh"

  // RUN SELECTION
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    for (int user = 0; user < USERS; user++) begin
      received_count[user] = 0;
      last_symbol[user] = '0;
      user_expected_count[user] = 0;
    end
    case (test_name)
      "workload": watchdog_ns = 1.5e6;
      "adapt", "saturation", "corners": watchdog_ns = 1.5e6;
      "registers", "register_race": watchdog_ns = 1.5e6;
      default: watchdog_ns = 1.0e6;
    endcase
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "adapt": test_adapt();
      "saturation": test_saturation();
      "corners": test_corners();
      "weight_race": test_weight_race();
      "core_reset": test_core_reset();
      "port_reset": test_port_reset();
      "both_resets": test_both_resets();
      "symbol_overflow": test_symbol_overflow();
      "front_end": begin
        test_front_end();
        test_front_end_slip();
        test_frame_checks();
      end
      "registers": test_registers();
      "register_race": test_register_race();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
