// Weight macros of a despreader partition and the arbitration of their ports.
module mar_desp_weights
  import mar_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               test_enable,
  // lane reads of the slot
  input  logic                               slot_active,
  input  logic [3:0]                         slot_cycle,
  input  logic                               slot_enable,
  input  logic [7:0]                         slot_row,
  input  logic [1:0]                         slot_first_macro,
  // weight writer
  input  logic                               writer_busy,
  input  logic                               writer_claim,
  input  logic [WEIGHT_MACROS-1:0]           writer_access,
  input  logic [WEIGHT_MACROS-1:0]           writer_write,
  input  logic [WEIGHT_MACROS-1:0][7:0]      writer_row,
  input  logic                               writer_data_load,
  input  logic [WEIGHT_MACROS-1:0][47:0]     writer_data,
  // register access
  input  logic                               request_valid,
  input  logic                               request_write,
  input  logic [7:0]                         request_row,
  input  logic [1:0]                         request_macro,
  input  logic                               request_high,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                        request_data,            // weight fields only
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                               request_grant,
  output logic                               request_done,
  output logic [31:0]                        request_read_data,
  // words at the macro pins
  output logic [WEIGHT_MACROS-1:0][47:0]     weight_word
);

  localparam int M = WEIGHT_MACROS;
  localparam int READS = (M == 3) ? 6 : 8;
  localparam int WORDS = 16;

  logic             lane_read;
  logic [M-1:0]     lane_exists;
  logic [M-1:0][7:0] lane_row;
  logic             register_issue;
  logic [M-1:0]     register_offer;                          // a register access unless a lane reads
  logic [M-1:0]     register_access;
  logic [2:0]       register_token;
  logic [1:0]       register_macro;
  logic [M-1:0][1:0] read_token;

  // SCHEDULE
  // Lane reads own slot cycles 0 to 7 (0 to 5 with three macros), the writer
  // its windows. A register access takes any other cycle while the writer is
  // idle, and the writer does not start while one waits.
  assign lane_read = slot_active & slot_enable & (slot_cycle < 4'(READS));
  assign register_issue = request_valid & ~writer_busy & ~lane_read;
  assign request_grant = register_issue;

  // Macro m holds word M*c + ((m - first macro) mod M) of the set in row
  // first row + c, or one row on when m comes before the first macro. Data
  // and masks take a register write already when a lane read holds it back,
  // since a read ignores them and an idle writer holds no data in the port.
  // The address follows the writer whenever it could access, which a waiting
  // register access rules out.
  for (genvar m = 0; m < M; m++) begin : gen_lane
    logic [1:0] offset;

    assign offset = (2'(m) >= slot_first_macro) ? 2'(m) - slot_first_macro : 2'(m + M) - slot_first_macro;
    assign lane_exists[m] = (6'(M) * 6'(slot_cycle) + 6'(offset)) < 6'(WORDS);
    assign lane_row[m] = slot_row + 8'(slot_cycle) + 8'(2'(m) < slot_first_macro);
    assign register_offer[m] = request_valid & ~writer_busy & (request_macro == 2'(m));
    assign register_access[m] = register_offer[m] & ~lane_read;
  end

  // PORTS
  for (genvar m = 0; m < M; m++) begin : gen_macro
    logic        port_enable;
    logic        port_write;
    logic [7:0]  port_address;
    logic [47:0] port_data;
    logic        port_mask_high;
    logic        port_mask_low;
    logic [47:0] read_word;
    logic        read_issue;
    logic        word_clock;
    logic        data_enable;
    logic        data_clock;

    assign read_issue = (lane_read & lane_exists[m]) | (writer_access[m] & ~writer_write[m]) | (register_access[m] & ~request_write);

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        port_enable <= 1'b0;
        port_write <= 1'b0;
        port_address <= '0;
        port_mask_high <= 1'b0;
        port_mask_low <= 1'b0;
      end else begin
        port_enable <= (lane_read & lane_exists[m]) | writer_access[m] | register_access[m];
        port_write <= writer_write[m] | (register_access[m] & request_write);
        port_mask_high <= ~register_offer[m] | request_high;
        port_mask_low <= ~register_offer[m] | ~request_high;
        if (lane_read) begin
          port_address <= lane_row[m];
        end else if (writer_claim) begin
          port_address <= writer_row[m];
        end else begin
          port_address <= request_row;
        end
      end
    end

    // The data gate opens for any waiting register write, whatever its macro
    // and the writer's state, so that its enable stays off the slow request
    // decode that the load condition goes through.
    assign data_enable = writer_data_load | (request_valid & request_write);

    mar_clock_gate u_data_gate (
      .clk(clk),
      .enable(data_enable),
      .test_enable(test_enable),
      .gated_clk(data_clock)
    );

    always_ff @(posedge data_clock or negedge reset_n) begin
      if (!reset_n) begin
        port_data <= '0;
      end else if (writer_data_load) begin
        port_data <= writer_data[m];
      end else if (register_offer[m] & request_write) begin
        port_data <= {2{request_data[27:16], request_data[11:0]}};
      end
    end

    mar_sram_256x48 u_weights (
      .clk(clk),
      .enable(port_enable),
      .write(port_write),
      .address(port_address),
      .write_data(port_data),
      .write_mask({{24{port_mask_high}}, {24{port_mask_low}}}),
      .read_data(read_word)
    );

    // PIN REGISTER
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        read_token[m] <= '0;
      end else begin
        read_token[m] <= {read_token[m][0], read_issue};
      end
    end

    mar_clock_gate u_word_gate (
      .clk(clk),
      .enable(read_token[m][1]),
      .test_enable(test_enable),
      .gated_clk(word_clock)
    );

    logic [47:0] pin_word;

    always_ff @(posedge word_clock) begin
      pin_word <= read_word;
    end

    assign weight_word[m] = pin_word;
  end

  // REGISTER ANSWER
  logic [47:0] answer_word;
  logic [23:0] answer_weight;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      register_token <= '0;
      register_macro <= '0;
    end else begin
      register_token <= {register_token[1:0], register_issue & ~request_write};
      if (register_issue) begin
        register_macro <= request_macro;
      end
    end
  end

  assign answer_word = weight_word[register_macro];
  assign answer_weight = request_high ? answer_word[47:24] : answer_word[23:0];
  assign request_done = (register_issue & request_write) | register_token[2];
  assign request_read_data = {{4{answer_weight[23]}}, answer_weight[23:12], {4{answer_weight[11]}}, answer_weight[11:0]};

  // ASSERTIONS
  // Checks start once the reset has been seen, so that an unknown start state is not judged.
  logic checking;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      checking <= 1'b0;
    end else begin
      checking <= 1'b1;
    end
  end

  // one access a cycle on each single port
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(lane_read & (|writer_access)));
      assert (!(register_issue & (lane_read | (|writer_access))));
      assert (!(writer_data_load & register_issue & request_write));
      // the address choice: writer accesses are claimed, register accesses never
      assert (!((|writer_access) & ~writer_claim));
      assert (!(register_issue & writer_claim));
    end
  end

endmodule
