// Symbol buffer control: 256-entry store in the macro, read-ahead into output registers, drop when full.
module mar_bank_symbols (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        symbol_valid,
  input  logic [31:0] symbol_word,
  input  logic        sym_ready,
  output logic [31:0] sym_data,
  output logic        sym_valid,
  output logic [8:0]  level,           // symbols held, output entries included
  output logic        dropped,
  output logic        macro_enable,
  output logic        macro_write,
  output logic [7:0]  macro_address,
  output logic [31:0] macro_write_data,
  input  logic [31:0] macro_read_data
);

  // Three output entries cover the four cycles from a read decision to the
  // entry, which is enough for the loop's rate of one symbol every two cycles.
  localparam int OUTPUT_DEPTH = 3;

  // ACCEPTANCE
  logic accept;
  logic deliver;

  assign accept = symbol_valid && level != 9'd256;
  assign deliver = sym_valid && sym_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      dropped <= 1'b0;
    end else begin
      level <= level + 9'(accept) - 9'(deliver);
      dropped <= symbol_valid && !accept;
    end
  end

  // MACRO PORT
  // A write has the port first. A read is issued only when its word is sure
  // of a free output entry.
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] stored;             // words in the macro not yet read
  logic [2:0] in_flight;          // pins loaded, macro sampled, output registered
  logic [1:0] output_count;
  logic [2:0] committed;
  logic       read_issue;

  assign committed = 3'(output_count) + 3'(in_flight[0]) + 3'(in_flight[1]) + 3'(in_flight[2]);
  assign read_issue = !accept && stored != 9'd0 && committed < 3'(OUTPUT_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      in_flight <= '0;
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_address <= '0;
    end else begin
      in_flight <= {in_flight[1:0], read_issue};
      stored <= stored + 9'(accept) - 9'(read_issue);
      macro_enable <= accept || read_issue;
      macro_write <= accept;
      if (accept) begin
        macro_address <= write_pointer;
        write_pointer <= write_pointer + 8'd1;
      end else if (read_issue) begin
        macro_address <= read_pointer;
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  logic write_clk;

  mar_clock_gate u_write_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    macro_write_data <= symbol_word;
  end

  // MACRO OUTPUT REGISTER
  logic        read_clk;
  logic [31:0] read_word;

  mar_clock_gate u_read_gate (
    .clk(clk),
    .enable(in_flight[1]),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word <= macro_read_data;
  end

  // OUTPUT ENTRIES
  // Entry 0 drives the symbol port.
  logic [31:0] entry [OUTPUT_DEPTH];
  logic        push;
  logic [1:0]  push_slot;

  assign push = in_flight[2];
  assign push_slot = output_count - 2'(deliver);

  logic [1:0] output_next;

  assign output_next = output_count + 2'(push) - 2'(deliver);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      sym_valid <= 1'b0;
    end else begin
      output_count <= output_next;
      sym_valid <= output_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < OUTPUT_DEPTH; k++) begin
      if (push && push_slot == 2'(k)) begin
        entry[k] <= read_word;
      end else if (deliver && k < OUTPUT_DEPTH - 1) begin
        entry[k] <= entry[k+1];
      end
    end
  end

  assign sym_data = entry[0];

  // CHECKS
  always_ff @(posedge clk) begin
    output_never_overflows: assert ((push && !deliver && output_count == 2'(OUTPUT_DEPTH)) !== 1'b1);
  end

endmodule
