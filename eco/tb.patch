diff -ru a/tb/mar_bank_tb.sv b/tb/mar_bank_tb.sv
--- a/tb/mar_bank_tb.sv
+++ b/tb/mar_bank_tb.sv
@@ -23,12 +23,14 @@
   localparam logic [11:0] ADDRESS_WEIGHT_SET = 12'h008;
   localparam logic [11:0] ADDRESS_SYMBOL_LEVEL = 12'h009;
   localparam logic [11:0] ADDRESS_SYMBOLS_DROPPED = 12'h00A;
+  localparam logic [11:0] ADDRESS_LOCKED = 12'h00B;
 
   localparam logic [31:0] ID_VALUE = 32'h4D41_5242;
   localparam logic [31:0] UNDERRUN = 32'h001;
   localparam logic [31:0] OVERRUN = 32'h002;
   localparam logic [31:0] FRAMING = 32'h004;
   localparam logic [31:0] SYMBOL_OVERFLOW = 32'h008;
+  localparam logic [31:0] LOCK_LOST = 32'h010;
   localparam logic [31:0] RUNNING = 32'h100;
 
   localparam int CONFIG = 0;
@@ -120,6 +122,16 @@
   always @(posedge clk)
     cycle <= cycle + 1;
 
+  // edge times, so that a request can be placed against a given clk edge
+  real clk_edge_time = 0.0;
+  real clk_period_seen = 7.407;
+
+  always @(posedge clk) begin
+    if (cycle > 0)
+      clk_period_seen = $realtime - clk_edge_time;
+    clk_edge_time = $realtime;
+  end
+
   // VERDICT
   string test_name = "workload";
   int error_count = 0;
@@ -163,6 +175,8 @@
   int port_limit = 500;                       // reg_clk cycles for each phase of a transfer
   int last_transfer_cycles = 0;
   real last_ack_time = 0.0;
+  longint last_take_cycle = 0;                // cycle at the first reg_clk edge after reg_req rose
+  int last_ack_edges = 0;                     // reg_clk edges from that one to the acknowledge seen
 
   task automatic port_acquire();
     while (port_busy)
@@ -194,6 +208,8 @@
     forever begin
       @(posedge reg_clk);
       last_transfer_cycles++;
+      if (last_transfer_cycles == 1)
+        last_take_cycle = cycle;
       if (!reg_rst_n) begin
         request = 1'b0;
         return;
@@ -207,6 +223,7 @@
     end
     value = reg_rdata;
     last_ack_time = $realtime;
+    last_ack_edges = last_transfer_cycles;
     done = 1'b1;
 
     @(negedge reg_clk);
@@ -296,6 +313,183 @@
       error("reg_ack still high 1 ns after the register port reset asserted (design: resets)");
   end
 
+  // LOCK STATUS
+  // The bench keeps LOCKED and STATUS.LOCK_LOST from the lock words that it
+  // writes and from the loop's write-backs, which it sees as symbols, since
+  // the lock flag of a symbol is bit 3 of the count written back. Edge n is
+  // the clk edge after which cycle reads n. With sym_ready held high, a
+  // symbol is taken at the fourth edge after the edge that writes its lock
+  // word. A top register access takes its value, or applies its write, at
+  // the fourth clk edge after the reg_clk edge that took the request: two
+  // synchronizer stages, the decode cycle and its closing edge. Its
+  // acknowledge is then seen at the fifth reg_clk edge from that one, which
+  // confirms that the first edge after reg_req rose took the request.
+  localparam int SYMBOL_LAG = 4;
+  localparam int DECODE_LAG = 4;
+  localparam int ACK_EDGES = 5;
+  localparam logic [31:0] STATUS_ZERO = 32'hFFFF_FEE0;
+
+  localparam int EVENT_KNOWN = 0;     // every LOCKED bit as given, LOCK_LOST clear
+  localparam int EVENT_LOOP = 1;      // loop write-back of a lock word
+  localparam int EVENT_WRITE = 2;     // register write of a lock word
+  localparam int EVENT_CLEAR = 3;     // write of 1 to LOCK_LOST
+
+  bit lock_tracking = 1'b0;
+  longint lock_edge [$];
+  longint lock_edge_low [$];          // a clear placed only within this edge and its own
+  int lock_kind [$];
+  int lock_user [$];
+  logic [USERS-1:0] lock_value [$];
+  int lock_reads_checked = 0;
+
+  // Events stay in edge order. A clear goes before a write-back at the same
+  // edge, so that a loss in the cycle of the clearing write is kept.
+  function automatic void lock_event(input longint clock_edge, input longint low, input int kind, input int user,
+                                     input logic [USERS-1:0] value);
+    int index;
+    index = lock_edge.size();
+    while (index > 0 && (lock_edge[index - 1] > clock_edge
+                         || (lock_edge[index - 1] == clock_edge && kind == EVENT_CLEAR && lock_kind[index - 1] != EVENT_CLEAR)))
+      index--;
+    lock_edge.insert(index, clock_edge);
+    lock_edge_low.insert(index, low);
+    lock_kind.insert(index, kind);
+    lock_user.insert(index, user);
+    lock_value.insert(index, value);
+  endfunction
+
+  function automatic void lock_known(input logic [USERS-1:0] locked);
+    lock_edge.delete();
+    lock_edge_low.delete();
+    lock_kind.delete();
+    lock_user.delete();
+    lock_value.delete();
+    lock_event(cycle, cycle, EVENT_KNOWN, 0, locked);
+  endfunction
+
+  function automatic void lock_loop_write(input int user, input bit locked, input longint symbol_cycle);
+    longint clock_edge;
+    clock_edge = symbol_cycle + 1 - SYMBOL_LAG;
+    lock_event(clock_edge, clock_edge, EVENT_LOOP, user, USERS'(locked));
+  endfunction
+
+  // LOCKED, which of its bits are known, and LOCK_LOST (2 when not known),
+  // as a read whose value is taken at the given edge returns them
+  function automatic void lock_state_at(input longint clock_edge, output logic [USERS-1:0] locked,
+                                        output logic [USERS-1:0] known, output int lost);
+    locked = '0;
+    known = '0;
+    lost = 2;
+    for (int index = 0; index < lock_edge.size() && lock_edge[index] < clock_edge; index++) begin
+      int user;
+      user = lock_user[index];
+      case (lock_kind[index])
+        EVENT_KNOWN: begin
+          locked = lock_value[index];
+          known = '1;
+          lost = 0;
+        end
+        EVENT_WRITE: begin
+          locked[user] = lock_value[index][0];
+          known[user] = 1'b1;
+        end
+        EVENT_LOOP: begin
+          if (!lock_value[index][0] && known[user] && locked[user])
+            lost = 1;
+          else if (!lock_value[index][0] && !known[user] && lost == 0)
+            lost = 2;
+          locked[user] = lock_value[index][0];
+          known[user] = 1'b1;
+        end
+        default: begin
+          lost = 0;
+          for (int other = 0; other < index; other++)
+            if (lock_kind[other] == EVENT_LOOP && !lock_value[other][0] && lock_edge[other] >= lock_edge_low[index])
+              lost = 2;
+        end
+      endcase
+    end
+  endfunction
+
+  // edges at which an access just finished took its value, exactly when
+  // the acknowledge came at its own time
+  function automatic void access_edges(output longint low, output longint high);
+    low = last_take_cycle + DECODE_LAG;
+    high = (last_ack_edges == ACK_EDGES) ? low : cycle;
+  endfunction
+
+  function automatic bit lock_read_matches(input logic [11:0] address, input logic [31:0] value, input longint clock_edge);
+    logic [USERS-1:0] locked;
+    logic [USERS-1:0] known;
+    int lost;
+    lock_state_at(clock_edge, locked, known, lost);
+    if (address == ADDRESS_LOCKED)
+      return ((value[USERS-1:0] ^ locked) & known) == '0 && (value >> USERS) == '0;
+    return (lost == 2 || value[4] == lost[0]) && (value & STATUS_ZERO) == '0;
+  endfunction
+
+  function automatic string lock_expected_text(input logic [11:0] address, input longint clock_edge);
+    logic [USERS-1:0] locked;
+    logic [USERS-1:0] known;
+    int lost;
+    lock_state_at(clock_edge, locked, known, lost);
+    if (address == ADDRESS_LOCKED)
+      return $sformatf("%04h (known bits %04h)", locked, known);
+    return (lost == 2) ? "LOCK_LOST either" : $sformatf("LOCK_LOST %0d", lost);
+  endfunction
+
+  // A read of LOCKED or STATUS must match the lock status at its own edge,
+  // or at one of the edges from the request to the acknowledge when the
+  // acknowledge came late.
+  function automatic bit lock_check(input logic [11:0] address, input logic [31:0] value, input longint low,
+                                    input longint high, input string section);
+    bit matched;
+    matched = 1'b0;
+    for (longint clock_edge = low; clock_edge <= high && !matched; clock_edge++)
+      matched = lock_read_matches(address, value, clock_edge);
+    lock_reads_checked++;
+    if (!matched)
+      error($sformatf("read of %03h taken at edge %0d%s: expected %s, seen %08h (%s)", address, high,
+                      (low == high) ? "" : $sformatf(" or from edge %0d", low), lock_expected_text(address, high), value,
+                      section));
+    return matched;
+  endfunction
+
+  // The check waits until every write-back before the read's edge has been
+  // seen as a symbol.
+  task automatic lock_read(input logic [11:0] address, output logic [31:0] value, output longint clock_edge,
+                           output bit exact);
+    bit done;
+    longint low;
+    port_acquire();
+    transfer(1'b0, address, '0, value, done);
+    access_edges(low, clock_edge);
+    port_release();
+    exact = (low == clock_edge);
+    if (!done) begin
+      error($sformatf("read of %03h cut by a register port reset", address));
+      return;
+    end
+    while (cycle < clock_edge + SYMBOL_LAG + 2)
+      @(posedge clk);
+    void'(lock_check(address, value, low, clock_edge, "interface: lock status"));
+  endtask
+
+  task automatic lock_word_write(input int user, input logic [31:0] data);
+    reg_write(12'h100 + 12'(8 * user + 2), data);
+    if (lock_tracking)
+      lock_event(cycle, cycle, EVENT_WRITE, user, USERS'(data[3]));
+  endtask
+
+  task automatic lock_lost_clear(input logic [31:0] data);
+    longint low;
+    longint clock_edge;
+    reg_write(ADDRESS_STATUS, data);
+    access_edges(low, clock_edge);
+    if (lock_tracking && data[4])
+      lock_event(clock_edge, low, EVENT_CLEAR, 0, '0);
+  endtask
+
   // SYMBOL COLLECTOR
   localparam int CHECK_LOG = 0;
   localparam int CHECK_CASE = 1;
@@ -409,6 +603,8 @@
     user = int'(symbol[28:24]);
     received_symbols.push_back(symbol);
     received_cycles.push_back(cycle);
+    if (lock_tracking && user < USERS)
+      lock_loop_write(user, symbol[LOCK_BIT], cycle);
     if (!symbols_allowed)
       error($sformatf("symbol %08h while no user should dump (design: resets, sample assembly)", symbol));
     if ((symbol & ~SYMBOL_FIELDS) != '0 || user >= USERS) begin
@@ -447,6 +643,64 @@
     return total;
   endfunction
 
+  // LOCK STATUS OF A CASE
+  // The lock flag of a case's symbols falls from 1 to 0 exactly where the
+  // loop takes a user's L from 8 or 9 below 8, so the symbols that the
+  // reference model wrote give STATUS.LOCK_LOST. The earliest loss is placed
+  // by its dump count: 1 when it lies two dump periods or more before the
+  // given frame, 2 when that is not certain, 0 when the case has none.
+  function automatic int case_lock_lost(input int frames, input int dump_frames);
+    bit flag [USERS];
+    int ordinal [USERS];
+    int earliest;
+    earliest = -1;
+    for (int user = 0; user < USERS; user++) begin
+      logic [31:0] word;
+      word = shadow_value(loop_address(user, 2));
+      flag[user] = word[3];
+      ordinal[user] = 0;
+    end
+    for (int index = 0; index < case_symbols; index++) begin
+      int user;
+      user = int'(symbol_memory[index][28:24]);
+      if (flag[user] && !symbol_memory[index][LOCK_BIT] && (earliest < 0 || ordinal[user] < earliest))
+        earliest = ordinal[user];
+      flag[user] = symbol_memory[index][LOCK_BIT];
+      ordinal[user]++;
+    end
+    if (earliest < 0)
+      return 0;
+    return ((earliest + 2) * dump_frames <= frames) ? 1 : 2;
+  endfunction
+
+  // LOCKED at the end of a case: each user's last lock flag, else the lock
+  // word of the setup
+  function automatic logic [31:0] case_locked_users();
+    logic [31:0] locked;
+    locked = '0;
+    for (int user = 0; user < USERS; user++) begin
+      logic [31:0] word;
+      word = shadow_value(loop_address(user, 2));
+      locked[user] = word[3];
+    end
+    for (int index = 0; index < case_symbols; index++)
+      locked[symbol_memory[index][28:24]] = symbol_memory[index][LOCK_BIT];
+    return locked;
+  endfunction
+
+  // STATUS with LOCK_LOST as the case gives it (lost as from case_lock_lost)
+  task automatic status_check_case(input logic [31:0] expected, input int lost, input string section);
+    logic [31:0] value;
+    logic [31:0] mask;
+    reg_read(ADDRESS_STATUS, value);
+    mask = (lost == 2) ? ~LOCK_LOST : '1;
+    if (lost == 1)
+      expected |= LOCK_LOST;
+    if ((value & mask) !== (expected & mask))
+      error($sformatf("read of %03h: expected %08h%s, seen %08h (%s; interface: lock status)", ADDRESS_STATUS, expected,
+                      (lost == 2) ? " with LOCK_LOST either" : string'(""), value, section));
+  endtask
+
   // SETUP
   task automatic apply_setup();
     shadow.delete();
@@ -642,6 +896,7 @@
     reg_check(ADDRESS_STATUS, '0, section);
     reg_check(ADDRESS_SYMBOL_LEVEL, '0, section);
     reg_check(ADDRESS_SYMBOLS_DROPPED, '0, section);
+    reg_check(ADDRESS_LOCKED, '0, "interface: lock status, a core reset clears LOCKED");
     for (logic [11:0] address = ADDRESS_LOOP_GAINS; address <= ADDRESS_WEIGHT_SET; address++)
       if (address != skip)
         reg_check(address, '0, section);
@@ -729,23 +984,33 @@
 
   task automatic run_whole_case(input string name, input int percent);
     logic [31:0] status;
+    bit lost;
     start_case(name, percent);
     status_near_end = '1;
     fork
       begin
+        int near_lost;
         wait (frames_sent >= case_frames - 6);
+        near_lost = case_lock_lost(frames_sent, frames_per_dump());
         reg_read(ADDRESS_STATUS, status);
         status_near_end = status;
-        if (status !== RUNNING)
-          error($sformatf("STATUS near the end of case %s: expected %08h, seen %08h (design: sample assembly)",
-                          name, RUNNING, status));
+        if ((status & ~LOCK_LOST) !== RUNNING || (near_lost != 2 && status[4] != near_lost[0]))
+          error($sformatf("STATUS near the end of case %s: expected %08h%s, seen %08h (design: sample assembly; interface: lock status)",
+                          name, RUNNING | ((near_lost == 1) ? LOCK_LOST : 0), (near_lost == 2) ? " with LOCK_LOST either" : string'(""),
+                          status));
       end
     join_none
     drive_case(0, case_frames);
     stop_run();
     finish_symbols(1'b1);
     check_case_reads();
-    reg_check(ADDRESS_STATUS, '0, "design: sample assembly, clearing RUN stops the frames");
+    lost = case_lock_lost(case_frames, 0) != 0;
+    reg_check(ADDRESS_STATUS, lost ? LOCK_LOST : '0, "design: sample assembly, clearing RUN stops the frames; interface: lock status");
+    reg_check(ADDRESS_LOCKED, case_locked_users(), "interface: lock status, LOCKED from the case's lock flags");
+    if (lost) begin
+      reg_write(ADDRESS_STATUS, LOCK_LOST);
+      reg_check(ADDRESS_STATUS, '0, "interface: STATUS is write-one-to-clear");
+    end
     reg_check(ADDRESS_SYMBOL_LEVEL, '0, "interface: register map");
   endtask
 
@@ -818,7 +1083,8 @@
     case (test_name)
       "workload": watchdog_ns = 1.5e6;
       "adapt", "saturation", "corners": watchdog_ns = 1.5e6;
-      "registers", "register_race": watchdog_ns = 1.5e6;
+      "registers": watchdog_ns = 1.5e6;
+      "register_race": watchdog_ns = 2.5e6;
       default: watchdog_ns = 1.0e6;
     endcase
     power_on_reset();
diff -ru a/tb/mar_bank_tb_tests.svh b/tb/mar_bank_tb_tests.svh
--- a/tb/mar_bank_tb_tests.svh
+++ b/tb/mar_bank_tb_tests.svh
@@ -18,7 +18,7 @@
     cycles_per_sample = real'(span) / real'(case_frames - 1);
     note($sformatf("%0d samples taken in %0d cycles with STATUS %08h near the end, %0d symbols",
                    case_frames, span, status, received_symbols.size()));
-    if (status == RUNNING && received_total() == case_symbols)
+    if ((status & ~LOCK_LOST) == RUNNING && received_total() == case_symbols)
       $display("FIGURE cycles_per_sample %0.2f", cycles_per_sample);
     else
       error("no throughput figure, since the run saw a front-end fault or missed symbols");
@@ -560,7 +560,7 @@
 
     wait (frames_sent >= full_frames);
     reg_check(ADDRESS_SYMBOL_LEVEL, 32'd256, "interface: register map, SYMBOL_LEVEL of a full buffer");
-    reg_check(ADDRESS_STATUS, RUNNING | SYMBOL_OVERFLOW, "design: tracking loop, STATUS.SYMBOL_OVERFLOW");
+    status_check_case(RUNNING | SYMBOL_OVERFLOW, case_lock_lost(frames_sent, dump_frames), "design: tracking loop, STATUS.SYMBOL_OVERFLOW");
     reg_read(ADDRESS_SYMBOLS_DROPPED, value);
     if (value == 0)
       error("SYMBOLS_DROPPED is zero with the buffer full for many dumps (design: tracking loop)");
@@ -582,7 +582,7 @@
     wait (frames_sent >= full_frames + 20);
     reg_read(ADDRESS_SYMBOLS_DROPPED, dropped);
     reg_write(ADDRESS_STATUS, SYMBOL_OVERFLOW);
-    reg_check(ADDRESS_STATUS, RUNNING, "interface: STATUS is write-one-to-clear");
+    status_check_case(RUNNING, case_lock_lost(frames_sent, dump_frames), "interface: STATUS is write-one-to-clear");
     reg_write(ADDRESS_SYMBOLS_DROPPED, 32'hFFFF_FFFF);
     reg_check(ADDRESS_SYMBOLS_DROPPED, '0, "interface: a write clears SYMBOLS_DROPPED");
     wait (driver_done);
@@ -833,7 +833,7 @@
     end
 
     // UNLISTED ADDRESSES
-    unlisted = '{12'h00B, 12'h00F, 12'h010, 12'h0FF, 12'h103, 12'h107, 12'h17D, 12'h180, 12'h1FF, 12'h206, 12'h20F,
+    unlisted = '{12'h00C, 12'h00F, 12'h010, 12'h0FF, 12'h103, 12'h107, 12'h17D, 12'h180, 12'h1FF, 12'h206, 12'h20F,
                  12'h240, 12'h27F, 12'h2C5, 12'h3F0, 12'h400, 12'h7FF, 12'h880, 12'h8FF, 12'hB9F, 12'hC00, 12'hFFF};
     for (int index = 0; index < 22; index++)
       reg_write(unlisted[index], '1);
@@ -854,6 +854,62 @@
           reg_check(weight_address(user, element),
                     weight_read_value(weight_part(user, element, 0, 0), weight_part(user, element, 0, 1)), map);
     end
+
+    registers_locked(top_address, top_mask);
+  endtask
+
+  // LOCKED
+  // Each write of a lock word sets the user's LOCKED bit to bit 3 of the
+  // count, whatever the other data bits, and never sets LOCK_LOST.
+  localparam logic [31:0] LOCK_WALK [10] = '{32'hFFFF_FFF7, 32'h0000_0008, 32'h0000_0007, 32'h0000_0009, 32'h0000_0000,
+                                            32'h0000_0018, 32'hFFFF_FFF6, 32'h0000_000F, 32'h0000_000A, 32'h0000_0078};
+
+  task automatic registers_locked(input logic [11:0] top_address [7], input logic [31:0] top_mask [7]);
+    string section;
+    logic [31:0] locked;
+    section = "interface: register map and lock status, LOCKED";
+
+    locked = '0;
+    for (int user = 0; user < USERS; user++) begin
+      logic [31:0] word;
+      word = pattern_value(100 + 8 * user + 2);
+      locked[user] = word[3];
+    end
+    reg_check(ADDRESS_LOCKED, locked, section);
+    reg_write(ADDRESS_LOCKED, ~locked);
+    reg_check(ADDRESS_LOCKED, locked, "interface: register map, writes to LOCKED are ignored");
+    reg_write(ADDRESS_LOCKED, '0);
+    reg_check(ADDRESS_LOCKED, locked, "interface: register map, writes to LOCKED are ignored");
+    for (int index = 1; index < 6; index++)
+      reg_check(top_address[index], pattern_value(index) & top_mask[index], "interface: register map, a write to LOCKED reaches no other register");
+
+    for (int user = 0; user < USERS; user++) begin
+      for (int step = 0; step < 10; step++) begin
+        reg_write(loop_address(user, 2), LOCK_WALK[step]);
+        locked[user] = LOCK_WALK[step][3];
+        reg_check(ADDRESS_LOCKED, locked, $sformatf("%s, user %0d after a write of %08h to its lock word", section, user,
+                                                    LOCK_WALK[step]));
+      end
+      reg_check(ADDRESS_STATUS, '0, "interface: lock status, a register write of a lock word never sets LOCK_LOST");
+    end
+
+    // a register port reset alone leaves LOCKED, a core reset clears it
+    for (int user = 0; user < USERS; user++)
+      if (user % 3 != 1) begin
+        reg_write(loop_address(user, 2), 32'(3 + 5 * (user % 3)));
+        locked[user] = (3 + 5 * (user % 3)) >= 8;
+      end
+    reg_check(ADDRESS_LOCKED, locked, section);
+    port_acquire();
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    #(160.0);
+    reg_rst_n = 1'b1;
+    port_release();
+    reg_check(ADDRESS_LOCKED, locked, "interface: lock status, a register port reset alone leaves LOCKED");
+    reg_check(ADDRESS_STATUS, '0, "interface: lock status, a register port reset alone");
+    core_reset_pulse(120.0);
+    check_core_cleared(12'hFFF);
   endtask
 
   // REGISTER RACE
@@ -900,6 +956,7 @@
   logic [31:0] known_loop [USERS][3];
   logic [31:0] known_phase [USERS][2];
   bit race_stop = 1'b0;
+  int zero_gaps = 0;                                  // periods without beats still to send
 
   // Partition 1 has four short adapters. In the others the roles rotate
   // with the partition, so that each local user meets each role.
@@ -1027,8 +1084,13 @@
     fork
       begin
         drivers_running++;
-        while (!race_stop)
-          send_period('0, PATTERN_NORMAL);
+        while (!race_stop) begin
+          int pattern;
+          pattern = (zero_gaps > 0) ? PATTERN_NONE : PATTERN_NORMAL;
+          if (zero_gaps > 0)
+            zero_gaps--;
+          send_period('0, pattern);
+        end
         drivers_running--;
       end
     join_none
@@ -1297,8 +1359,525 @@
                    phase_writes, loop_writes, aimed, received_symbols.size()));
   endtask
 
+  // LOCK STATUS
+  // Every sample is zero, so each dump passes the lock test while
+  // LOCK_THRESHOLD is 0 and fails it otherwise. The bench steers each
+  // user's count with the threshold and its lock word, and checks every read
+  // of LOCKED and STATUS against the lock status that it keeps. The
+  // threshold changes only while the frames are stopped.
+  localparam logic [USERS-1:0] SWEEP_USERS = 16'h8421;      // one user in each partition and slot
+  localparam int SWEEP_KINDS = 4;
+  localparam int KIND_LOCKED_SET = 0;                        // LOCKED read at a write-back from 7 to 8
+  localparam int KIND_LOCKED_CLEAR = 1;                      // LOCKED read at a loss
+  localparam int KIND_STATUS_READ = 2;                       // STATUS read at a loss
+  localparam int KIND_STATUS_CLEAR = 3;                      // write of 1 to LOCK_LOST at a loss
+  localparam int SWEEP_HITS = 3;                             // accesses wanted at the write edge and at the edge after
+  localparam int SWEEP_LIMIT = 160;                          // aimed accesses at most in each direction
+  localparam int SWEEP_LEAD = 24;                            // cycles from the aim to the write-back, at least
+  localparam int SWEEP_SPREAD = 8;                           // offsets -3 to 4 are counted
+
+  bit lock_poller_on = 1'b0;
+  bit lock_poller_active = 1'b0;
+  int sweep_hits [SWEEP_KINDS][2];
+  int sweep_offsets [SWEEP_KINDS][SWEEP_SPREAD];
+  int sweep_aims = 0;
+  int sweep_unplaced = 0;
+  string sweep_section = "interface: where requests meet, read of LOCKED or STATUS and a lock word write";
+
+  function automatic bit lock_lost_now(output int lost);
+    logic [USERS-1:0] locked;
+    logic [USERS-1:0] known;
+    lock_state_at(cycle + 1, locked, known, lost);
+    return lost != 0;
+  endfunction
+
+  function automatic logic [USERS-1:0] locked_now();
+    logic [USERS-1:0] locked;
+    logic [USERS-1:0] known;
+    int lost;
+    lock_state_at(cycle + 1, locked, known, lost);
+    return locked;
+  endfunction
+
+  task automatic lock_poller();
+    lock_poller_active = 1'b1;
+    while (lock_poller_on) begin
+      logic [31:0] value;
+      longint clock_edge;
+      bit exact;
+      lock_read($urandom_range(1) ? ADDRESS_LOCKED : ADDRESS_STATUS, value, clock_edge, exact);
+      #(real'($urandom_range(400)));
+    end
+    lock_poller_active = 1'b0;
+  endtask
+
+  task automatic lock_poller_stop();
+    lock_poller_on = 1'b0;
+    wait (!lock_poller_active);
+  endtask
+
+  function automatic bit all_flags(input logic [USERS-1:0] users, input bit flag, input int after);
+    for (int user = 0; user < USERS; user++)
+      if (users[user] && (received_count[user] < after || last_symbol[user][LOCK_BIT] != flag))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // The lock flags of the symbols since the frames started, from the count
+  // that each user started at. A dump adds 1 to L (up to 15) when it passes
+  // the lock test and takes 2 off (down to 0) when it fails.
+  function automatic void check_lock_flags(input int start [USERS], input bit pass);
+    int count [USERS];
+    int ordinal [USERS];
+    for (int user = 0; user < USERS; user++) begin
+      count[user] = start[user];
+      ordinal[user] = 0;
+    end
+    foreach (received_symbols[index]) begin
+      int user;
+      user = int'(received_symbols[index][28:24]);
+      if (user >= USERS)
+        continue;
+      count[user] = pass ? ((count[user] == 15) ? 15 : count[user] + 1) : ((count[user] < 2) ? 0 : count[user] - 2);
+      ordinal[user]++;
+      if (received_symbols[index][LOCK_BIT] != (count[user] >= 8))
+        error($sformatf("symbol %0d of user %0d: lock flag %0d, expected %0d from a count of %0d (design: tracking loop)",
+                        ordinal[user], user, received_symbols[index][LOCK_BIT], count[user] >= 8, count[user]));
+    end
+  endfunction
+
+  // LOCK AND LOSS BY THE LOOP
+  // All users climb from counts 0 to 7 until every one is locked. Then the
+  // even users start at 10 and the odd ones at 11, so that each loses its
+  // lock at its second failed dump, from 8 or from 9.
+  task automatic lock_by_loop();
+    bit first_loss;
+    int start [USERS];
+    for (int user = 0; user < USERS; user++)
+      reg_write(user_address(user, CONFIG), '0);
+    reg_write(ADDRESS_TRACK_ENABLE, '0);
+    reg_write(ADDRESS_LOCK_THRESHOLD, '0);
+    for (int user = 0; user < USERS; user++) begin
+      lock_word_write(user, 32'(user % 8));
+      reg_write(user_address(user, CODE_RATE), FAST_CODE);
+      reg_write(user_address(user, CODE_PHASE), '0);
+    end
+    reg_write(ADDRESS_STATUS, '1);
+    reg_check(ADDRESS_LOCKED, '0, "interface: lock status, LOCKED from the lock words written");
+    reg_check(ADDRESS_STATUS, '0, "interface: STATUS is write-one-to-clear");
+    lock_known('0);
+    lock_tracking = 1'b1;
+    for (int user = 0; user < USERS; user++)
+      own_enable(16'(1) << user, config_word(1'b1, 1'b0, 0, 0, race_chips(user)));
+
+    lock_poller_on = 1'b1;
+    fork
+      lock_poller();
+    join_none
+    start_zero_frames();
+    while (!all_flags(16'hFFFF, 1'b1, 9))
+      @(posedge clk);
+    stop_zero_frames();
+    check_zero_symbols(16'hFFFF, 1'b0);
+    for (int user = 0; user < USERS; user++)
+      start[user] = user % 8;
+    check_lock_flags(start, 1'b1);
+    reg_check(ADDRESS_STATUS, '0, "interface: lock status, no LOCK_LOST while every user gains lock");
+    reg_check(ADDRESS_LOCKED, 32'h0000_FFFF, "interface: lock status, LOCKED once every user is locked by the loop");
+
+    reg_write(ADDRESS_LOCK_THRESHOLD, 32'd1);
+    for (int user = 0; user < USERS; user++)
+      lock_word_write(user, 32'(10 + user % 2));
+    start_zero_frames();
+    first_loss = 1'b0;
+    while (!all_flags(16'hFFFF, 1'b0, 4)) begin
+      int lost;
+      @(posedge clk);
+      if (!first_loss && lock_lost_now(lost)) begin
+        // clear it once while further losses come, and take one frame without beats
+        first_loss = 1'b1;
+        zero_gaps = 1;
+        lock_lost_clear(LOCK_LOST);
+      end
+    end
+    stop_zero_frames();
+    lock_poller_stop();
+    check_zero_symbols(16'hFFFF, 1'b0);
+    for (int user = 0; user < USERS; user++)
+      start[user] = 10 + user % 2;
+    check_lock_flags(start, 1'b0);
+
+    // other status bits and LOCK_LOST are cleared apart
+    reg_check(ADDRESS_STATUS, UNDERRUN | LOCK_LOST, "interface: lock status, LOCK_LOST after losses and an underrun");
+    lock_lost_clear(~LOCK_LOST);
+    reg_check(ADDRESS_STATUS, LOCK_LOST, "interface: STATUS is write-one-to-clear, LOCK_LOST stays");
+    lock_lost_clear(LOCK_LOST);
+    reg_check(ADDRESS_STATUS, '0, "interface: STATUS is write-one-to-clear");
+    reg_check(ADDRESS_LOCKED, '0, "interface: lock status, LOCKED once every user has lost its lock");
+    note($sformatf("lock and loss by the loop: %0d symbols, %0d reads of LOCKED and STATUS checked", received_symbols.size(),
+                   lock_reads_checked));
+  endtask
+
+  // WRITE-BACK SWEEP
+  // Accesses are aimed at the write-backs of four users so that they are
+  // taken from three edges before to three edges after the write, and the
+  // offsets are counted. After each dump the bench writes the user's lock
+  // word again (7 while rising, 8 or 9 while falling), so that its next
+  // write-back changes LOCKED.
+  function automatic longint next_write_back(input int user);
+    return last_symbol_cycle[user] + 40 * race_chips(user) + 1 - SYMBOL_LAG;
+  endfunction
+
+  function automatic bit lock_sweep_complete(input bit falling);
+    for (int kind = falling ? KIND_LOCKED_CLEAR : KIND_LOCKED_SET; kind <= (falling ? KIND_STATUS_CLEAR : KIND_LOCKED_SET); kind++)
+      if (sweep_hits[kind][0] < SWEEP_HITS || sweep_hits[kind][1] < SWEEP_HITS)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // The kinds take turns while they lack accesses at the write edge or the
+  // edge after. A STATUS read at a loss shows the edge only when LOCK_LOST
+  // is clear before it.
+  int sweep_turn = 0;
+
+  function automatic int sweep_kind(input bit falling);
+    int lost;
+    if (!falling)
+      return KIND_LOCKED_SET;
+    for (int step = 0; step < 3; step++) begin
+      int kind;
+      sweep_turn = (sweep_turn + 1) % 3;
+      kind = KIND_LOCKED_CLEAR + sweep_turn;
+      if ((sweep_hits[kind][0] < SWEEP_HITS || sweep_hits[kind][1] < SWEEP_HITS)
+          && !(kind == KIND_STATUS_READ && lock_lost_now(lost)))
+        return kind;
+    end
+    return KIND_LOCKED_CLEAR;
+  endfunction
+
+  // the earliest write-back of the users, from now on
+  function automatic longint next_sweep_write_back();
+    longint earliest;
+    earliest = -1;
+    for (int user = 0; user < USERS; user++)
+      if (SWEEP_USERS[user] && received_count[user] > 0)
+        if (earliest < 0 || next_write_back(user) < earliest)
+          earliest = next_write_back(user);
+    return earliest;
+  endfunction
+
+  // Place a request so that its edge falls within the given edges, at the
+  // first reg_clk falling edge that can, and perform it.
+  task automatic aimed_transfer(input bit write, input logic [11:0] address, input logic [31:0] data, input longint low,
+                                input longint high, output logic [31:0] value, output longint from, output longint clock_edge,
+                                output bit exact);
+    bit done;
+    bit placed;
+    placed = 1'b0;
+    port_acquire();
+    forever begin
+      longint predicted;
+      @(negedge reg_clk);
+      predicted = cycle + longint'($floor(($realtime + 60.0 - clk_edge_time) / clk_period_seen)) + DECODE_LAG;
+      if (predicted > high)
+        break;
+      if (predicted >= low) begin
+        placed = 1'b1;
+        break;
+      end
+    end
+    transfer(write, address, data, value, done);
+    access_edges(from, clock_edge);
+    exact = done && from == clock_edge;
+    port_release();
+    if (!placed || !exact)
+      sweep_unplaced++;
+    if (!done)
+      error($sformatf("aimed access to %03h cut by a register port reset", address));
+  endtask
+
+  task automatic lock_sweep(input bit falling);
+    int prepared [USERS];
+    int aims;
+    reg_write(ADDRESS_LOCK_THRESHOLD, falling ? 32'd1 : 32'd0);
+    for (int user = 0; user < USERS; user++) begin
+      prepared[user] = 0;
+      reg_write(user_address(user, CONFIG), '0);
+      if (SWEEP_USERS[user])
+        lock_word_write(user, falling ? 32'(8 + user % 2) : 32'd7);
+    end
+    for (int user = 0; user < USERS; user++)
+      if (SWEEP_USERS[user])
+        own_enable(16'(1) << user, config_word(1'b1, 1'b0, 0, 0, race_chips(user)));
+    if (falling)
+      lock_lost_clear(LOCK_LOST);
+    start_zero_frames();
+
+    aims = 0;
+    while (aims < SWEEP_LIMIT && !lock_sweep_complete(falling)) begin
+      int target;
+      longint due;
+      longint next;
+      int kind;
+      int symbols_before;
+      int lost;
+      logic [31:0] value;
+      longint from;
+      longint clock_edge;
+      bit exact;
+      longint offset;
+
+      // the lock word again after each dump, and LOCK_LOST cleared, where no write-back is near
+      next = next_sweep_write_back();
+      for (int user = 0; user < USERS; user++)
+        if (SWEEP_USERS[user] && received_count[user] > 0 && prepared[user] != received_count[user]
+            && next_write_back(user) - cycle > 120 && (next < 0 || next - cycle > 60)) begin
+          lock_word_write(user, falling ? 32'(8 + (received_count[user] + user) % 2) : 32'd7);
+          prepared[user] = received_count[user];
+          next = next_sweep_write_back();
+        end
+      if (falling && lock_lost_now(lost) && (next < 0 || next - cycle > 60))
+        lock_lost_clear(LOCK_LOST);
+
+      target = -1;
+      due = 0;
+      for (int user = 0; user < USERS; user++)
+        if (SWEEP_USERS[user] && received_count[user] > 0 && prepared[user] == received_count[user]
+            && next_write_back(user) - cycle >= SWEEP_LEAD && (target < 0 || next_write_back(user) < due)) begin
+          target = user;
+          due = next_write_back(user);
+        end
+      if (target < 0 || due - cycle > 160) begin
+        repeat (8)
+          @(posedge clk);
+        continue;
+      end
+
+      kind = sweep_kind(falling);
+      symbols_before = received_count[target];
+      if (kind == KIND_STATUS_CLEAR) begin
+        aimed_transfer(1'b1, ADDRESS_STATUS, LOCK_LOST, due - 3, due + 3, value, from, clock_edge, exact);
+        lock_event(clock_edge, from, EVENT_CLEAR, 0, '0);
+      end else begin
+        aimed_transfer(1'b0, (kind == KIND_STATUS_READ) ? ADDRESS_STATUS : ADDRESS_LOCKED, '0, due - 3, due + 3, value, from,
+                       clock_edge, exact);
+      end
+      aims++;
+      sweep_aims++;
+      while (received_count[target] == symbols_before && cycle < due + 60)
+        @(posedge clk);
+      if (received_count[target] == symbols_before) begin
+        error($sformatf("user %0d: no symbol within 60 cycles of its write-back due at edge %0d (design: dump)", target, due));
+        continue;
+      end
+      due = last_symbol_cycle[target] + 1 - SYMBOL_LAG;
+      offset = clock_edge - due;
+
+      if (kind == KIND_STATUS_CLEAR) begin
+        // the read after it shows whether the loss was kept
+        logic [31:0] status;
+        longint read_edge;
+        bit read_exact;
+        lock_read(ADDRESS_STATUS, status, read_edge, read_exact);
+        if (exact && offset >= -3 && offset <= 4) begin
+          bit alone;
+          alone = 1'b1;
+          foreach (lock_edge[index])
+            if (lock_kind[index] == EVENT_LOOP && !lock_value[index][0] && lock_edge[index] > due && lock_edge[index] < read_edge)
+              alone = 1'b0;
+          if (alone && read_exact) begin
+            sweep_offsets[kind][offset + 3]++;
+            if (offset == 0 && status[4])
+              sweep_hits[kind][0]++;
+            if (offset == 1 && !status[4])
+              sweep_hits[kind][1]++;
+          end
+        end
+      end else begin
+        bit matched;
+        bit telling;
+        logic [USERS-1:0] locked_before;
+        logic [USERS-1:0] locked_after;
+        logic [USERS-1:0] known;
+        int lost_before;
+        int lost_after;
+        while (cycle < clock_edge + SYMBOL_LAG + 2)
+          @(posedge clk);
+        matched = lock_check((kind == KIND_STATUS_READ) ? ADDRESS_STATUS : ADDRESS_LOCKED, value, from, clock_edge,
+                             $sformatf("%s, %0d edges from the write-back of user %0d", sweep_section, offset, target));
+        lock_state_at(due, locked_before, known, lost_before);
+        lock_state_at(due + 1, locked_after, known, lost_after);
+        telling = (kind == KIND_STATUS_READ) ? (lost_before == 0 && lost_after == 1)
+                                             : (locked_before[target] != locked_after[target]);
+        if (exact && telling && offset >= -3 && offset <= 4) begin
+          sweep_offsets[kind][offset + 3]++;
+          if (matched && offset == 0)
+            sweep_hits[kind][0]++;
+          if (matched && offset == 1)
+            sweep_hits[kind][1]++;
+        end
+      end
+    end
+    stop_zero_frames();
+    check_zero_symbols(SWEEP_USERS, 1'b0);
+    if (!lock_sweep_complete(falling))
+      error($sformatf("%0d accesses aimed at %s write-backs did not reach %0d at the write edge and %0d at the edge after for each kind",
+                      aims, falling ? "losing" : "locking", SWEEP_HITS, SWEEP_HITS));
+  endtask
+
+  task automatic lock_sweep_report();
+    string names [SWEEP_KINDS];
+    names = '{"LOCKED read at a lock", "LOCKED read at a loss", "STATUS read at a loss", "LOCK_LOST clear at a loss"};
+    for (int kind = 0; kind < SWEEP_KINDS; kind++) begin
+      string spread;
+      spread = "";
+      for (int offset = 0; offset < SWEEP_SPREAD; offset++)
+        spread = {spread, $sformatf(" %0d:%0d", offset - 3, sweep_offsets[kind][offset])};
+      if (kind == KIND_STATUS_CLEAR)
+        note($sformatf("%s: %0d at the write edge kept the loss, %0d at the edge after cleared it; by offset%s",
+                       names[kind], sweep_hits[kind][0], sweep_hits[kind][1], spread));
+      else
+        note($sformatf("%s: %0d taken at the write edge with the old value, %0d at the edge after with the new one; by offset%s",
+                       names[kind], sweep_hits[kind][0], sweep_hits[kind][1], spread));
+      if (sweep_hits[kind][0] == 0 || sweep_hits[kind][1] == 0)
+        error($sformatf("%s: no access landed %s (%s)", names[kind],
+                        (sweep_hits[kind][0] == 0) ? "at the write edge" : "at the edge after it", sweep_section));
+    end
+    note($sformatf("%0d aimed accesses, %0d not placed or not confirmed by their acknowledge, %0d reads of LOCKED and STATUS checked",
+                   sweep_aims, sweep_unplaced, lock_reads_checked));
+  endtask
+
+  // RUN CLEAR
+  // RUN is cleared after a losing dump has left its partition and before
+  // its write-back. The write-back still updates LOCKED and sets LOCK_LOST,
+  // and after it neither changes but by software.
+  task automatic lock_run_clear();
+    int target;
+    longint due;
+    longint run_edge;
+    longint from;
+    logic [31:0] value;
+    bit exact;
+    int held;
+    int after_clear;
+    int lost;
+    logic [USERS-1:0] locked;
+
+    // threshold 1 from the falling sweep, every sweep user at 9
+    for (int user = 0; user < USERS; user++)
+      reg_write(user_address(user, CONFIG), '0);
+    for (int user = 0; user < USERS; user++)
+      if (SWEEP_USERS[user]) begin
+        lock_word_write(user, 32'd9);
+        own_enable(16'(1) << user, config_word(1'b1, 1'b0, 0, 0, race_chips(user)));
+      end
+    start_zero_frames();
+    while (received_count[0] == 0 || received_count[5] == 0)
+      @(posedge clk);
+    zero_gaps = 1;
+    lock_word_write(0, 32'd9);
+    while (frames_sent < 2 || zero_gaps > 0)
+      @(posedge clk);
+
+    target = 0;
+    due = next_write_back(0);
+    while (due - cycle < SWEEP_LEAD + 16)
+      due += 40 * race_chips(0);
+    aimed_transfer(1'b1, ADDRESS_CONTROL, '0, due - 7, due - 2, value, from, run_edge, exact);
+    race_stop = 1'b1;
+    wait (drivers_running == 0);
+    repeat (200)
+      @(posedge clk);
+
+    after_clear = 0;
+    foreach (received_cycles[index])
+      if (received_cycles[index] + 1 - SYMBOL_LAG > run_edge)
+        after_clear++;
+    note($sformatf("RUN cleared at edge %0d, %0d edges before the write-back of user %0d; %0d write-backs after it",
+                   run_edge, due - run_edge, target, after_clear));
+    if (after_clear == 0)
+      error("no write-back followed the clearing of RUN, although a dump had left its partition (interface: lock status)");
+
+    // nothing changes for three dump periods of the slowest user
+    held = received_total();
+    repeat (4) begin
+      longint clock_edge;
+      lock_read(ADDRESS_LOCKED, value, clock_edge, exact);
+      lock_read(ADDRESS_STATUS, value, clock_edge, exact);
+      repeat (700)
+        @(posedge clk);
+    end
+    if (received_total() != held)
+      error($sformatf("%0d symbols after RUN was cleared and the frame ended (design: sample assembly)", received_total() - held));
+    void'(lock_lost_now(lost));
+    locked = locked_now();
+    reg_check(ADDRESS_STATUS, UNDERRUN | ((lost == 1) ? LOCK_LOST : 0), "interface: lock status, RUN clear");
+    if (lost != 1)
+      error("LOCK_LOST is not set after the losing write-back that followed the clearing of RUN (interface: lock status)");
+
+    // software alone changes them now
+    lock_word_write(5, 32'd8);
+    lock_word_write(10, 32'd3);
+    lock_word_write(15, 32'd15);
+    locked[5] = 1'b1;
+    locked[10] = 1'b0;
+    locked[15] = 1'b1;
+    reg_check(ADDRESS_LOCKED, 32'(locked), "interface: lock status, a write of a lock word with RUN clear");
+    reg_check(ADDRESS_STATUS, UNDERRUN | LOCK_LOST, "interface: lock status, a register write of a lock word never sets LOCK_LOST");
+
+    // a register port reset alone leaves both
+    port_acquire();
+    @(negedge reg_clk);
+    reg_rst_n = 1'b0;
+    #(160.0);
+    reg_rst_n = 1'b1;
+    port_release();
+    reg_check(ADDRESS_LOCKED, 32'(locked), "interface: lock status, a register port reset alone leaves LOCKED");
+    reg_check(ADDRESS_STATUS, UNDERRUN | LOCK_LOST, "interface: lock status, a register port reset alone leaves LOCK_LOST");
+
+    lock_lost_clear(LOCK_LOST);
+    reg_check(ADDRESS_STATUS, UNDERRUN, "interface: STATUS is write-one-to-clear, the other bits stay");
+    reg_write(ADDRESS_STATUS, UNDERRUN);
+    repeat (700)
+      @(posedge clk);
+    reg_check(ADDRESS_STATUS, '0, "interface: lock status, LOCK_LOST stays clear until the next loss");
+    reg_check(ADDRESS_LOCKED, 32'(locked), "interface: lock status, RUN clear");
+  endtask
+
+  // CORE RESET
+  // A loss with frames running, a locked user, then a core reset.
+  task automatic lock_core_reset();
+    int lost;
+    logic [31:0] value;
+    longint clock_edge;
+    bit exact;
+    for (int user = 0; user < USERS; user++)
+      if (SWEEP_USERS[user])
+        lock_word_write(user, (user == 0) ? 32'd8 : 32'd13);
+    start_zero_frames();
+    while (received_count[0] == 0 || received_count[5] == 0)
+      @(posedge clk);
+    lock_read(ADDRESS_STATUS, value, clock_edge, exact);
+    lock_read(ADDRESS_LOCKED, value, clock_edge, exact);
+    if (!lock_lost_now(lost) || locked_now() == '0)
+      error("no loss or no locked user before the core reset (interface: lock status)");
+    race_stop = 1'b1;
+    core_reset_pulse(120.0);
+    lock_tracking = 1'b0;
+    wait (drivers_running == 0);
+    reg_check(ADDRESS_LOCKED, '0, "interface: lock status, a core reset clears LOCKED");
+    reg_check(ADDRESS_STATUS, '0, "interface: lock status, a core reset clears LOCK_LOST");
+    check_core_cleared(12'hFFF);
+  endtask
+
   task automatic test_register_race();
     quadrant_updates();
     stopped_update();
     race_words();
+    lock_by_loop();
+    lock_sweep(1'b0);
+    lock_sweep(1'b1);
+    lock_run_clear();
+    lock_core_reset();
+    lock_sweep_report();
   endtask
