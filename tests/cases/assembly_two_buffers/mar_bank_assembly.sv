// Two-buffer sample assembly of release 1.3, kept as the bad input of the assembly sweep.
module mar_bank_assembly
  import mar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [63:0] fe_beat,
  input  logic        fe_valid,
  input  logic        fe_first,
  input  logic        run,
  output logic [63:0] elem_beat,
  output logic        elem_valid,
  output logic        elem_first,
  output logic        running,
  output logic        underrun,
  output logic        overrun,
  output logic        framing
);

  // The first frame starts this many cycles after the sample that starts it
  // is complete, so that later samples may arrive a few cycles late
  // (underrun) or early (overrun, with beats spread over the frame) without
  // an error.
  localparam int START_MARGIN = 4;
  localparam bit BEAT_EVERY_CYCLE = USERS_PER_PARTITION > 4;
  localparam int LAST_SLOT_CYCLE = SLOT_CYCLES - 1;

  // INPUT REGISTERS
  logic        beat_valid;
  logic        beat_first;
  logic [63:0] beat_data;
  logic        input_clk;

  mar_clock_gate u_input_gate (
    .clk(clk),
    .enable(fe_valid),
    .test_enable(test_enable),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_data <= fe_beat;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_first <= 1'b0;
    end else begin
      beat_valid <= fe_valid;
      beat_first <= fe_first;
    end
  end

  // BUFFER STATE
  logic [1:0] beat_count;     // next beat of the sample in progress, 0 when a first beat is due
  logic       storing;        // the sample in progress is kept
  logic       waiting;        // beats are skipped until the next first beat
  logic       fill_buffer;    // buffer of the sample in progress
  logic [1:0] ready;          // complete and waiting for a frame
  logic [1:0] shown;          // broadcast in the current frame
  logic       newest;         // buffer completed last

  logic [1:0] free;
  logic       any_free;
  logic       free_choice;
  logic       any_ready;
  logic       oldest;

  assign free = ~ready & ~shown;
  assign any_free = |free;
  assign free_choice = ~free[0];
  assign any_ready = |ready;
  assign oldest = (ready == 2'b11) ? ~newest : ready[1];

  // FRAME COUNTER
  logic [5:0] frame_cycle;
  logic [2:0] slot;
  logic [3:0] slot_cycle;
  logic       frame_live;     // a sample or a zero frame is being broadcast
  logic       zero_frame;
  logic       start;
  logic       frame_end;
  logic       decide;
  logic       flush;
  logic       starve;

  assign start = !running && run && any_ready;
  assign frame_end = running && (frame_cycle == 6'(FRAME_CYCLES - 1));
  assign decide = frame_end && run;
  assign flush = !run && (frame_end || !running);
  assign starve = decide && !any_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      frame_live <= 1'b0;
      zero_frame <= 1'b0;
      frame_cycle <= '0;
      slot <= '0;
      slot_cycle <= '0;
    end else if (start) begin
      running <= 1'b1;
      frame_cycle <= 6'(FRAME_CYCLES - START_MARGIN + 1);   // start is seen a cycle after completion
    end else if (frame_end) begin
      running <= run;
      frame_live <= run;
      zero_frame <= !any_ready;
      frame_cycle <= '0;
      slot <= '0;
      slot_cycle <= '0;
    end else if (running) begin
      frame_cycle <= frame_cycle + 6'd1;
      if (slot_cycle == 4'(LAST_SLOT_CYCLE)) begin
        slot_cycle <= '0;
        if (slot != 3'(USERS_PER_PARTITION)) begin
          slot <= slot + 3'd1;
        end
      end else begin
        slot_cycle <= slot_cycle + 4'd1;
      end
    end
  end

  // ASSEMBLY
  // A sample dropped by overrun or framing, a stray beat included, still has
  // its beats counted, so that the rest of it is skipped without a further
  // status bit. A sample in progress at an underrun is kept.
  logic taken;                // a beat while RUN is set
  logic stray;                // a beat without fe_first when none is expected
  logic early_first;          // fe_first cuts a kept sample short
  logic keep;                 // this beat is written into a buffer
  logic target;
  logic completes;

  assign taken = beat_valid && run;
  assign stray = taken && !beat_first && beat_count == 2'd0 && !waiting;
  assign early_first = taken && beat_first && storing;
  assign keep = taken && (beat_first ? any_free : storing);
  assign target = beat_first ? free_choice : fill_buffer;
  assign completes = keep && !beat_first && beat_count == 2'd3;

  // Clearing RUN drops the sample in progress, and the beats after it are
  // skipped until the next fe_first, since their place in a sample is unknown.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count <= '0;
      storing <= 1'b0;
      waiting <= 1'b1;
      fill_buffer <= 1'b0;
    end else if (!run) begin
      beat_count <= '0;
      storing <= 1'b0;
      waiting <= 1'b1;
    end else if (beat_valid) begin
      if (beat_first) begin
        beat_count <= 2'd1;
        storing <= any_free;
        waiting <= 1'b0;
        fill_buffer <= free_choice;
      end else if (!waiting) begin
        beat_count <= beat_count + 2'd1;
        if (beat_count == 2'd3) begin
          storing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= '0;
      shown <= '0;
      newest <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (flush) begin
          ready[b] <= 1'b0;
        end else if (completes && target == 1'(b)) begin
          ready[b] <= 1'b1;
        end else if (decide && oldest == 1'(b)) begin
          ready[b] <= 1'b0;
        end
        if (frame_end) begin
          shown[b] <= decide && any_ready && oldest == 1'(b);
        end
      end
      if (completes) begin
        newest <= target;
      end
    end
  end

  // STATUS EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      underrun <= 1'b0;
      overrun <= 1'b0;
      framing <= 1'b0;
    end else begin
      underrun <= starve;
      overrun <= taken && beat_first && !any_free;
      framing <= stray || early_first;
    end
  end

  // SAMPLE STORE
  logic [63:0] store [2][4];

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_beat
      logic write_clk;
      logic write;

      assign write = keep && target == 1'(b) && (beat_first ? k == 0 : beat_count == 2'(k));

      mar_clock_gate u_gate (
        .clk(clk),
        .enable(write),
        .test_enable(test_enable),
        .gated_clk(write_clk)
      );

      logic [63:0] beat_store;

      always_ff @(posedge write_clk) begin
        beat_store <= beat_data;
      end

      assign store[b][k] = beat_store;
    end
  end

  // BROADCAST
  logic       beat_now;
  logic [1:0] beat_index;
  logic       shown_buffer;
  logic       broadcast_clk;

  assign shown_buffer = shown[1];
  assign beat_index = BEAT_EVERY_CYCLE ? slot_cycle[1:0] : slot_cycle[2:1];
  assign beat_now = frame_live && slot != 3'(USERS_PER_PARTITION)
                    && (BEAT_EVERY_CYCLE ? slot_cycle < 4'd4 : (slot_cycle < 4'd8 && !slot_cycle[0]));

  mar_clock_gate u_broadcast_gate (
    .clk(clk),
    .enable(beat_now),
    .test_enable(test_enable),
    .gated_clk(broadcast_clk)
  );

  // The beat is picked in each buffer first and the buffer last, so that the
  // buffer select drives 64 inputs rather than 256.
  logic [63:0] beat_choice [2];

  for (genvar b = 0; b < 2; b++) begin : g_choice
    assign beat_choice[b] = store[b][beat_index];
  end

  always_ff @(posedge broadcast_clk) begin
    elem_beat <= zero_frame ? '0 : (shown_buffer ? beat_choice[1] : beat_choice[0]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      elem_valid <= 1'b0;
      elem_first <= 1'b0;
    end else begin
      elem_valid <= beat_now;
      elem_first <= beat_now && slot == 3'd0 && slot_cycle == 4'd0;
    end
  end

endmodule
