// Frame and slot counters of a despreader partition, aligned to the first element beat.
module mar_desp_sequencer
  import mar_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       element_valid,
  input  logic       element_first,
  output logic       frame_active,                            // frame cycle 0 to 39 in progress
  output logic [5:0] frame_cycle,
  output logic [3:0] slot_cycle,
  output logic [3:0] cycle_count,                             // slot cycle from frame cycle 1 on
  output logic       slot_active,                             // a user slot, not the idle tail
  output logic       context_load,                            // slot context takes the next user
  output logic [2:0] context_user
);

  localparam int LAST_SLOT = USERS_PER_PARTITION - 1;

  logic       running;
  logic [5:0] frame_count;
  logic [2:0] slot_count;
  logic       frame_start;
  logic [2:0] slot;
  logic       slot_end;

  // CURRENT POSITION
  // The counters hold the position from frame cycle 1 on, so frame cycle 0 is
  // taken from the beat in the input register.
  assign frame_start = element_valid & element_first;
  assign frame_active = frame_start | running;
  assign frame_cycle = frame_start ? 6'd0 : frame_count;
  assign slot = frame_start ? 3'd0 : slot_count;
  assign slot_cycle = frame_start ? 4'd0 : cycle_count;
  assign slot_active = frame_active & (slot <= 3'(LAST_SLOT));
  assign slot_end = slot_cycle == 4'(SLOT_CYCLES - 1);

  // NEXT SLOT CONTEXT
  // A frame start never loads the context, so the next user is taken from
  // the counters alone and the input register stays off the user select.
  assign context_load = ~slot_active | slot_end;
  assign context_user = (running & (slot_count < 3'(LAST_SLOT))) ? slot_count + 3'd1 : 3'd0;

  // COUNTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      frame_count <= '0;
      slot_count <= '0;
      cycle_count <= '0;
    end else if (frame_active) begin
      running <= frame_cycle != 6'(FRAME_CYCLES - 1);
      frame_count <= frame_cycle + 6'd1;
      if (slot_end) begin
        slot_count <= slot + 3'd1;
        cycle_count <= '0;
      end else begin
        slot_count <= slot;
        cycle_count <= slot_cycle + 4'd1;
      end
    end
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

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(context_load & frame_start));
    end
  end

endmodule
