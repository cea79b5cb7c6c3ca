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
  output logic [47:0] second_fields     // EQ, LI, LQ the cycle after take, head age otherwise
);

  localparam int DEPTH = USERS_PER_PARTITION;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // A dump waits behind at most 4U - 1 others, taken at most three cycles
  // apart, so its age stays below 12U and never reaches the largest count.
  localparam int AGE_BITS = $clog2(3 * PARTITIONS * DEPTH + 1);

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
  logic [DEPTH-1:0]        taken_slot;       // one-hot, entry taken in the last cycle
  logic                    taken_bypass;
  logic                    age_shown;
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

  // ARRIVAL AGES
  // Every entry keeps the stamp count of its arrival. The head age is kept in
  // a register that reads zero while the queue is empty, so that the loop
  // compares ages straight from flops.
  logic [AGE_BITS-1:0] stamp_count;
  logic [AGE_BITS-1:0] head_age;
  logic [AGE_BITS-1:0] next_age;
  logic [AGE_BITS-1:0] stamp_store [DEPTH];

  assign next_age = stamp_count + 1'b1 - stamp_store[advance(read_pointer)];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_count <= '0;
      head_age <= '0;
    end else begin
      stamp_count <= stamp_count + 1'b1;
      if (pop && count > COUNT_BITS'(1)) begin
        head_age <= next_age;
      end else if (push && (empty || pop)) begin
        head_age <= AGE_BITS'(1);
      end else if (empty || pop) begin
        head_age <= '0;
      end else begin
        head_age <= head_age + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
      second_target <= '0;
      second_due <= 1'b0;
      taken_slot <= '0;
      taken_bypass <= 1'b0;
      age_shown <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= advance(read_pointer);
      end
      if (push) begin
        write_pointer <= advance(write_pointer);
        second_target <= write_pointer;
      end
      second_due <= push;
      for (int k = 0; k < DEPTH; k++) begin
        taken_slot[k] <= pop && read_pointer == POINTER_BITS'(k);
      end
      taken_bypass <= bypass;
      age_shown <= !take;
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

    logic [50:0]         first_entry;
    logic [AGE_BITS-1:0] stamp_entry;
    logic [47:0]         second_entry;

    always_ff @(posedge first_clk) begin
      first_entry <= arrival_fields;
      stamp_entry <= stamp_count;
    end

    always_ff @(posedge second_clk) begin
      second_entry <= dump_beat[47:0];
    end

    assign first_store[k] = first_entry;
    assign stamp_store[k] = stamp_entry;
    assign second_store[k] = second_entry;
  end

  // HEAD
  // The loop issues nothing in the cycle after a take, so the second fields
  // carry the head age in every other cycle. They are an AND-OR of registered
  // selects, which keeps the age short on its way into the arbitration.
  assign first_fields = empty ? arrival_fields : first_store[read_pointer];

  always_comb begin
    second_fields = {48{age_shown}} & 48'(head_age);
    second_fields = second_fields | ({48{taken_bypass}} & dump_beat[47:0]);
    for (int k = 0; k < DEPTH; k++) begin
      second_fields = second_fields | ({48{taken_slot[k]}} & second_store[k]);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    queue_never_overflows: assert ((push && !pop && count == COUNT_BITS'(DEPTH)) !== 1'b1);
    second_beat_follows: assert (((second_due || taken_bypass) && !second_arrival) !== 1'b1);
    head_age_matches_stamp: assert ((head_age != (empty ? '0 : stamp_count - stamp_store[read_pointer])) !== 1'b1);
    head_age_in_range: assert ((!empty && head_age == '1) !== 1'b1);
  end

endmodule
