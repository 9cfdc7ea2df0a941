module nbe_booth_rows #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH = 16,
  parameter int WIDTH = 32
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]                 multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]                   multiplier,
  input  logic                                          enable,
  input  logic                                          negate,
  output logic [(MULTIPLIER_WIDTH+1)/2:0][WIDTH-1:0]    rows
);

  // Both operands are two's complement. The rows sum to the product modulo
  // 2^WIDTH, negated when negate is set and zero when enable is clear.

  localparam int DIGITS = (MULTIPLIER_WIDTH + 1) / 2;
  localparam int TOP = MULTIPLICAND_WIDTH;

  // sign extension offset
  function automatic logic [WIDTH-1:0] offset(input logic last_negative);
    logic [WIDTH-1:0] total;
    total = '0;
    for (int d = 0; d < DIGITS; d++) begin
      total = total - (WIDTH'(1) << (TOP + 2 * d));
    end
    if (last_negative) begin
      total = total + (WIDTH'(1) << (2 * DIGITS - 2));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] OFFSET_POSITIVE = offset(1'b0);
  localparam logic [WIDTH-1:0] OFFSET_NEGATIVE = offset(1'b1);

  // multiplier with a zero below and its sign above
  logic [2*DIGITS:0] code;

  if (2 * DIGITS > MULTIPLIER_WIDTH) begin : extend
    assign code = {multiplier[MULTIPLIER_WIDTH-1], multiplier, 1'b0};
  end else begin : exact
    assign code = {multiplier, 1'b0};
  end

  logic [DIGITS-1:0] negative;

  for (genvar d = 0; d < DIGITS; d++) begin : digit
    logic [2:0] triple;
    logic one;
    logic two;
    logic [TOP:0] multiple;
    logic [TOP:0] term;
    logic [WIDTH-1:0] shifted;

    // radix-4 recoding
    assign triple = code[2*d+2:2*d];
    assign one = enable & (triple[1] ^ triple[0]);
    assign two = enable & (triple[2] ? ~(triple[1] | triple[0]) : (triple[1] & triple[0]));
    assign negative[d] = enable & (triple[2] ^ negate);

    // partial product, ones' complement when negative
    assign multiple = ({(TOP + 1){one}} & {multiplicand[TOP-1], multiplicand}) | ({(TOP + 1){two}} & {multiplicand, 1'b0});
    assign term = multiple ^ {(TOP + 1){negative[d]}};
    assign shifted = WIDTH'({~term[TOP], term[TOP-1:0]}) << (2 * d);

    // the previous digit's +1 sits in the free bits below this row
    if (d == 0) begin : first
      assign rows[d] = shifted;
    end else begin : later
      assign rows[d] = shifted | (WIDTH'(negative[d-1]) << (2 * d - 2));
    end
  end

  assign rows[DIGITS] = negative[DIGITS-1] ? OFFSET_NEGATIVE : OFFSET_POSITIVE;

endmodule
