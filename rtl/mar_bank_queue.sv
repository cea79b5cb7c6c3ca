// Dump queue of one partition in front of the shared tracking loop.
module mar_bank_queue
  import mar_pkg::*;
#(
  // A dump waits behind at most 4U - 1 others, taken at most three cycles
  // apart, so its age stays below 12U and never reaches the largest count.
  parameter int AGE_BITS = $clog2(3 * PARTITIONS * USERS_PER_PARTITION + 1)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic [63:0] dump_beat,
  input  logic        dump_beat_valid,
  input  logic        take,
  output logic        arrival,          // first beat in the port cluster
  output logic [50:0] arrival_fields,
  output logic        occupied,
  output logic [50:0] head_fields,      // local user, PI, PQ, EI
  output logic [AGE_BITS-1:0] head_age,
  output logic [47:0] second_fields     // EQ, LI, LQ the cycle after take
);

  localparam int DEPTH = USERS_PER_PARTITION;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [2:0]  kind;
  logic        second_arrival;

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
  logic                    empty;
  logic                    bypass;
  logic                    pop;
  logic                    push;

  assign empty = !occupied;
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
  logic [AGE_BITS-1:0] next_age;
  logic [AGE_BITS-1:0] stamp_store [DEPTH];
  logic                refill;             // the next entry becomes the head
  logic                head_from_arrival;  // the arriving dump becomes the head

  assign next_age = stamp_count + 1'b1 - stamp_store[advance(read_pointer)];
  assign refill = pop && count > COUNT_BITS'(1);
  assign head_from_arrival = push && !refill && (empty || pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_count <= '0;
      head_age <= '0;
    end else begin
      stamp_count <= stamp_count + 1'b1;
      if (refill) begin
        head_age <= next_age;
      end else if (head_from_arrival) begin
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
      occupied <= 1'b0;
      second_due <= 1'b0;
      taken_slot <= '0;
      taken_bypass <= 1'b0;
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
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
      occupied <= refill || push || occupied && !pop;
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
  // The head's first fields are held in a register of their own, so that the
  // loop selects among flops. Its data input depends only on the count, and
  // the take reaches it only through the clock gate.
  logic        head_clk;
  logic [50:0] head_next;

  assign head_next = (count > COUNT_BITS'(1)) ? first_store[advance(read_pointer)] : arrival_fields;

  mar_clock_gate u_head_gate (
    .clk(clk),
    .enable(refill || head_from_arrival),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_fields <= head_next;
  end

  // SECOND FIELDS
  always_comb begin
    second_fields = {48{taken_bypass}} & dump_beat[47:0];
    for (int k = 0; k < DEPTH; k++) begin
      second_fields = second_fields | ({48{taken_slot[k]}} & second_store[k]);
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    queue_never_overflows: assert ((push && !pop && count == COUNT_BITS'(DEPTH)) !== 1'b1);
    second_beat_follows: assert (((second_due || taken_bypass) && !second_arrival) !== 1'b1);
    occupied_matches_count: assert ((occupied != (count != '0)) !== 1'b1);
    head_matches_entry: assert ((occupied && head_fields != first_store[read_pointer]) !== 1'b1);
    head_age_matches_stamp: assert ((head_age != (empty ? '0 : stamp_count - stamp_store[read_pointer])) !== 1'b1);
    head_age_in_range: assert ((!empty && head_age == '1) !== 1'b1);
  end

endmodule
