`timescale 1ns/1ps

module mar_latency_tb;

  import mar_pkg::*;

  // LIMITS
  localparam int SLOT = SLOT_CYCLES;
  localparam int STATED_OFFSET = 19;                          // dump offset D at U = 4
  localparam int MAX_DUMPS = 4096;
  localparam int MAX_SAMPLES = 8192;
  localparam int MAX_WORDS = 8192;
  localparam int RANKS = 4;

  int quiet_limit = 12;
  int contention_limit = 18;

  // HARNESS
  localparam string BENCH_NAME = "LATENCY";
  localparam string BENCH_TAG = "";
  localparam string BENCH_TITLE = "loop latency";

  `include "mar_harness.svh"

  // DUMP RECORDS
  // Edges are counted so that an event seen in cycle n was launched or
  // captured at edge n. A macro write seen at the pins in cycle n lands at
  // edge n+1.
  int     dump_count = 0;
  int     dump_partition [MAX_DUMPS];
  int     dump_user [MAX_DUMPS];
  longint dump_launch [MAX_DUMPS];
  realtime dump_time [MAX_DUMPS];
  longint dump_take [MAX_DUMPS];
  longint dump_update [MAX_DUMPS];                            // rate beat registered at the port cluster
  longint dump_write [MAX_DUMPS];
  int     dump_rank [MAX_DUMPS];
  int     dump_updates [MAX_DUMPS];
  int     dump_writes [MAX_DUMPS];
  int     dump_arrival_cycle [MAX_DUMPS];                     // slot cycle with the update in the partition input register
  logic [63:0] dump_rate [MAX_DUMPS];                         // rate word carried by the update beat
  longint take_edges [$];
  bit     monitors_on = 1'b0;
  longint frame_start = -1;                                   // partition frame cycle 0
  int     offset_seen [int];

  function automatic int frame_position(input longint edge_number);
    return int'(((edge_number - frame_start) % 40 + 40) % 40);
  endfunction

  function automatic int oldest(input int partition, input int user, input int field);
    for (int index = 0; index < dump_count; index++)
      if (dump_partition[index] == partition && (user < 0 || dump_user[index] == user))
        case (field)
          0: if (dump_take[index] < 0) return index;
          1: if (dump_updates[index] == 0) return index;
          default: if (dump_writes[index] == 0) return index;
        endcase
    return -1;
  endfunction

  always @(negedge clk) begin
    if (monitors_on) begin
      if (dut.elem_valid && dut.elem_first)
        frame_start = cycle + 1;

      for (int p = 0; p < PARTITIONS; p++) begin
        // dump leaves the partition
        if (dut.dump_valid[p] && dut.dump_data[p][63:61] == DUMP_KIND_FIRST) begin
          int user;
          int offset;
          user = int'(dut.dump_data[p][60:58]);
          if (dump_count >= MAX_DUMPS) begin
            error("more dumps than the bench can record");
          end else begin
            dump_partition[dump_count] = p;
            dump_user[dump_count] = user;
            dump_launch[dump_count] = cycle;
            dump_time[dump_count] = $realtime;
            dump_take[dump_count] = -1;
            dump_update[dump_count] = -1;
            dump_write[dump_count] = -1;
            dump_rank[dump_count] = -1;
            dump_updates[dump_count] = 0;
            dump_writes[dump_count] = 0;
            dump_arrival_cycle[dump_count] = -1;
            dump_count++;
          end
          if (frame_start < 0) begin
            error($sformatf("partition %0d user %0d dumps before any frame started", p, user));
          end else begin
            offset = (frame_position(cycle) - user * SLOT + 40) % 40;
            if (offset_seen.exists(offset))
              offset_seen[offset]++;
            else
              offset_seen[offset] = 1;
          end
        end

        // loop takes the dump at the next edge
        if (dut.queue_take[p]) begin
          int index;
          index = oldest(p, -1, 0);
          if (index < 0) begin
            error($sformatf("loop takes a dump of partition %0d that never left it", p));
          end else begin
            dump_take[index] = cycle + 1;
            dump_rank[index] = 0;
            for (int k = take_edges.size() - 1; k >= 0 && take_edges[k] >= dump_launch[index] + 2; k--)
              dump_rank[index]++;
            take_edges.push_back(cycle + 1);
          end
        end

        // rate update registered at the port cluster
        if (dut.upd_valid[p] && dut.upd_data[p][63:61] == UPDATE_KIND_RATE) begin
          int index;
          int user;
          user = int'(dut.upd_data[p][60:58]);
          index = oldest(p, user, 1);
          if (index < 0) begin
            error($sformatf("rate update for partition %0d user %0d without a dump", p, user));
          end else begin
            dump_updates[index]++;
            dump_update[index] = cycle;
            dump_rate[index] = {3'b000, dut.upd_data[p][57:29], 3'b000, dut.upd_data[p][28:0]};
            dump_arrival_cycle[index] = frame_position(cycle + 1) % SLOT;
          end
        end

        // rate row written at the NCO macro pins
        if (nco_enable[p] && nco_write[p] && !nco_address[p][0]) begin
          int index;
          int user;
          user = int'(nco_address[p][3:1]);
          index = oldest(p, user, 2);
          if (index < 0) begin
            error($sformatf("partition %0d: rate row of user %0d written without a dump", p, user));
          end else begin
            dump_writes[index]++;
            dump_write[index] = cycle + 1;
            if (nco_mask[p] != '1)
              error($sformatf("partition %0d user %0d: rate write with mask %016h, expected a whole word (design: carrier NCO)",
                              p, user, nco_mask[p]));
            if (dump_updates[index] == 0)
              error($sformatf("partition %0d user %0d: rate row written before the rate update left the top", p, user));
            else if (nco_data[p] != dump_rate[index])
              error($sformatf("partition %0d user %0d: rate word %016h written, expected %016h from the update beat (interface: update bus)",
                              p, user, nco_data[p], dump_rate[index]));
          end
        end
      end
    end
  end

  // CASE DATA
  logic [31:0]  meta [0:15];
  logic [47:0]  setup_memory [0:MAX_WORDS-1];
  logic [255:0] sample_memory [0:MAX_SAMPLES-1];
  int case_samples;
  int case_symbols;
  int case_writes;
  int case_frames;

  task automatic load_case(input string folder);
    for (int i = 0; i < 16; i++)
      meta[i] = 'x;
    $readmemh({folder, "/meta.hex"}, meta);
    if ($isunknown(meta[0]) || $isunknown(meta[4])) begin
      error($sformatf("%s/meta.hex is missing or short", folder));
      finish_run();
      return;
    end
    case_samples = int'(meta[0]);
    case_symbols = int'(meta[1]);
    case_writes = int'(meta[2]);
    case_frames = int'(meta[4]);
    if (case_samples > MAX_SAMPLES || case_writes > MAX_WORDS || case_writes == 0 || case_frames < case_samples) begin
      error($sformatf("%s/meta.hex holds sizes this bench cannot take", folder));
      finish_run();
      return;
    end
    for (int i = 0; i < case_writes; i++)
      setup_memory[i] = 'x;
    $readmemh({folder, "/setup.hex"}, setup_memory);
    $readmemh({folder, "/samples.hex"}, sample_memory);
    if ($isunknown(setup_memory[case_writes - 1]) || $isunknown(sample_memory[case_samples - 1])) begin
      error($sformatf("%s: setup.hex or samples.hex is shorter than meta.hex states", folder));
      finish_run();
    end
  endtask

  // REPORT
  function automatic void report();
    int rank_count [RANKS + 1];
    int rank_low [RANKS + 1];
    int rank_high [RANKS + 1];
    int phase_count [SLOT];
    int phase_low [SLOT];
    int phase_high [SLOT];
    int phase_ranks [SLOT];
    string covered;
    string contended;
    string missing;
    string offsets;

    for (int r = 0; r <= RANKS; r++) begin
      rank_count[r] = 0;
      rank_low[r] = 1000;
      rank_high[r] = 0;
    end
    for (int c = 0; c < SLOT; c++) begin
      phase_count[c] = 0;
      phase_low[c] = 1000;
      phase_high[c] = 0;
      phase_ranks[c] = 0;
    end

    for (int index = 0; index < dump_count; index++) begin
      int latency;
      int rank;
      int phase;
      string name;
      name = $sformatf("dump of partition %0d user %0d launched at edge %0d (%0.1f ns)", dump_partition[index],
                       dump_user[index], dump_launch[index], dump_time[index]);
      if (dump_take[index] < 0) begin
        error({name, ": never taken by the loop"});
        continue;
      end
      if (dump_updates[index] != 1) begin
        error($sformatf("%s: %0d rate updates, expected exactly one (design: tracking loop)", name, dump_updates[index]));
        continue;
      end
      if (dump_writes[index] != 1) begin
        error($sformatf("%s: %0d rate writes at the NCO macro, expected exactly one (design: carrier NCO)", name,
                        dump_writes[index]));
        continue;
      end
      latency = int'(dump_write[index] - dump_launch[index]);
      rank = (dump_rank[index] > RANKS) ? RANKS : dump_rank[index];
      phase = dump_arrival_cycle[index];
      if (dump_rank[index] == 0 && latency > quiet_limit)
        error($sformatf("%s: %0d cycles without contention, limit %0d (design: loop latency)", name, latency, quiet_limit));
      if (latency > contention_limit)
        error($sformatf("%s: %0d cycles at contention rank %0d, limit %0d (design: loop latency, worst loop latency by U)",
                        name, latency, dump_rank[index], contention_limit));
      rank_count[rank]++;
      rank_low[rank] = (latency < rank_low[rank]) ? latency : rank_low[rank];
      rank_high[rank] = (latency > rank_high[rank]) ? latency : rank_high[rank];
      phase_count[phase]++;
      phase_low[phase] = (latency < phase_low[phase]) ? latency : phase_low[phase];
      phase_high[phase] = (latency > phase_high[phase]) ? latency : phase_high[phase];
      phase_ranks[phase] |= 1 << rank;
    end

    $display("");
    $display("Loop latency in cycles, from the edge that launches the first dump beat at the partition output");
    $display("to the NCO macro clock edge that samples the rate-row write (A_MEN and A_WEN high at the pins)");
    $display("  limits: %0d without contention, %0d with contention", quiet_limit, contention_limit);
    $display("");
    $display("  rank  dumps  min  max");
    for (int r = 0; r <= RANKS; r++)
      if (r < RANKS || rank_count[r] > 0)
        $display("  %4s  %5d  %3s  %3s", (r < RANKS) ? $sformatf("%0d", r) : ">3", rank_count[r],
                 rank_count[r] ? $sformatf("%0d", rank_low[r]) : "-", rank_count[r] ? $sformatf("%0d", rank_high[r]) : "-");
    $display("");
    $display("  slot cycle of the update in the partition input register");
    $display("  update slot cycle  dumps  min  max  ranks");
    covered = "";
    contended = "";
    missing = "";
    for (int c = 0; c < SLOT; c++) begin
      string ranks;
      ranks = "";
      for (int r = 0; r <= RANKS; r++)
        if (phase_ranks[c] & (1 << r))
          ranks = {ranks, (ranks == "") ? "" : ",", (r < RANKS) ? $sformatf("%0d", r) : ">3"};
      $display("  %17d  %5d  %3s  %3s  %s", c, phase_count[c], phase_count[c] ? $sformatf("%0d", phase_low[c]) : "-",
               phase_count[c] ? $sformatf("%0d", phase_high[c]) : "-", (ranks == "") ? "-" : ranks);
      if (phase_count[c] > 0)
        covered = {covered, (covered == "") ? "" : " ", $sformatf("%0d", c)};
      else
        missing = {missing, (missing == "") ? "" : " ", $sformatf("%0d", c)};
      if (phase_count[c] > 0 && !phase_ranks[c][0])
        contended = {contended, (contended == "") ? "" : " ", $sformatf("%0d", c)};
    end

    offsets = "";
    foreach (offset_seen[offset])
      offsets = {offsets, (offsets == "") ? "" : " ", $sformatf("%0d", offset)};
    $display("");
    $display("Dump offset D seen: %s (cycles after the start of the slot, so first beats leave at slot cycle %s)",
             offsets, (offset_seen.num() == 1) ? $sformatf("%0d", (offsets.atoi()) % SLOT) : "several");
    $display("Slot cycles at which a rate update reached a partition: %s", covered);
    $display("  of these, reached only behind other dumps (never at rank 0): %s", (contended == "") ? "none" : contended);
    $display("Not reached (D is fixed and the loop takes one dump every two cycles): %s", missing);
    $display("");

    if (dump_count == 0)
      error("no dumps observed");
    else if (dump_count != case_symbols)
      error($sformatf("%0d dumps observed, the case has %0d symbols", dump_count, case_symbols));
    for (int r = 0; r < RANKS; r++)
      if (rank_count[r] == 0)
        error($sformatf("no dump at contention rank %0d, so the case does not reach the bound it should test", r));
    if (offset_seen.num() != 1 || !offset_seen.exists(STATED_OFFSET))
      error($sformatf("dump offset D seen as {%s}, the specification states %0d at U = 4 (design: dump)", offsets,
                      STATED_OFFSET));
  endfunction

  // RUN
  initial
    run();

  task automatic run();
    string folder;
    void'($value$plusargs("quiet_limit=%d", quiet_limit));
    void'($value$plusargs("contention_limit=%d", contention_limit));
    if (!$value$plusargs("case=%s", folder))
      folder = "tests/cases/workload";
    if (USERS_PER_PARTITION != 4) begin
      error($sformatf("the workload case is written for U = 4, the package has U = %0d", USERS_PER_PARTITION));
      finish_run();
      return;
    end
    load_case(folder);
    if (error_count > 0)
      return;
    $display("case %s: %0d samples, %0d frames, %0d symbols, %0d setup writes", folder, case_samples, case_frames,
             case_symbols, case_writes);

    release_reset();

    for (int index = 0; index < case_writes; index++)
      reg_write(setup_memory[index][43:32], setup_memory[index][31:0]);
    if (setup_memory[case_writes - 1][43:0] != {12'h001, 32'h1})
      error("the last setup write does not set CONTROL.RUN");
    monitors_on = 1'b1;

    for (int frame = 0; frame < case_frames; frame++)
      send_sample((frame < case_samples) ? sample_memory[frame] : '0);
    stop_run();

    report();
    finish_run();
  endtask

endmodule
