module nbe_csa_tree #(
  parameter int WIDTH = 32,
  parameter int ROWS = 3
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // rows left after a number of 3:2 levels
  function automatic int remaining(input int levels);
    int count;
    count = ROWS;
    for (int l = 0; l < levels; l++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  wire [ROWS-1:0][WIDTH-1:0] level [LEVELS+1];

  assign level[0] = rows;

  for (genvar l = 0; l < LEVELS; l++) begin : compress
    localparam int COUNT = remaining(l);
    localparam int GROUPS = COUNT / 3;

    // full adders across the word
    for (genvar g = 0; g < GROUPS; g++) begin : adder
      wire [WIDTH-1:0] a = level[l][3*g];
      wire [WIDTH-1:0] b = level[l][3*g+1];
      wire [WIDTH-1:0] c = level[l][3*g+2];
      wire [WIDTH-1:0] majority = (a & b) | (a & c) | (b & c);

      assign level[l+1][2*g] = a ^ b ^ c;
      assign level[l+1][2*g+1] = {majority[WIDTH-2:0], 1'b0};
    end

    // rows left over
    for (genvar p = 3 * GROUPS; p < COUNT; p++) begin : pass
      assign level[l+1][p-GROUPS] = level[l][p];
    end

    for (genvar u = COUNT - GROUPS; u < ROWS; u++) begin : unused
      assign level[l+1][u] = '0;
    end
  end

  if (ROWS == 1) begin : single
    assign sum = rows[0];
    assign carry = '0;
  end else begin : pair
    assign sum = level[LEVELS][0];
    assign carry = level[LEVELS][1];
  end

endmodule
