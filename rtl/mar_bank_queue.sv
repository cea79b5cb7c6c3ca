// Dump queue of one partition in front of the shared tracking loop.
module mar_bank_queue
  import mar_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [63:0] dump_beat,
  input  logic        dump_beat_valid,
  input  logic        take,
  output logic        ready,
  output logic [50:0] first_fields,     // local user, PI, PQ, EI
  output logic [47:0] second_fields     // EQ, LI, LQ, the cycle after take
);

  localparam int DEPTH = USERS_PER_PARTITION;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [2:0]  kind;
  logic        arrival;
  logic        second_arrival;
  logic [50:0] arrival_fields;

  assign kind = dump_beat[63:61];
  assign arrival = dump_beat_valid && kind == DUMP_KIND_FIRST;
  assign second_arrival = dump_beat_valid && kind == DUMP_KIND_SECOND;
  assign arrival_fields = {dump_beat[60:58], dump_beat[47:0]};

  // Bits 57:48 of a dump beat are zero.
  logic [9:0] reserved_unused;

  assign reserved_unused = dump_beat[57:48];

  // POINTERS
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic [POINTER_BITS-1:0] second_target;
  logic                    second_due;
  logic [POINTER_BITS-1:0] taken_entry;
  logic                    taken_bypass;
  logic                    empty;
  logic                    bypass;
  logic                    pop;
  logic                    push;

  assign empty = count == '0;
  assign ready = !empty || arrival;
  assign bypass = take && empty;
  assign pop = take && !empty;
  assign push = arrival && !bypass;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    return (pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      second_target <= '0;
      second_due <= 1'b0;
      taken_entry <= '0;
      taken_bypass <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= advance(read_pointer);
        taken_entry <= read_pointer;
      end
      if (push) begin
        write_pointer <= advance(write_pointer);
        second_target <= write_pointer;
      end
      second_due <= push;
      taken_bypass <= bypass;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ENTRIES
  logic [50:0] first_store [DEPTH];
  logic [47:0] second_store [DEPTH];

  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic first_clk;
    logic second_clk;
    logic first_write;
    logic second_write;

    assign first_write = push && write_pointer == POINTER_BITS'(k);
    assign second_write = second_arrival && second_due && second_target == POINTER_BITS'(k);

    mar_clock_gate u_first_gate (
      .clk(clk),
      .enable(first_write),
      .test_enable(test_enable),
      .gated_clk(first_clk)
    );

    mar_clock_gate u_second_gate (
      .clk(clk),
      .enable(second_write),
      .test_enable(test_enable),
      .gated_clk(second_clk)
    );

    logic [50:0] first_entry;
    logic [47:0] second_entry;

    always_ff @(posedge first_clk) begin
      first_entry <= arrival_fields;
    end

    always_ff @(posedge second_clk) begin
      second_entry <= dump_beat[47:0];
    end

    assign first_store[k] = first_entry;
    assign second_store[k] = second_entry;
  end

  // HEAD
  assign first_fields = empty ? arrival_fields : first_store[read_pointer];
  assign second_fields = taken_bypass ? dump_beat[47:0] : second_store[taken_entry];

  // CHECKS
  always_ff @(posedge clk) begin
    queue_never_overflows: assert ((push && !pop && count == COUNT_BITS'(DEPTH)) !== 1'b1);
    second_beat_follows: assert (((second_due || taken_bypass) && !second_arrival) !== 1'b1);
  end

endmodule
