// Read and write counts of every SRAM macro over a window of a bench run, bound into the wrappers.
module power_macro_count (
  input logic       clk,
  input logic       enable,
  input logic       write,
  input logic [7:0] address
);

  real          from_ns;
  real          to_ns;
  longint       reads = 0;
  longint       writes = 0;
  longint       repeat_reads = 0;
  logic [255:0] read_since_write = '0;                      // the row's word has been read since it was written

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns)) begin
      from_ns = 0.0;
    end
    if (!$value$plusargs("power_to_ns=%f", to_ns)) begin
      to_ns = 1.0e18;
    end
  end

  always @(posedge clk) begin
    if (enable && $realtime > from_ns && $realtime <= to_ns) begin
      if (write) begin
        writes++;
      end else begin
        reads++;
        repeat_reads += longint'(read_since_write[address]);
      end
    end
    if (enable) begin
      read_since_write[address] = !write;
    end
  end

  final begin
    $display("POWER_MACRO\t%m\t%0d\t%0d\t%0d", reads, writes, repeat_reads);
  end

endmodule

// A loop state read for a user without TRACK_ENABLE feeds neither a state
// write nor an update beat. The loop does not hold the macro, so the bind
// names it, as a sibling of the loop.
module power_loop_use #(
  parameter string MACRO = ""
) (
  input logic        clk,
  input logic        issue,
  input logic [4:0]  row,
  input logic [31:0] tracked
);

  real    from_ns;
  real    to_ns;
  longint untracked_reads = 0;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns)) begin
      from_ns = 0.0;
    end
    if (!$value$plusargs("power_to_ns=%f", to_ns)) begin
      to_ns = 1.0e18;
    end
  end

  always @(posedge clk) begin
    if (issue && !tracked[row] && $realtime > from_ns && $realtime <= to_ns) begin
      untracked_reads++;
    end
  end

  final begin
    $display("POWER_UNUSED\t%m\t%s\t%0d", MACRO, untracked_reads);
  end

endmodule

bind mar_bank_loop power_loop_use #(.MACRO("u_loop_state")) u_power_loop_use (
  .clk(clk),
  .issue(issue),
  .row(winner_row),
  .tracked(tracked)
);

bind mar_sram_256x48 power_macro_count u_power_count (
  .clk(clk),
  .enable(enable),
  .write(write),
  .address(address)
);

bind mar_sram_256x32 power_macro_count u_power_count (
  .clk(clk),
  .enable(enable),
  .write(write),
  .address(address)
);

bind mar_sram_64x64 power_macro_count u_power_count (
  .clk(clk),
  .enable(enable),
  .write(write),
  .address({2'b00, address})
);
