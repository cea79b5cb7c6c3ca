`timescale 1ns/1ps

module mar_assembly_tb;

  import mar_pkg::*;

  // SWEEP
  // Each run starts from reset with one sample a period at fixed beat
  // steps, slips once by one longer period, and goes on one sample a period.
  // The first frame starts 4 cycles after the first sample is complete, so
  // a slip below 4 cycles keeps every sample in time, and a slip above 4
  // costs exactly one zero frame, right after the last sample in time.
  localparam int BEFORE = 12;                   // periods before the longer one
  localparam int AFTER = 30;                    // periods after it
  localparam int TAIL = 3;                      // empty periods at the end of a run
  localparam int RANDOM_PATTERNS = 24;
  localparam int BEATS_PER_FRAME = 4 * USERS_PER_PARTITION;

  // DESIGN
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] fe_beat = '0;
  logic fe_valid = 1'b0;
  logic fe_first = 1'b0;
  logic run = 1'b0;
  logic [63:0] elem_beat;
  logic elem_valid;
  logic elem_first;
  logic running;
  logic underrun;
  logic overrun;
  logic framing;

  mar_bank_assembly dut (
    .clk(clk),
    .rst_n(rst_n),
    .test_enable(1'b0),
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

  always #3.7035 clk = ~clk;

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // VERDICT
  int error_count = 0;
  string first_error = "";
  int runs = 0;
  int runs_failed = 0;

  function automatic void error(input string message);
    error_count++;
    if (first_error == "")
      first_error = message;
    if (error_count <= 20)
      $display("error: cycle %0d: %s", cycle, message);
  endfunction

  // SAMPLE DATA
  // Every beat of every sample is distinct and never zero.
  function automatic logic [63:0] sample_beat(input int sample, input int beat);
    return {16'hA5C3, 16'(beat), 32'(sample + 1)};
  endfunction

  // MONITOR
  // Each frame is recorded as its sample number, or -1 for zeros, with the
  // cycle of its elem_first.
  bit monitor_on = 1'b0;
  int frame_sample [$];
  longint frame_start [$];
  longint underrun_cycles [$];
  int overruns = 0;
  int framings = 0;
  int frame_beats = BEATS_PER_FRAME;
  logic [63:0] frame_data [4];
  logic underrun_before = 1'b0;
  string run_name = "";

  function automatic void close_frame();
    int sample;
    bit zero;
    zero = 1'b1;
    for (int beat = 0; beat < 4; beat++)
      zero &= (frame_data[beat] == '0);
    sample = int'(frame_data[0][31:0]) - 1;
    if (zero) begin
      frame_sample.push_back(-1);
      return;
    end
    for (int beat = 0; beat < 4; beat++)
      if (frame_data[beat] !== sample_beat(sample, beat)) begin
        error($sformatf("%s: frame at cycle %0d carries beat %0d %016h, not beat %0d of sample %0d", run_name,
                        frame_start[$], beat, frame_data[beat], beat, sample));
        sample = -2;
      end
    frame_sample.push_back(sample);
  endfunction

  always @(negedge clk) begin
    if (monitor_on) begin
      if (underrun && !underrun_before)
        underrun_cycles.push_back(cycle);
      if (overrun)
        overruns++;
      if (framing)
        framings++;
      if (elem_first && !elem_valid)
        error($sformatf("%s: elem_first without elem_valid", run_name));
      if (elem_valid) begin
        if (elem_first) begin
          if (frame_beats != BEATS_PER_FRAME)
            error($sformatf("%s: frame at cycle %0d has %0d beats, expected %0d", run_name, frame_start[$],
                            frame_beats, BEATS_PER_FRAME));
          frame_start.push_back(cycle);
          frame_beats = 0;
        end
        if (frame_beats >= BEATS_PER_FRAME) begin
          error($sformatf("%s: elem_valid after the %0d beats of a frame", run_name, BEATS_PER_FRAME));
        end else if (frame_beats < 4) begin
          frame_data[frame_beats] = elem_beat;
          if (frame_beats == 3)
            close_frame();
        end else if (elem_beat !== frame_data[frame_beats % 4]) begin
          error($sformatf("%s: slot %0d of the frame at cycle %0d repeats beat %0d as %016h, not %016h", run_name,
                          frame_beats / 4, frame_start[$], frame_beats % 4, elem_beat, frame_data[frame_beats % 4]));
        end
        frame_beats++;
      end
    end
    underrun_before = underrun;
  end

  // FRONT END
  // One period of the given length, driven on the falling edge. Beat b of
  // the period is at the given step and is beat b % 4 of sample first + b / 4.
  task automatic send_period(input int first, input int beats, input int steps [12], input int length);
    int next;
    next = 0;
    for (int step = 0; step < length; step++) begin
      @(negedge clk);
      if (first >= 0 && next < beats && steps[next] == step) begin
        fe_valid = 1'b1;
        fe_first = (next % 4 == 0);
        fe_beat = sample_beat(first + next / 4, next % 4);
        next++;
      end else begin
        fe_valid = 1'b0;
        fe_first = 1'b0;
        fe_beat = {$urandom, $urandom};
      end
    end
  endtask

  task automatic start_run(input string name);
    run_name = name;
    @(negedge clk);
    rst_n = 1'b0;
    run = 1'b0;
    fe_valid = 1'b0;
    fe_first = 1'b0;
    repeat (3)
      @(negedge clk);
    rst_n = 1'b1;
    run = 1'b1;
    frame_sample.delete();
    frame_start.delete();
    underrun_cycles.delete();
    overruns = 0;
    framings = 0;
    frame_beats = BEATS_PER_FRAME;
    monitor_on = 1'b1;
  endtask

  // CHECK
  // The frames up to the one of the last sample sent must carry exactly the
  // expected samples in order, with zero frames only right after sample
  // zero_after, each with its own underrun. Frames keep a 40-cycle period.
  task automatic check_run(input int expected [$], input int zeros_least, input int zeros_most, input int zero_after,
                           input int overruns_expected);
    int last;
    int position;
    int zeros;
    int underruns;
    int errors_before;
    errors_before = error_count;
    repeat (2)
      @(negedge clk);
    monitor_on = 1'b0;
    runs++;

    last = -1;
    foreach (frame_sample[index])
      if (frame_sample[index] == expected[expected.size() - 1])
        last = index;
    if (last < 0) begin
      error($sformatf("%s: the last sample, %0d, was never broadcast", run_name, expected[expected.size() - 1]));
      last = frame_sample.size() - 1;
    end
    zeros = 0;
    for (int index = 0; index <= last; index++)
      if (frame_sample[index] == -1)
        zeros++;
    position = 0;
    for (int index = 0; index <= last; index++) begin
      if (frame_sample[index] == -1) begin
        if (index == 0 || frame_sample[index - 1] != zero_after)
          error($sformatf("%s: zero frame at cycle %0d after sample %0d, expected only after sample %0d", run_name,
                          frame_start[index], (index == 0) ? -1 : frame_sample[index - 1], zero_after));
      end else if (position >= expected.size() || frame_sample[index] != expected[position]) begin
        error($sformatf("%s: frame %0d at cycle %0d carries sample %0d, expected sample %0d", run_name, index,
                        frame_start[index], frame_sample[index], (position < expected.size()) ? expected[position] : -1));
        break;
      end else begin
        position++;
      end
    end
    if (zeros < zeros_least || zeros > zeros_most)
      error($sformatf("%s: %0d zero frames before the last sample, expected %0d to %0d", run_name, zeros, zeros_least,
                      zeros_most));
    underruns = 0;
    foreach (underrun_cycles[index])
      if (last >= 0 && underrun_cycles[index] < frame_start[last] - 20)
        underruns++;
    if (underruns != zeros)
      error($sformatf("%s: %0d underruns for %0d zero frames before the last sample", run_name, underruns, zeros));
    for (int index = 1; index < frame_start.size(); index++)
      if (frame_start[index] - frame_start[index - 1] != FRAME_CYCLES) begin
        error($sformatf("%s: frames at cycles %0d and %0d, expected %0d cycles apart", run_name, frame_start[index - 1],
                        frame_start[index], FRAME_CYCLES));
        break;
      end
    if (overruns != overruns_expected)
      error($sformatf("%s: %0d overrun cycles, expected %0d", run_name, overruns, overruns_expected));
    if (framings != 0)
      error($sformatf("%s: %0d framing cycles, expected none", run_name, framings));
    if (error_count != errors_before)
      runs_failed++;
  endtask

  // RUNS
  task automatic slip_run(input int steps [4], input int slip);
    int period_steps [12];
    int expected [$];
    for (int beat = 0; beat < 12; beat++)
      period_steps[beat] = (beat < 4) ? steps[beat] : 0;
    start_run($sformatf("beats at %0d, %0d, %0d, %0d, slip of %0d", steps[0], steps[1], steps[2], steps[3], slip));
    for (int period = 0; period <= BEFORE + AFTER; period++) begin
      send_period(period, 4, period_steps, (period == BEFORE) ? FRAME_CYCLES + slip : FRAME_CYCLES);
      expected.push_back(period);
    end
    repeat (TAIL)
      send_period(-1, 0, period_steps, FRAME_CYCLES);
    check_run(expected, (slip > 4) ? 1 : 0, (slip < 4) ? 0 : 1, BEFORE, 0);
  endtask

  task automatic sweep(input int steps [4]);
    for (int slip = 1; slip < FRAME_CYCLES; slip++)
      slip_run(steps, slip);
  endtask

  // Two extra samples in one period: the second finds every buffer held
  // and is dropped whole. The front end is then one sample ahead, so a
  // later slip costs no zero frame.
  task automatic overrun_run(input int slip);
    int spread_steps [12];
    int extra_steps [12];
    int expected [$];
    int sample;
    spread_steps = '{0, 10, 20, 30, 0, 0, 0, 0, 0, 0, 0, 0};
    for (int beat = 0; beat < 12; beat++)
      extra_steps[beat] = beat;
    start_run($sformatf("two extra samples in one period, slip of %0d", slip));
    sample = 0;
    for (int period = 0; period < 26; period++) begin
      if (period == 10) begin
        send_period(sample, 12, extra_steps, FRAME_CYCLES);
        expected.push_back(sample);
        expected.push_back(sample + 1);
        sample += 3;
      end else begin
        send_period(sample, 4, spread_steps, (period == 16) ? FRAME_CYCLES + slip : FRAME_CYCLES);
        expected.push_back(sample);
        sample++;
      end
    end
    repeat (TAIL)
      send_period(-1, 0, spread_steps, FRAME_CYCLES);
    check_run(expected, 0, 0, -1, 1);
  endtask

  initial begin
    int steps [4];
    int patterns;
    patterns = 0;

    // consecutive and evenly spread
    steps = '{0, 1, 2, 3};
    sweep(steps);
    steps = '{0, 10, 20, 30};
    sweep(steps);
    patterns += 2;

    // spreads from 4 to 39 cycles, the widest with the last beat in step 39
    for (int spread = 4; spread < FRAME_CYCLES; spread++) begin
      steps = '{0, spread / 3, (2 * spread) / 3, spread};
      sweep(steps);
      patterns++;
    end

    // random steps within the period
    for (int pattern = 0; pattern < RANDOM_PATTERNS; pattern++) begin
      bit used [FRAME_CYCLES];
      int beat;
      for (int step = 0; step < FRAME_CYCLES; step++)
        used[step] = 1'b0;
      for (int count = 0; count < 4; count++) begin
        int step;
        do
          step = $urandom_range(FRAME_CYCLES - 1);
        while (used[step]);
        used[step] = 1'b1;
      end
      beat = 0;
      for (int step = 0; step < FRAME_CYCLES; step++)
        if (used[step]) begin
          steps[beat] = step;
          beat++;
        end
      sweep(steps);
      patterns++;
    end

    for (int slip = 0; slip < FRAME_CYCLES; slip++)
      overrun_run(slip);

    $display("assembly sweep: %0d runs (%0d beat patterns, slips of 1 to %0d cycles, %0d overrun runs), %0d broke the rule",
             runs, patterns, FRAME_CYCLES - 1, FRAME_CYCLES, runs_failed);
    if (error_count == 0) begin
      $display("ASSEMBLY PASS");
      $finish;
    end else begin
      $display("ASSEMBLY FAIL: %0d errors, first: %s", error_count, first_error);
      $fatal(1, "assembly sweep failed");
    end
  end

  initial begin
    #2.0e8;
    $display("ASSEMBLY FAIL: no verdict after 200 ms of simulated time");
    $fatal(1, "assembly sweep timed out");
  end

endmodule
