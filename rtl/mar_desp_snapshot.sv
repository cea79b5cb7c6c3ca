// Regressor sign snapshots of every user, taken at the last sample of a dump.
module mar_desp_snapshot
  import mar_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               test_enable,
  input  logic [63:0]                        element_beat,
  input  logic                               element_valid,
  input  logic [2:0]                         slot_cycle,
  input  logic                               element_valid_copy,  // for the group gates
  input  logic                               element_first_copy,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                         cycle_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                               phase_ready,
  input  logic [2:0]                         phase,           // carrier phase bits 31:29
  input  logic                               record_valid,
  input  logic [2:0]                         record_user,
  input  logic                               record_prompt,
  input  logic                               record_dump,
  output logic [USERS_PER_PARTITION-1:0][63:0] snapshot       // element e: I sign in bit 2e+1, Q sign in bit 2e
);

  localparam int U = USERS_PER_PARTITION;
  localparam bit DENSE = WEIGHT_MACROS == 3;

  logic [63:0]      signs;                                    // in element order
  logic [1:0]       beat_index;
  logic [1:0]       quadrant;                                 // nearest quadrant of the carrier phase
  logic             commit;
  logic [63:0]      despread;
  logic [63:0]      derotated;
  logic [U-1:0]     snapshot_clock;

  // SIGN CAPTURE
  // Each group of 16 signs has its own gate. The gates find the beat from the
  // second copies of the input registers and the sequencer's cycle counter,
  // as a frame start puts the slot cycle at 0, and so stay off the nets of
  // the slot decode.
  logic [1:0] gate_index;
  logic [3:0] group_load;
  logic [3:0] group_enable;
  logic [3:0] group_clock;

  assign beat_index = DENSE ? slot_cycle[1:0] : slot_cycle[2:1];
  assign gate_index = element_first_copy ? 2'd0 : (DENSE ? cycle_count[1:0] : cycle_count[2:1]);

  for (genvar b = 0; b < 4; b++) begin : gen_group
    assign group_load[b] = element_valid & (beat_index == 2'(b));
    assign group_enable[b] = element_valid_copy & (gate_index == 2'(b));

    mar_clock_gate u_group_gate (
      .clk(clk),
      .enable(group_enable[b]),
      .test_enable(test_enable),
      .gated_clk(group_clock[b])
    );

    logic [15:0] group_signs;

    always_ff @(posedge group_clock[b]) begin
      if (group_load[b]) begin
        for (int i = 0; i < 8; i++) begin
          group_signs[2*i+1] <= element_beat[8*i+7];
          group_signs[2*i] <= element_beat[8*i+3];
        end
      end
    end

    assign signs[16*b +: 16] = group_signs;
  end

  always_ff @(posedge clk) begin
    if (phase_ready) begin
      quadrant <= phase[2:1] + {1'b0, phase[0]};
    end
  end

  // COMMIT
  // With one beat every two cycles the last beat is in only after cycle 6.
  if (DENSE) begin : gen_dense
    assign commit = record_valid & record_dump;
  end else begin : gen_split
    logic record_late;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        record_late <= 1'b0;
      end else begin
        record_late <= record_valid;
      end
    end

    assign commit = record_late & record_dump;
  end

  assign despread = record_prompt ? ~signs : signs;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      case (quadrant)
        2'd0: derotated[2*e +: 2] = despread[2*e +: 2];
        2'd1: derotated[2*e +: 2] = {despread[2*e], ~despread[2*e+1]};
        2'd2: derotated[2*e +: 2] = ~despread[2*e +: 2];
        default: derotated[2*e +: 2] = {~despread[2*e], despread[2*e+1]};
      endcase
    end
  end

  for (genvar u = 0; u < U; u++) begin : gen_user
    mar_clock_gate u_snapshot_gate (
      .clk(clk),
      .enable(commit & (record_user == 3'(u))),
      .test_enable(test_enable),
      .gated_clk(snapshot_clock[u])
    );

    logic [63:0] signs_held;

    always_ff @(posedge snapshot_clock[u]) begin
      signs_held <= derotated;
    end

    assign snapshot[u] = signs_held;
  end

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

  // the group gates open exactly when their groups load
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (group_enable == group_load);
    end
  end

endmodule
