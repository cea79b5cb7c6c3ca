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
  // sym_ready arrives late in the cycle, so every register that depends on a
  // delivery has both outcomes formed from flops and sym_ready picks one.
  logic       accept;
  logic       deliver;
  logic [8:0] level_kept;
  logic [8:0] level_delivered;

  assign accept = symbol_valid && level != 9'd256;
  assign deliver = sym_valid && sym_ready;
  assign level_kept = level + 9'(accept);
  assign level_delivered = level_kept - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      dropped <= 1'b0;
    end else begin
      level <= deliver ? level_delivered : level_kept;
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
  // Entry 0 drives the symbol port. A delivery shifts the entries down by one,
  // and a word from the macro fills the first free entry after the shift.
  logic [31:0] entry [OUTPUT_DEPTH];
  logic [31:0] entry_kept [OUTPUT_DEPTH];
  logic [31:0] entry_shifted [OUTPUT_DEPTH];
  logic        push;
  logic [1:0]  count_kept;
  logic [1:0]  count_delivered;

  assign push = in_flight[2];
  assign count_kept = output_count + 2'(push);
  assign count_delivered = count_kept - 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      sym_valid <= 1'b0;
    end else begin
      output_count <= deliver ? count_delivered : count_kept;
      sym_valid <= deliver ? count_delivered != 2'd0 : count_kept != 2'd0;
    end
  end

  // The entries change only with a push or a delivery, and a delivery needs
  // sym_valid, so their gate opens on sym_valid or a push and leaves the late
  // sym_ready off its enable.
  logic entry_clk;

  mar_clock_gate u_entry_gate (
    .clk(clk),
    .enable(sym_valid || push),
    .test_enable(test_enable),
    .gated_clk(entry_clk)
  );

  for (genvar k = 0; k < OUTPUT_DEPTH; k++) begin : g_entry
    logic [31:0] next_entry;

    if (k < OUTPUT_DEPTH - 1) begin : g_shift
      assign next_entry = entry[k+1];
    end else begin : g_last
      assign next_entry = entry[k];
    end

    assign entry_kept[k] = (push && output_count == 2'(k)) ? read_word : entry[k];
    assign entry_shifted[k] = (push && output_count == 2'(k + 1)) ? read_word : next_entry;

    always_ff @(posedge entry_clk) begin
      entry[k] <= deliver ? entry_shifted[k] : entry_kept[k];
    end
  end

  assign sym_data = entry[0];

  // CHECKS
  always_ff @(posedge clk) begin
    output_never_overflows: assert ((push && !deliver && output_count == 2'(OUTPUT_DEPTH)) !== 1'b1);
  end

endmodule
