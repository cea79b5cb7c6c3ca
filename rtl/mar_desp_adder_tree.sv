// Carry-save adder tree with one carry-propagate adder at its end.
module mar_desp_adder_tree #(
  parameter int TERMS = 8,
  parameter int WIDTH = 20
) (
  input  logic [TERMS-1:0][WIDTH-1:0] term,
  output logic [WIDTH-1:0]            sum
);

  // terms left after one level of 3:2 compressors
  function automatic int reduced(input int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int terms_at(input int level);
    int count;
    count = TERMS;
    for (int k = 0; k < level; k++) begin
      count = reduced(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = TERMS;
    levels = 0;
    while (count > 2) begin
      count = reduced(count);
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  for (genvar k = 0; k <= LEVELS; k++) begin : gen_level
    localparam int COUNT = terms_at(k);
    logic [COUNT-1:0][WIDTH-1:0] value;

    if (k == 0) begin : gen_inputs
      assign value = term;
    end else begin : gen_compress
      localparam int ABOVE = terms_at(k - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : gen_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;                           // the carry out of the top bit is dropped

        assign a = gen_level[k-1].value[3*g];
        assign b = gen_level[k-1].value[3*g+1];
        assign c = gen_level[k-1].value[3*g+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign value[2*g] = a ^ b ^ c;
        assign value[2*g+1] = {majority, 1'b0};
      end

      for (genvar r = 0; r < ABOVE % 3; r++) begin : gen_pass
        assign value[2*GROUPS+r] = gen_level[k-1].value[3*GROUPS+r];
      end
    end
  end

  if (terms_at(LEVELS) == 1) begin : gen_single
    assign sum = gen_level[LEVELS].value[0];
  end else begin : gen_final
    assign sum = gen_level[LEVELS].value[0] + gen_level[LEVELS].value[1];
  end

endmodule
