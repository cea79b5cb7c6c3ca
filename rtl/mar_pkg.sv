// Shared sizes, schedule constants and bus field codes of the despreader bank.
package mar_pkg;

  // SIZES
  localparam int USERS_PER_PARTITION = 4;                              // legal 3 to 6
  localparam int PARTITIONS = 4;
  localparam int USERS = PARTITIONS * USERS_PER_PARTITION;
  localparam int ELEMENTS = 32;
  localparam int FRAME_CYCLES = 40;
  localparam int SLOT_CYCLES = FRAME_CYCLES / USERS_PER_PARTITION;
  localparam int WEIGHT_MACROS = (USERS_PER_PARTITION > 4) ? 3 : 2;
  localparam int LANES = 2 * WEIGHT_MACROS;

  // NUMBER FORMATS
  localparam int ELEMENT_BITS = 4;
  localparam int WEIGHT_BITS = 12;
  localparam int SAMPLE_BITS = 22;                                     // beamformed sample, exact
  localparam int ACCUMULATOR_BITS = 33;
  localparam int DUMP_BITS = 16;
  localparam int RATE_BITS = 29;

  // DUMP BUS KINDS
  localparam logic [2:0] DUMP_KIND_FIRST = 3'd1;
  localparam logic [2:0] DUMP_KIND_SECOND = 3'd2;
  localparam logic [2:0] DUMP_KIND_READ = 3'd3;

  // UPDATE BUS KINDS
  localparam logic [2:0] UPDATE_KIND_RATE = 3'd1;
  localparam logic [2:0] UPDATE_KIND_WEIGHT_STEP = 3'd2;
  localparam logic [2:0] UPDATE_KIND_WRITE = 3'd3;
  localparam logic [2:0] UPDATE_KIND_READ = 3'd4;

endpackage
